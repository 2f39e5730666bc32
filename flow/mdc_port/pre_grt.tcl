source [file join [file dirname [info script]] .. common pre_grt.tcl]

# The strip is 11 um wide and 365 um tall, so its nets run mostly north and south. With the
# platform's 25% on every layer, the vertical M3 and M5 overflowed (92.6% and 88.4% used, 20,792
# overflows) while M2, M4 and M6 stayed at 57 to 64%. M6 is shared with the top (flow/common/pre_grt.tcl). Vertical layers keep more of their tracks,
# and M2 keeps room for pin access.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.05
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.05

# The strip needs no M6 at global routing (no demand on it), so 60% of it stays withheld for
# the top. With 30%, as the bank has, the incremental route after the setup repair ended with
# congestion (GRT-0116) where the same run with 60% had passed.
set_global_routing_layer_adjustment M6 0.6
