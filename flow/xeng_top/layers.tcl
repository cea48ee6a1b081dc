# ----------------------------------------------------------------------
# layers.tcl
# Top signal layers and global routing capacity
# ----------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 is crowded by cell pins, so the router is steered off it.
# TopMetal1 also carries the supply straps outside the partitions.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 0.1
