# the repairs after global routing, started again from the saved global route
# The database keeps the global route, and estimate_parasitics -global_routing reads it (-39.7 ps,
# as at the end of the route, A, thirteenth pass). Reading the saved guides on top of it left the
# repairs on the placement estimate (GRT-0008), which took A from -39.7 to -114.5 ps (twelfth pass).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt-global.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

set ::env(GRT_RESUMED) 1
source $::env(POST_GLOBAL_ROUTE_TCL)

orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
