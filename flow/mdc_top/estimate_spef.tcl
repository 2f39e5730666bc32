# parasitics of the top from its global routes, for a flat timing run before detailed routing
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 4_cts.sdc

estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.estimate.spef
utl::info FLW 990 "global-route parasitics written to $::env(RESULTS_DIR)/5_1_grt.estimate_<corner>.spef"
