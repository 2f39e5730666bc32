# Port budgets count from the tree's mean arrival, so the constraints are read again once the
# tree is built and once the trunk's groups are balanced.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source [file join [file dirname [info script]] balance_clock.tcl]

# the budgets' reference register was picked before the balance buffers moved the groups
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

source [file join [file dirname [info script]] .. common corner_report.tcl]
corner_report $::env(REPORTS_DIR)/4_cts_tree.rpt "clock tree built, before repair, estimated parasitics"

repair_timing_helper -setup
detailed_placement

# With the stock tree, hold repair wanted over 19,000 buffers, and capped at 3% of the cells it
# left 67 of them without a row (DPL-0036). The balanced trunk leaves far fewer misses, so hold
# is repaired here with a cap of 8% of the cells and a margin of 5 ps. Its 2,179 buffers crowd
# the channels' crossings, where 77 found no row within the legalizer's default reach of about
# 27 um (DPL-0036), so the legalizer may move them further.
# The load-store unit's pins face the port strip's pins across the die's west edge, with no
# row between them. The first repair put about half its buffers on those nets, and legalized
# far away they doubled the global router's overflow (64,189), so those nets are left out and
# their hold misses stand in the reports.
set lsu_nets [concat [get_nets -quiet lsu_*] [get_nets -of_objects [get_pins u_port/lsu_*]]]
set_dont_touch $lsu_nets
repair_timing_helper -hold -hold_margin 5 -max_buffer_percent 8
unset_dont_touch $lsu_nets
detailed_placement -max_displacement {3000 600}
check_placement -verbose
global_connect
estimate_parasitics -placement
corner_report $::env(REPORTS_DIR)/4_cts_timing.rpt "after repair, estimated parasitics"
