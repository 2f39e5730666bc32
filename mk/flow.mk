# hardened partitions:  make -f mk/flow.mk final-mdc_bank views-mdc_bank
# outputs go to build/flow (results, logs, reports under asap7/NAME/base)
# from a saved stage on, without going back to the RTL:  make -f mk/flow.mk resume-grt-mdc_bank

MDC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(MDC_ROOT)/build/flow
FLOW_VARIANT ?= base
FLOW_CORES ?= 4
OPENROAD ?= openroad
PYTHON_EXE ?= python3
PARTITIONS := mdc_bank mdc_port

# DFFHQx4 has no scan twin. The platform sets this list with '=', so it goes on the command line.
# RVT stays loaded only for the clock gate that the RTL instantiates.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R
# synthesis maps to LVT alone, so SLVT comes only from repair
DONT_USE_SYNTH := $(DONT_USE) *_ASAP7_75t_SL

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(MDC_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_CORES)
results = $(FLOW_WORK)/results/asap7/$(1)/$(FLOW_VARIANT)
setting = $(word 2,$(shell $(call orfs,$(1)) print-$(2)))

.PHONY: check-floorplan-case $(foreach p,$(PARTITIONS),synth-$(p) floorplan-$(p) place-$(p) cts-$(p) route-$(p) \
	final-$(p) eco-$(p) abstract-$(p) views-$(p) check-$(p) early-$(p) picture-$(p) picture-routed-$(p))

$(addprefix synth-,$(PARTITIONS)): synth-%:
	$(call orfs,$*) DONT_USE_CELLS="$(DONT_USE_SYNTH)" synth

$(addprefix floorplan-,$(PARTITIONS)): floorplan-%: synth-%
	$(call orfs,$*) DONT_USE_CELLS="$(DONT_USE)" floorplan

$(addprefix place-,$(PARTITIONS)): place-%: floorplan-%
	$(call orfs,$*) DONT_USE_CELLS="$(DONT_USE)" place

$(addprefix cts-,$(PARTITIONS)): cts-%: place-%
	$(call orfs,$*) DONT_USE_CELLS="$(DONT_USE)" cts

$(addprefix route-,$(PARTITIONS)): route-%: cts-%
	$(call orfs,$*) DONT_USE_CELLS="$(DONT_USE)" route

$(addprefix final-,$(PARTITIONS)): final-%: route-%
	$(call orfs,$*) DONT_USE_CELLS="$(DONT_USE)" final

# The same stages from a saved database, with no check of the stages before, so that a changed
# RTL is not synthesized again. resume-STAGE-NAME runs STAGE and those after it, through UNTIL.
STAGES := floorplan place cts grt route final
UNTIL ?= final
steps_floorplan := do-floorplan
steps_place := do-place
steps_cts := do-cts
steps_grt := do-5_1_grt
steps_route := do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
steps_final := do-finish do-gds
index_floorplan := 1
index_place := 2
index_cts := 3
index_grt := 4
index_route := 5
index_final := 6

define resume_rule
.PHONY: resume-$(1)-$(2)
resume-$(1)-$(2):
	$$(call orfs,$(2)) DONT_USE_CELLS="$$(DONT_USE)" \
		$$(foreach stage,$$(wordlist $$(index_$(1)),$$(index_$$(UNTIL)),$$(STAGES)),$$(steps_$$(stage)))
endef
$(foreach stage,$(STAGES),$(foreach p,$(PARTITIONS),$(eval $(call resume_rule,$(stage),$(p)))))

# Threshold-voltage ECO on the routed partition (flow/common/eco.tcl): swaps that keep every
# footprint, written as 6_1_fill.odb, then the final report and the GDS again from it
$(addprefix eco-,$(PARTITIONS)): eco-%: final-%
	$(call orfs,$*) run RUN_SCRIPT=$(MDC_ROOT)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_extract
	$(call orfs,$*) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(MDC_ROOT)/flow/common/eco.tcl \
		RUN_LOG_NAME_STEM=6_0_eco
	$(call orfs,$*) DONT_USE_CELLS="$(DONT_USE)" do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# abstract of the latest placed or routed block, for the top's floorplan
