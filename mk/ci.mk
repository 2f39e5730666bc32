# checks of every landing; the README's test command is `make ci`
CI_OUT := build/signoff-ci
CI_JOBS ?= 4
FLOW_HOME ?= /opt/orfs/flow
LEVELS := mdc_top mdc_bank mdc_port

.PHONY: ci ci-function ci-flow ci-early ci-workload $(addprefix ci-function-,$(LEVELS))

# the three levels' bench and mutant runs go beside the bank's flow; each uses CI_JOBS cores
ci:
	$(MAKE) -f mk/ci.mk -j 4 --output-sync=target $(addprefix ci-function-,$(LEVELS)) ci-flow
	$(MAKE) -f mk/ci.mk ci-early ci-workload
	@echo "ci: every check passed"

ci-function: $(addprefix ci-function-,$(LEVELS))

$(addprefix ci-function-,$(LEVELS)): ci-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(CI_OUT)/function-$*

# the workload run at 32 seeds, and the same check on return FIFOs of four entries, which must fail
ci-workload:
	$(MAKE) -f mk/checks.mk workload-seeds check-case-workload WORKLOAD_JOBS=$(CI_JOBS)

# the bank through global placement, held to its constraints and to the floorplan and scan targets
ci-flow:
	$(MAKE) -j1 -f mk/flow.mk place-mdc_bank FLOW_CORES=$(CI_JOBS)
	$(MAKE) -j1 -f mk/ci.mk check-placed-mdc_bank check-placed-case
	$(MAKE) -j1 -f mk/flow.mk check-mdc_bank check-floorplan-case FLOW_CORES=$(CI_JOBS)

# constraints of every level: the bank on its placed database, the others on netlists
ci-early:
	signoff run signoff/mdc_bank.toml --early build/flow/results/asap7/mdc_bank/base/3_place.odb \
		-j $(CI_JOBS) --out $(CI_OUT)/early-mdc_bank
	$(MAKE) -f mk/flow.mk synth-mdc_port FLOW_CORES=$(CI_JOBS)
	signoff run signoff/mdc_port.toml --early build/flow/results/asap7/mdc_port/base/1_2_yosys.v \
		-j $(CI_JOBS) --out $(CI_OUT)/early-mdc_port
	$(MAKE) -f mk/ci.mk build/ci/mdc_top_early.v
	signoff run signoff/mdc_top.toml --early build/ci/mdc_top_early.v \
		-j $(CI_JOBS) --out $(CI_OUT)/early-mdc_top

# unconstrained endpoints, constraints that match nothing, illegal macros and open supplies
# on the placed bank; the sdc is read again so that a name matching nothing shows in the log
PLACED_LOGS := build/flow/logs/asap7/mdc_bank/base
check_placed = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/mdc_bank/config.mk \
	WORK_HOME=$(CURDIR)/build/flow FLOW_VARIANT=base run RUN_SCRIPT=$(CURDIR)/scripts/check_placed.tcl \
	CHECK_ODB=3_place.odb CHECK_SDC=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) NUM_CORES=$(CI_JOBS)

.PHONY: check-placed-mdc_bank check-placed-case
check-placed-mdc_bank:
	$(call check_placed,constraints/mdc_bank.func.sdc,check_placed)
	! sed -n '/^reading .*constraints/,$$p' $(PLACED_LOGS)/check_placed.log | grep -E 'WARNING STA|not found'

# the same check must fail on constraints that name a port the bank does not have
check-placed-case:
	-$(call check_placed,tests/cases/mdc_bank_unmatched.sdc,check_placed_case) > /dev/null 2>&1
	sed -n '/^reading .*unmatched/,$$p' $(PLACED_LOGS)/check_placed_case.log | grep -E 'WARNING STA|not found'
	@echo "check_placed failed on tests/cases/mdc_bank_unmatched.sdc, as it must"

# the top's own logic mapped to LVT cells at the slow corner, partitions as black boxes
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
build/ci/mdc_top_early.v: scripts/synth_top_early.ys $(wildcard rtl/*.sv)
	mkdir -p build/ci/libs
	cp $(ASAP7_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib build/ci/libs/seq.lib
	cp $(ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib build/ci/libs/icg.lib
	cp $(ASAP7_LIB)/fakeram_256x128.lib $(ASAP7_LIB)/fakeram7_128x64.lib build/ci/libs/
	zcat $(ASAP7_LIB)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz > build/ci/libs/ao.lib
	zcat $(ASAP7_LIB)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz > build/ci/libs/invbuf.lib
	zcat $(ASAP7_LIB)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz > build/ci/libs/oa.lib
	zcat $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz > build/ci/libs/simple.lib
	yosys -q -l build/ci/synth_top_early.log scripts/synth_top_early.ys
	# the partitions take no parameters; read_slang still lists their local ones on the black boxes
	perl -0pi -e 's/(mdc_(?:bank|port)) #\((?:[^()]|\([^()]*\))*\)/$$1/g' build/ci/mdc_top_early.v
