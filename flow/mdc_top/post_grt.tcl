# design rules repaired on placement parasitics; hold is left, as after the tree
# With the overflow that this pass keeps, some nets' global routes do not reach every pin,
# and the repair stopped on the first of them (RSZ-0074, channel_net_183).
# The incremental route starts first, so that it sees every net that the repair changes.
global_route -start_incremental
estimate_parasitics -placement
if { [catch { repair_design_helper } message] } {
  utl::warn FLW 981 "design rules not repaired: $message"
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

global_connect

if { [catch { estimate_parasitics -global_routing } message] } {
  utl::warn FLW 982 "placement parasitics for the report: $message"
  estimate_parasitics -placement
}
source [file join [file dirname [info script]] .. common corner_report.tcl]
corner_report $::env(REPORTS_DIR)/5_1_grt_timing.rpt "global route, after repair, global-route parasitics"
