# The routing layers were set at the floorplan and kept in the database, so a flow resumed from
# a saved stage takes them from the current settings here. The clock's range ends at the same
# layer, since the router routes up to the higher of the two.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# M6 also carries the supply straps and the top's routes over the partition: the partition
# may use 70% of its tracks (flow/common/partition.mk)
set_global_routing_layer_adjustment M6 0.3