$(addprefix abstract-,$(PARTITIONS)): abstract-%: place-%
	cd $(call results,$*) && DESIGN_NAME=$* $(OPENROAD) -no_init -exit -threads $(FLOW_CORES) \
		-log abstract.log $(MDC_ROOT)/flow/common/abstract.tcl

# Abstract and timing views of the routed block, one OpenROAD session a corner: with both
# corners loaded, the fast view gets the slow clock-to-output.
$(addprefix views-,$(PARTITIONS)): views-%: eco-%
	cd $(call results,$*) && DESIGN_NAME=$* $(OPENROAD) -no_init -exit -threads $(FLOW_CORES) \
		-log abstract.log $(MDC_ROOT)/flow/common/abstract.tcl
	for corner in slow fast typical; do \
		$(call orfs,$*) run RUN_SCRIPT=$(MDC_ROOT)/flow/mdc_top/timing_view.tcl \
			VIEW_CORNER=$$corner RUN_LOG_NAME_STEM=view_$$corner || exit 1; \
	done

# floorplan and scan targets held on the placed database and the flow's settings
check_floorplan = CHECK_DESIGN=$(1) CHECK_ODB=$(2) \
	MAX_ROUTING_LAYER=$(or $(3),$(call setting,$(1),MAX_ROUTING_LAYER)) \
	MIN_ROUTING_LAYER=$(call setting,$(1),MIN_ROUTING_LAYER) \
	MACRO_ROWS_HALO_X=$(call setting,$(1),MACRO_ROWS_HALO_X) \
	MACRO_ROWS_HALO_Y=$(call setting,$(1),MACRO_ROWS_HALO_Y) \
	$(OPENROAD) -no_init -exit -threads $(FLOW_CORES) $(MDC_ROOT)/scripts/check_floorplan.tcl

$(addprefix check-,$(PARTITIONS)): check-%: place-%
	$(call check_floorplan,$*,$(call results,$*)/3_place.odb)

# the check must fail on a damaged copy of the placed bank (tests/cases/floorplan_damage.tcl)
# and on a top routing layer of M7
check-floorplan-case: place-mdc_bank
	cd $(call results,mdc_bank) && $(OPENROAD) -no_init -exit \
		$(MDC_ROOT)/tests/cases/floorplan_damage.tcl > damage.log 2>&1
	! $(call check_floorplan,mdc_bank,$(call results,mdc_bank)/3_place_damaged.odb,M7) \
		> $(call results,mdc_bank)/check_damaged.log 2>&1
	for item in orientation pin_sides scan_chains routing_layers; do \
		grep -q "^FAIL $$item" $(call results,mdc_bank)/check_damaged.log || { echo "check missed $$item"; exit 1; }; \
	done
	@echo "check_floorplan failed on the damaged bank, as it must"

# constraints and taps on the placed database (signoff/NAME.toml names it)
$(addprefix early-,$(PARTITIONS)): early-%: place-%
	cd $(MDC_ROOT) && signoff run signoff/$*.toml --early $(call results,$*)/3_place.odb

# picture of the routed layout from its GDS for runs/
KLAYOUT ?= klayout
$(addprefix picture-routed-,$(PARTITIONS)): picture-routed-%:
	$(KLAYOUT) -zz -r $(MDC_ROOT)/flow/common/picture_gds.py -rd gds=$(call results,$*)/6_final.gds \
		-rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd png=$(MDC_ROOT)/runs/$*_routed.png -rd height=600

# small picture of the placed layout for runs/
$(addprefix picture-,$(PARTITIONS)): picture-%: place-%
	cd $(call results,$*) && $(OPENROAD) -no_init -exit $(MDC_ROOT)/flow/common/picture.tcl > picture.log 2>&1
	$(PYTHON_EXE) $(MDC_ROOT)/flow/common/picture.py $(call results,$*)/placed_shapes.txt $(MDC_ROOT)/runs/$*_placed.png 600
