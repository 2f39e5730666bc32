export DESIGN_NAME = mdc_top
include $(dir $(lastword $(MAKEFILE_LIST)))/../common/partition.mk

# revision A is the base outline, B its southern 90%, each under its own FLOW_VARIANT
REVISION ?= A
export REVISION
export FLOW_VARIANT = $(REVISION)

# synthesis of the top's own logic; mdc_port and mdc_bank are black boxes from their Liberty
export VERILOG_FILES ?= $(MDC_ROOT)/rtl/mdc_pkg.sv \
                        $(MDC_ROOT)/rtl/mdc_top.sv \
                        $(MDC_ROOT)/rtl/mdc_req_xbar.sv \
                        $(MDC_ROOT)/rtl/mdc_ret_xbar.sv \
                        $(MDC_ROOT)/rtl/mdc_axi_mgr.sv \
                        $(MDC_ROOT)/rtl/mdc_ahb_regs.sv \
                        $(MDC_ROOT)/rtl/mdc_cfg_core.sv \
                        $(MDC_ROOT)/rtl/mdc_reset_sync.sv \
                        $(MDC_ROOT)/rtl/mdc_sync.sv \
                        $(MDC_ROOT)/rtl/mdc_clock_gate.sv

# partitions as hardened once, the same views in both revisions
PARTITION_RESULTS ?= $(MDC_ROOT)/build/flow/results/asap7
BANK_VIEWS ?= $(PARTITION_RESULTS)/mdc_bank/base
PORT_VIEWS ?= $(PARTITION_RESULTS)/mdc_port/base
export ADDITIONAL_LEFS = $(BANK_VIEWS)/mdc_bank.lef $(PORT_VIEWS)/mdc_port.lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/mdc_bank_slow.lib $(PORT_VIEWS)/mdc_port_slow.lib
# the partitions' layouts, merged into the top's GDS
export ADDITIONAL_GDS = $(PARTITION_RESULTS)/mdc_bank/base/6_final.gds $(PARTITION_RESULTS)/mdc_port/base/6_final.gds
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/mdc_bank_fast.lib $(PORT_VIEWS)/mdc_port_fast.lib

# floorplan: outline from the partitions' sizes, partitions and pins placed by floorplan.tcl
export DIE_AREA := $(shell tclsh $(FLOW_DIR)/mdc_top/outline.tcl $(ADDITIONAL_LEFS) $(REVISION) die)
export CORE_AREA := $(shell tclsh $(FLOW_DIR)/mdc_top/outline.tcl $(ADDITIONAL_LEFS) $(REVISION) core)
ifeq ($(DIE_AREA),)
$(error no outline for revision $(REVISION) from $(ADDITIONAL_LEFS))
endif
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# The macro placer finds every partition fixed and places nothing, but it first checks
# each one with its halo against the core. The platform's 10 um halo makes the strip
# taller than B's core.
export MACRO_PLACE_HALO = 2 2

# no taps under the band's blockage
export POST_TAPCELL_TCL = $(FLOW_DIR)/mdc_top/post_tapcell.tcl

# supply straps: width spacing pitch offset (um); pins.tcl keeps the edge pins clear of them
export PDN_M5 = 0.12 0.072 4.32 1.08
export PDN_M6 = 0.288 0.096 8.64 2.16
export PDN_M7 = 0.288 0.096 10.8 2.0
export POST_PDN_TCL = $(FLOW_DIR)/mdc_top/post_pdn.tcl

# placement: the top's cells go only in the channels. Routability-driven placement
# diverged here (GPL-0305, overflow still 0.9 after ten minutes), while timing-driven
# placement alone converged in two.
export PLACE_DENSITY = 0.45
export GPL_ROUTABILITY_DRIVEN = 0
# With the current partitions' views the placer diverged at an overflow near 0.2, with and without
# timing (GPL-0305 in A at the platform's step of 1.05, and B ended at 0.73). At 1.03 it still
# diverges there, but reverts to its best snapshot (GPL-0999), which detailed placement legalizes.
export MAX_PLACE_STEP_COEF = 1.03
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/mdc_top/pre_global_place.tcl

# This hook replaces the partitions' scan stitching, which would chain the top's flops
# onto all 23 scan_in ports, while the top owns only chains 20 to 22.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/mdc_top/post_global_place.tcl

# clock tree: an own trunk along the channels with a tap for each channel's registers, which
# the tree builder expands; the partitions hang on the trunk's hubs
export PRE_CTS_TCL = $(FLOW_DIR)/mdc_top/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_DIR)/mdc_top/post_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/mdc_top/pre_grt.tcl
# Detailed routing starts only from a global route without overflow.
# One route of A, with repeaters placed before the tree, ended its 30 iterations with 29
# overflows at partition pins beside the port strip (eighth pass), so it may take 50.
#
# In the 50 iterations the router is free to move any net, and on A's tenth-pass route the
# request crossbar into bank 3 read -2,418.0 ps at u_bank3/req_valid[0], about 2 ns worse than
# a route of no iterations on B's tree (-214.9 ps). FastRoute's layer assignment prefers the
# lower layers: M2 and M3 have 46 and 36 ohm/um, 1.8 to 3.9 times M4 to M7 (flow/common/
# setrc.tcl), so the worst 10% of nets by slack keep their preference through the iterations
# and are assigned by resistance (-resistance_aware with ENABLE_RESISTANCE_AWARE).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose \
	-critical_nets_percentage 10
export ENABLE_RESISTANCE_AWARE = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/mdc_top/post_grt.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/mdc_top/pre_route.tcl

# Detailed routing stops after 16 iterations. From a global route without overflow, A's first three
# took 50 minutes on six threads and left 304 markers (thirteenth pass), and the later ones are short.
export DETAILED_ROUTE_END_ITERATION = 16
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/mdc_top/pre_final.tcl
