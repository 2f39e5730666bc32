# the project's own checks:  make -f mk/checks.mk checks
# scan shift per chain, four-state reset check, workload at many seeds, flat timing and the targets that
# signoff does not measure;
# each reads the newest database of each level under CHECKS_FLOW, and results go to build/checks

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_OUT ?= $(CHECKS_ROOT)/build/checks
CHECKS_FLOW ?= $(CHECKS_ROOT)/build/flow
CHECKS_SIGNOFF ?= $(CHECKS_ROOT)/build/signoff
CHECKS_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
CHECKS_SCRIPTS := $(CHECKS_ROOT)/scripts/checks
CHECKS_CASES := $(CHECKS_ROOT)/tests/cases/checks
REVISION ?= A

# newest stage of a level's results, else the placed one that a message can name
checks_results = $(CHECKS_FLOW)/results/asap7/$(1)
checks_stages = 3_place 4_cts 5_1_grt 5_2_route 5_3_fillcell 6_final
checks_latest = $(or $(lastword $(wildcard $(foreach stage,$(checks_stages),$(call checks_results,$(1))/$(stage).odb))),$(call checks_results,$(1))/3_place.odb)
checks_spef = $(basename $(call checks_latest,$(1))).spef
CHECKS_BANK_ODB = $(call checks_latest,mdc_bank/base)
CHECKS_PORT_ODB = $(call checks_latest,mdc_port/base)
checks_top_odb = $(call checks_latest,mdc_top/$(1))

# the flow's corner libraries
checks_libs = $(wordlist 2,1000,$(shell $(MAKE) --no-print-directory -C $(CHECKS_FLOW_HOME) \
	DESIGN_CONFIG=$(CHECKS_ROOT)/flow/mdc_bank/config.mk WORK_HOME=$(CHECKS_OUT)/orfs print-$(1)_LIB_FILES))

CHECKS_MODELS := $(CHECKS_OUT)/models/cells.v

.PHONY: checks checks-cases scan scan-mdc_bank scan-mdc_port scan-mdc_top xcheck flat-timing targets workload-seeds \
	check-case-scan check-case-xcheck check-case-catch check-case-flat check-case-targets check-case-workload

checks:
	status=0; for target in scan xcheck workload-seeds flat-timing targets; do \
		$(MAKE) -f $(CHECKS_ROOT)/mk/checks.mk $$target || status=1; \
	done; exit $$status

# scan shift through every chain
$(CHECKS_MODELS): $(CHECKS_SCRIPTS)/cell_models.sh $(CHECKS_SCRIPTS)/icg_model.v
	FLOW_HOME=$(CHECKS_FLOW_HOME) $(CHECKS_SCRIPTS)/cell_models.sh $@

scan:
	status=0; \
	$(MAKE) -f $(CHECKS_ROOT)/mk/checks.mk scan-mdc_bank || status=1; \
	$(MAKE) -f $(CHECKS_ROOT)/mk/checks.mk scan-mdc_port || status=1; \
	$(MAKE) -f $(CHECKS_ROOT)/mk/checks.mk scan-mdc_top REVISION=A || status=1; \
	$(MAKE) -f $(CHECKS_ROOT)/mk/checks.mk scan-mdc_top REVISION=B || status=1; \
	exit $$status

scan-mdc_bank: $(CHECKS_MODELS)
	$(CHECKS_SCRIPTS)/scan_shift.sh mdc_bank 4 $(CHECKS_OUT)/scan/mdc_bank $(CHECKS_MODELS) $(CHECKS_BANK_ODB)

scan-mdc_port: $(CHECKS_MODELS)
	$(CHECKS_SCRIPTS)/scan_shift.sh mdc_port 4 $(CHECKS_OUT)/scan/mdc_port $(CHECKS_MODELS) $(CHECKS_PORT_ODB)

scan-mdc_top: $(CHECKS_MODELS)
	$(CHECKS_SCRIPTS)/scan_shift.sh mdc_top 23 $(CHECKS_OUT)/scan/mdc_top_$(REVISION) $(CHECKS_MODELS) \
		$(call checks_top_odb,$(REVISION)) $(CHECKS_BANK_ODB) $(CHECKS_PORT_ODB)

# four-state reset check of the top's RTL
xcheck:
	FLOW_HOME=$(CHECKS_FLOW_HOME) $(CHECKS_SCRIPTS)/xcheck.sh $(CHECKS_ROOT) $(CHECKS_OUT)/xcheck

