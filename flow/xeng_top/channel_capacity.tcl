# ----------------------------------------------------------------------
# channel_capacity.tcl
# Horizontal capacity outside the channel
# ----------------------------------------------------------------------

# Rows of full density keep a share of Metal3 and Metal5 for pin access.
# The channel between the partition rows holds only repeaters at a low
# density, and its horizontal layers carry the chains and the
# autocorrelation path past the row gaps in straight runs, so it keeps
# the layers' own small adjustments.
source $::env(TOP_FLOORPLAN_TCL)
lassign $floorplan_core core_x0 core_y0 core_x1 core_y1
lassign $floorplan_channel channel_x0 channel_y0 channel_x1 channel_y1

# The partitions' pins stand on the channel's edges, so the gcells that
# straddle an edge count as channel
set edge 7.2
set channel_y0 [expr {$channel_y0 - $edge}]
set channel_y1 [expr {$channel_y1 + $edge}]

# Below the channel, above it, and the distributor at its west end
set boxes [list \
    [list $core_x0 $core_y0 $core_x1 $channel_y0] \
    [list $core_x0 $channel_y1 $core_x1 $core_y1] \
    [list $core_x0 $channel_y0 $channel_x0 $channel_y1]]
foreach box $boxes {
    set_global_routing_region_adjustment $box -layer Metal3 -adjustment 0.2
    set_global_routing_region_adjustment $box -layer Metal5 -adjustment 0.1
}
