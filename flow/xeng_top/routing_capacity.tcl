# ----------------------------------------------------------------------
# routing_capacity.tcl
# Pin-access share of the routing layers, where cells stand
# ----------------------------------------------------------------------

# Rows of full density keep a share of Metal3, Metal5 and TopMetal1 for
# pin access and the router's detours. The channel between the partition
# rows holds only repeaters at a low density, and the tracker SRAMs leave
# no pin below TopMetal1 and no row in their halos, so both carry
# straight runs on all their tracks:
# the chains and the autocorrelation path past the row gaps, and the
# tracker column's wires over the SRAMs.
source $::env(TOP_FLOORPLAN_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $floorplan_core core_x0 core_y0 core_x1 core_y1
lassign $floorplan_channel channel_x0 channel_y0 channel_x1 channel_y1

# The partitions' pins stand on the channel's edges, so the gcells that
# straddle an edge count as channel
set edge 7.2
set channel_bottom $channel_y0
set channel_y0 [expr {$channel_y0 - $edge}]
set channel_y1 [expr {$channel_y1 + $edge}]

# ----------------------------------------------------------------------
# Rows outside the channel and the SRAMs
# ----------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" && [$master getName] ne "xeng_part"} {
        set box [$inst getBBox]
        lappend srams [list [expr {max($core_x0, [$box xMin] / double($dbu) - $floorplan_halo)}] \
                           [expr {max($core_y0, [$box yMin] / double($dbu) - $floorplan_halo)}] \
                           [expr {[$box xMax] / double($dbu) + $floorplan_halo}] \
                           [expr {[$box yMax] / double($dbu) + $floorplan_halo}]]
    }
}
set srams [lsort -real -index 1 $srams]

# Above the channel, then slabs below it, cut at the SRAMs' edges
set boxes [list [list $core_x0 $channel_y1 $core_x1 $core_y1]]
set y $core_y0
foreach sram $srams {
    lassign $sram sram_x0 sram_y0 sram_x1 sram_y1
    if {$sram_y0 > $y} {
        lappend boxes [list $core_x0 $y $core_x1 $sram_y0]
    }
    lappend boxes [list $sram_x1 $sram_y0 $core_x1 $sram_y1]
    if {$sram_x0 > $core_x0} {
        lappend boxes [list $core_x0 $sram_y0 $sram_x0 $sram_y1]
    }
    set y $sram_y1
}
if {$channel_y0 > $y} {
    lappend boxes [list $core_x0 $y $core_x1 $channel_y0]
}
lappend boxes [list $core_x0 $channel_y0 $channel_x0 $channel_y1]

# The top SRAM's halo can end above the channel's lower edge, as in the
# taller eight-cell rows. Its slab then stops at that edge, or its share
# would be taken from the channel's first gcell row along its whole length.
set boxes [lmap box $boxes {
    lassign $box x0 y0 x1 y1
    list $x0 $y0 $x1 [expr {$y0 < $channel_bottom && $x1 > $channel_x0 ? min($y1, $channel_bottom) : $y1}]
}]

foreach box $boxes {
    set_global_routing_region_adjustment $box -layer Metal3 -adjustment 0.2
    set_global_routing_region_adjustment $box -layer Metal5 -adjustment 0.1
    set_global_routing_region_adjustment $box -layer TopMetal1 -adjustment 0.1
}
utl::info FLW 926 "routing capacity: pin-access share in [llength $boxes] regions, none in the channel or over [llength $srams] SRAMs"
