export DESIGN_NAME = mdc_bank
include $(dir $(lastword $(MAKEFILE_LIST)))/../common/partition.mk

# Setup is repaired to 10 ps of slack. Repaired to 0 ps, the sixth pass missed setup at sign-off
# by 1.6 ps in the bank and 34.2 ps in the port (runs/full_pass6.rst).
export SETUP_SLACK_MARGIN = 10

export VERILOG_FILES ?= $(MDC_ROOT)/rtl/mdc_pkg.sv \
                        $(sort $(wildcard $(MDC_ROOT)/rtl/mdc_bank*.sv)) \
                        $(MDC_ROOT)/rtl/mdc_sram_256x128.sv \
                        $(MDC_ROOT)/rtl/mdc_sram_128x64.sv \
                        $(MDC_ROOT)/rtl/mdc_clock_gate.sv

# srams
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# floorplan: sized by floorplan.tcl at 52% with the srams, halos as row cuts around them
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 1.32
export CORE_MARGIN = 2.16
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# placement
export PLACE_DENSITY = 0.60

# clock tree: the common hook, then the wide select nets in groups (flow/common/split_fanout.tcl).
# The split is made here, at the end of the tree's stage, because the estimator refused the repairs
# after global routing (EST-0104) when the netlist had changed within the routing stage.
export POST_CTS_TCL = $(FLOW_DIR)/mdc_bank/post_cts.tcl

# routing: more of the vertical layers for the channels between the srams
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/mdc_bank/pre_grt.tcl
export GRT_REROUTE_AFTER_REPAIR = 1

# the fakerams have no layout, so the GDS holds them as empty cells
export GDS_ALLOW_EMPTY = fakeram.*