# the bench's workload run at seeds 1 to WORKLOAD_SEEDS, each of which must reach 2.4 accesses a cycle
WORKLOAD_SEEDS ?= 32
WORKLOAD_JOBS ?= 4
WORKLOAD_ARGS ?=

workload-seeds:
	$(CHECKS_SCRIPTS)/workload_seeds.sh $(CHECKS_ROOT) $(CHECKS_OUT)/workload 1 $(WORKLOAD_SEEDS) $(WORKLOAD_JOBS) \
		"$(WORKLOAD_ARGS)"

# flat timing of a revision, every mode at both corners, one session each; FLAT_ESTIMATE=1 times the
# placed netlists without parasitics and with ideal clocks, and still fails
FLAT_ESTIMATE ?= 0
CHECKS_FLAT = $(CHECKS_OUT)/flat/$(REVISION)
# FLAT_TOP_SPEF names the top's parasitics estimated from its global routes (make -f mk/top.mk
# estimate-spef-mdc_top writes 5_1_grt.estimate_slow.spef), for a run before its detailed route;
# such a run never passes either
FLAT_TOP_SPEF ?=
# the top's database, the newest stage unless named (the saved global route, 5_1_grt-global.odb)
FLAT_TOP_ODB ?=
checks_flat_spef = top $(or $(FLAT_TOP_SPEF),$(call checks_spef,mdc_top/$(REVISION))) u_port $(call checks_spef,mdc_port/base) \
	$(foreach bank,0 1 2 3,u_bank$(bank) $(call checks_spef,mdc_bank/base))
FLAT_SDC_func ?= $(CHECKS_ROOT)/constraints/mdc_top.func.sdc
FLAT_SDC_shift ?= $(CHECKS_ROOT)/constraints/mdc_top.shift.sdc
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast typical

flat-timing:
	mkdir -p $(CHECKS_FLAT)
	for design in $(or $(FLAT_TOP_ODB),$(call checks_top_odb,$(REVISION))) $(CHECKS_BANK_ODB) $(CHECKS_PORT_ODB); do \
		name=$$(basename $$(dirname $$(dirname $$design))); \
		[ -f $$design ] || { echo "flat: no database $$design"; echo "FLAT FAIL"; exit 1; }; \
		CHECK_ODB=$$design CHECK_NETLIST=$(CHECKS_FLAT)/$$name.v openroad -no_init -exit \
			$(CHECKS_SCRIPTS)/write_netlist.tcl > $(CHECKS_FLAT)/$$name.v.log 2>&1 \
			|| { echo "flat: no netlist from $$design"; echo "FLAT FAIL"; exit 1; }; \
	done
	status=0; \
	for mode in $(FLAT_MODES); do \
		for corner in $(FLAT_CORNERS); do \
			case $$corner in slow) libs="$(call checks_libs,SLOW)";; fast) libs="$(call checks_libs,FAST)";; \
				*) libs="$(call checks_libs,TYPICAL)";; esac; \
			sdc=$(FLAT_SDC_func); [ $$mode = shift ] && sdc=$(FLAT_SDC_shift); \
			FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_ESTIMATE=$(FLAT_ESTIMATE) FLAT_LIBS="$$libs" FLAT_SDC=$$sdc \
			FLAT_TOP_ESTIMATED=$(if $(FLAT_TOP_SPEF),1,0) \
			FLAT_NETLISTS="$(CHECKS_FLAT)/mdc_top.v $(CHECKS_FLAT)/mdc_bank.v $(CHECKS_FLAT)/mdc_port.v" \
			FLAT_SPEF="$(checks_flat_spef)" \
			timeout 1800 sta -no_init -no_splash -threads 4 -exit $(CHECKS_SCRIPTS)/flat_timing.tcl \
				> $(CHECKS_FLAT)/$$mode.$$corner.log 2>&1 || status=1; \
			grep -E "^($$mode $$corner|  |FLAT)" $(CHECKS_FLAT)/$$mode.$$corner.log || status=1; \
		done; \
	done; exit $$status

