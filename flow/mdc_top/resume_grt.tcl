# the repairs after global routing, started again from the saved global route and its guides
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt-global.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
read_guides $::env(RESULTS_DIR)/5_1_grt-global.guide

set ::env(GRT_RESUMED) 1
source $::env(POST_GLOBAL_ROUTE_TCL)

orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
