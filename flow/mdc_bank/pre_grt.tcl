source [file join [file dirname [info script]] .. common pre_grt.tcl]

# The data srams stand 10 um apart with their pins on the west edge, so each channel carries
# an sram's 390 nets north to the logic above, on the vertical M3 and M5 only. With the
# platform's 25% withheld on both, global routing kept 66 overflows at the channels' north
# mouths (M5 45, M3 17), with M3 at 52% of its tracks over the whole bank.
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M5 0.15
