# Parasitics of the routed partition for its ECO, in a session of their own: the extraction
# re-encodes the database's wires, and the GDS streamed from a database written after it
# lost ten M2 shapes (sign-off lvs, gds/wires).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_route_eco.spef