# targets not measured by signoff, on both revisions
targets:
	python3 $(CHECKS_SCRIPTS)/targets.py --out $(CHECKS_OUT)/targets \
		--level mdc_bank=$(CHECKS_BANK_ODB) --level mdc_port=$(CHECKS_PORT_ODB) \
		--level mdc_top_A=$(call checks_top_odb,A) --level mdc_top_B=$(call checks_top_odb,B) \
		--spef mdc_bank=$(call checks_spef,mdc_bank/base) --spef mdc_port=$(call checks_spef,mdc_port/base) \
		--spef mdc_top_A=$(call checks_spef,mdc_top/A) --spef mdc_top_B=$(call checks_spef,mdc_top/B) \
		--signoff mdc_bank=$(CHECKS_SIGNOFF)/mdc_bank --signoff mdc_port=$(CHECKS_SIGNOFF)/mdc_port \
		--signoff mdc_top_A=$(CHECKS_SIGNOFF)/mdc_top --signoff mdc_top_B=$(CHECKS_SIGNOFF)/mdc_top_B \
		--slow-libs "$(call checks_libs,SLOW)" --fast-libs "$(call checks_libs,FAST)"

# every check must fail on its bad input in tests/cases/checks
checks-cases: check-case-scan check-case-xcheck check-case-catch check-case-flat check-case-targets check-case-workload

CHECKS_CASE = $(CHECKS_OUT)/case

check-case-scan: $(CHECKS_MODELS)
	mkdir -p $(CHECKS_CASE)/scan
	CHECK_ODB=$(CHECKS_BANK_ODB) CHECK_NETLIST=$(CHECKS_CASE)/scan/mdc_bank.v openroad -no_init -exit \
		$(CHECKS_SCRIPTS)/write_netlist.tcl > $(CHECKS_CASE)/scan/mdc_bank.v.log 2>&1
	python3 $(CHECKS_CASES)/break_scan.py si mdc_bank 2 $(CHECKS_CASE)/scan/mdc_bank.v $(CHECKS_CASE)/scan/open_si.v
	! $(CHECKS_SCRIPTS)/scan_shift.sh mdc_bank 4 $(CHECKS_CASE)/scan/open_si $(CHECKS_MODELS) \
		$(CHECKS_CASE)/scan/open_si.v > $(CHECKS_CASE)/scan/open_si.log 2>&1
	grep -qx 'chain 2 length -1 flush fail' $(CHECKS_CASE)/scan/open_si.log
	python3 $(CHECKS_CASES)/break_scan.py se mdc_bank 1 $(CHECKS_CASE)/scan/mdc_bank.v $(CHECKS_CASE)/scan/low_se.v
	! $(CHECKS_SCRIPTS)/scan_shift.sh mdc_bank 4 $(CHECKS_CASE)/scan/low_se $(CHECKS_MODELS) \
		$(CHECKS_CASE)/scan/low_se.v > $(CHECKS_CASE)/scan/low_se.log 2>&1
	grep -q 'TRACE PASS' $(CHECKS_CASE)/scan/low_se.log
	grep -Eq '^chain 1 length [0-9]+ flush fail' $(CHECKS_CASE)/scan/low_se.log
	@echo "scan shift failed on an open scan input and on a scan enable tied low, as it must"

check-case-xcheck:
	$(CHECKS_CASES)/drop_reset.sh $(CHECKS_ROOT) $(CHECKS_CASE)/xcheck/src
	! FLOW_HOME=$(CHECKS_FLOW_HOME) $(CHECKS_SCRIPTS)/xcheck.sh $(CHECKS_CASE)/xcheck/src $(CHECKS_CASE)/xcheck \
		> $(CHECKS_CASE)/xcheck.log 2>&1
	grep -q '^XCHECK unknown axi_arvalid' $(CHECKS_CASE)/xcheck.log
	@echo "the four-state check failed on axi_arvalid without its reset, as it must"

# caught_q that keeps its own value through the fabric reset, as before the fix of design review R19
CHECKS_CATCH = $(CHECKS_CASE)/catch

check-case-catch:
	rm -rf $(CHECKS_CATCH)/src
	mkdir -p $(CHECKS_CATCH)/src
	cp -r $(CHECKS_ROOT)/rtl $(CHECKS_ROOT)/sim $(CHECKS_ROOT)/designs $(CHECKS_CATCH)/src/
	sed -i 's/if (!hrst_sync_n \&\& hresetn) begin/if (!hrst_sync_n) begin/' $(CHECKS_CATCH)/src/rtl/mdc_ahb_regs.sv
	! cmp -s $(CHECKS_ROOT)/rtl/mdc_ahb_regs.sv $(CHECKS_CATCH)/src/rtl/mdc_ahb_regs.sv
	! FLOW_HOME=$(CHECKS_FLOW_HOME) $(CHECKS_SCRIPTS)/xcheck.sh $(CHECKS_CATCH)/src $(CHECKS_CATCH) \
		> $(CHECKS_CATCH)/xcheck.log 2>&1
	grep -q '^XCHECK unknown caught_q = . at the end of reset' $(CHECKS_CATCH)/xcheck.log
	@echo "the four-state check failed on caught_q held through the fabric reset, as it must"

