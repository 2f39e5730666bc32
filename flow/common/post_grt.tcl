# GRT_REROUTE_AFTER_REPAIR lets the incremental routes keep overflow and routes every net again
# once the repairs are done, with the stage's congestion iterations. The bank's incremental route
# after the setup repair ended with congestion (GRT-0116) where the first route had none.
set reroute [expr {[info exists ::env(GRT_REROUTE_AFTER_REPAIR)] && $::env(GRT_REROUTE_AFTER_REPAIR)}]
set incremental_end [expr {$reroute ? "-allow_congestion" : ""}]

# Repair on global-route parasitics, in place of the stock repair (skipped by
# SKIP_INCREMENTAL_REPAIR), so that setup is repaired ahead of hold and hold keeps the buffer limit
# of the tree.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$incremental_end -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# The hold buffers after the tree load some setup paths, such as the return FIFOs' heads into
# ret_meta, which then miss by 10 to 15 ps, so setup is repaired once more before hold.
estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$incremental_end -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_setup.rpt

estimate_parasitics -global_routing
repair_timing_helper -hold -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$incremental_end -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# The timing repairs resize and add cells after the first repair of slew and capacitance, so it
# runs once more. The bank signed off the sixth pass with 324.4 ps of slew at FF on a scan-enable
# net of 82 loads, against 320 ps.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$incremental_end -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_final.rpt
if { $reroute } {
  global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_reroute.rpt
}
global_connect

estimate_parasitics -global_routing
source [file join [file dirname [info script]] corner_report.tcl]
corner_report $::env(REPORTS_DIR)/5_1_grt_timing.rpt "global route, after repair, global-route parasitics"
