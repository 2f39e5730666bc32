# settings shared by the hardened partitions, included by flow/NAME/config.mk after DESIGN_NAME

export PLATFORM = asap7
export DESIGN_NICKNAME ?= $(DESIGN_NAME)
MDC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR := $(MDC_ROOT)/flow

# synthesis
export SYNTH_HDL_FRONTEND = slang
# the flow reads the functional constraints with scan_en left free
export MDC_CONSTRAINTS = $(MDC_ROOT)/constraints
export SDC_FILE = $(MDC_CONSTRAINTS)/$(DESIGN_NAME).flow.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# timing at two corners, srams by their typical views in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# the typical corner of the ECO and the flat timing check
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/common/setrc.tcl
export FLOW_SDC_FILE = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 0
# The margin is 6 ps, for a loss of hold inside a partition once it is clocked from the top. The
# flat runs at the tops' tree stage measured no loss (runs/full_pass12.rst); a routed top is
# still to be measured. At 15 ps the bank took 10,241 hold buffers after the tree, mostly at scan
# inputs, and at 5 ps 4,474 (runs/full_pass5.rst).
export HOLD_SLACK_MARGIN = 6
# each stage reports its own figures (flow/common/corner_report.tcl)
export SKIP_REPORT_METRICS = 1

# floorplan
export FOOTPRINT_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan/swap.tcl
# Signals route on M2 to M6. M6 also holds the supply straps, which are the partition's pins,
# and global routing withholds 30% of its tracks (flow/common/pre_grt.tcl). The abstract
# obstructs M6 only at the partition's own M6 shapes (flow/common/abstract.tcl), so that the
# top routes over the partitions on M6 elsewhere, and on M7. With M6 shut over the
# partitions, the channels alone carried the top's east-west routes, and global routing of
# the top kept 34,043 overflows (runs/full_pass4.rst). With M6 left to the top alone, the
# bank kept 24,377 overflows on M2 to M5 (runs/full_pass5.rst), with 60% of M6 withheld 66,
# and with 30% none, at 11% of all M6 tracks (runs/full_pass6.rst).
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan/stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/post_place.tcl

# clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/common/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/common/post_cts.tcl

# routing
# a 70-load net read 331 ps of slew at the fast corner from extracted parasitics, over the 320 ps limit
export SLEW_MARGIN = 20
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/post_grt.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/common/pre_route.tcl

# final report
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/common/final_report.tcl
