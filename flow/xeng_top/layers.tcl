# ----------------------------------------------------------------------
# layers.tcl
# Top signal layers and global routing capacity
# ----------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 is crowded by cell pins, so the router is steered off it.
# TopMetal1 also carries the supply straps outside the partitions. The
# horizontal layers are cut to their share outside the channel by
# routing_capacity.tcl before global routing.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.0