# a clk period of 400 ps: setup must fail, also in an estimate without parasitics
check-case-flat:
	mkdir -p $(CHECKS_CASE)/flat
	$(CHECKS_CASES)/tight_period.sh $(FLAT_SDC_func) 400 > $(CHECKS_CASE)/flat/tight.sdc
	! $(MAKE) -f $(CHECKS_ROOT)/mk/checks.mk flat-timing FLAT_MODES=func FLAT_CORNERS=slow FLAT_ESTIMATE=1 \
		FLAT_SDC_func=$(CHECKS_CASE)/flat/tight.sdc CHECKS_FLAT=$(CHECKS_CASE)/flat/$(REVISION) \
		> $(CHECKS_CASE)/flat/tight.log 2>&1
	grep -Eq '^func slow setup slack +fail' $(CHECKS_CASE)/flat/tight.log
	@echo "flat timing failed on a 400 ps clk period, as it must"
	$(CHECKS_CASES)/hold_uncertainty.sh $(FLAT_SDC_func) 150 > $(CHECKS_CASE)/flat/hold.sdc
	! $(MAKE) -f $(CHECKS_ROOT)/mk/checks.mk flat-timing FLAT_MODES=func FLAT_CORNERS=fast FLAT_ESTIMATE=1 \
		FLAT_SDC_func=$(CHECKS_CASE)/flat/hold.sdc CHECKS_FLAT=$(CHECKS_CASE)/flat/hold_$(REVISION) \
		> $(CHECKS_CASE)/flat/hold.log 2>&1
	grep -Eq '^func fast hold inside u_bank0 +fail' $(CHECKS_CASE)/flat/hold.log
	@echo "flat timing failed inside the banks with a 150 ps hold uncertainty, as it must"

# a copy of the placed port partition with a third of its cells turned to SLVT
check-case-targets:
	mkdir -p $(CHECKS_CASE)/targets
	CASE_ODB=$(CHECKS_PORT_ODB) CASE_OUT=$(CHECKS_CASE)/targets/mdc_port_slvt.odb openroad -no_init -exit \
		$(CHECKS_CASES)/slvt_swap.tcl > $(CHECKS_CASE)/targets/slvt_swap.log 2>&1
	! python3 $(CHECKS_SCRIPTS)/targets.py --out $(CHECKS_CASE)/targets \
		--level mdc_port=$(CHECKS_CASE)/targets/mdc_port_slvt.odb \
		--slow-libs "$(call checks_libs,SLOW)" --fast-libs "$(call checks_libs,FAST)" > $(CHECKS_CASE)/targets.log 2>&1
	grep -Eq '^slvt share mdc_port .* fail$$' $(CHECKS_CASE)/targets.log
	@echo "the targets failed on a port partition with a third of its cells in SLVT, as it must"

# return FIFOs of four entries a lane, which fall below 2.4 accesses a cycle at most seeds
CHECKS_SHALLOW = $(CHECKS_CASE)/workload

check-case-workload:
	rm -rf $(CHECKS_SHALLOW)/src
	mkdir -p $(CHECKS_SHALLOW)/src
	cp -r $(CHECKS_ROOT)/rtl $(CHECKS_ROOT)/sim $(CHECKS_ROOT)/designs $(CHECKS_ROOT)/tb $(CHECKS_ROOT)/model \
		$(CHECKS_ROOT)/scripts $(CHECKS_SHALLOW)/src/
	sed -i -E 's/RET_FIFO_DEPTH = [0-9]+;/RET_FIFO_DEPTH = 4;/' $(CHECKS_SHALLOW)/src/rtl/mdc_pkg.sv
	! cmp -s $(CHECKS_ROOT)/rtl/mdc_pkg.sv $(CHECKS_SHALLOW)/src/rtl/mdc_pkg.sv
	! $(CHECKS_SCRIPTS)/workload_seeds.sh $(CHECKS_SHALLOW)/src $(CHECKS_SHALLOW)/run 1 8 $(WORKLOAD_JOBS) \
		> $(CHECKS_SHALLOW)/workload.log 2>&1
	grep -Eq '^seed [0-9]+: [0-9.]+  below 2.4$$' $(CHECKS_SHALLOW)/workload.log
	grep -qx 'WORKLOAD FAIL' $(CHECKS_SHALLOW)/workload.log
	@echo "the workload check failed with return FIFOs of four entries, as it must"
