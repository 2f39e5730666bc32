# setup repair on the legal placement (hold waits for the clock tree)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# cells added by repair come without supply connections
global_connect
estimate_parasitics -placement

# slow corner figures of the placed block
set report $::env(REPORTS_DIR)/3_place_timing.rpt
sta::redirect_file_begin $report
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
utl::info FLW 940 "placed timing written to $report"
