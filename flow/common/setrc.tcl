source $::env(PLATFORM_DIR)/setRC.tcl

# the platform averages clock wires at 51 ohm/um, while the tree runs on M5 (19 ohm/um)
set_wire_rc -clock -layer M5
