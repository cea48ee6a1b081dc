# ----------------------------------------------------------------------
# access.tcl
# Wires and straps of a chip to every pin of an abstract
# ----------------------------------------------------------------------

foreach lef $::env(ACCESS_LEFS) {
    read_lef $lef
}

# ----------------------------------------------------------------------
# Frame with the block
# ----------------------------------------------------------------------

set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster $::env(ACCESS_BLOCK)]
if {$master eq "NULL"} {
    utl::error FLW 940 "No macro $::env(ACCESS_BLOCK) in the LEF files."
}
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip access_frame]
set dbu [$block getDbUnitsPerMicron]

# The margin is a whole number of tracks on Metal1 to Metal5 (0.48 and
# 0.42 um), so that the block's pins stay on the frame's tracks.
set margin 50.4
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]

set instance [odb::dbInst_create $block $master u_block]
$instance setOrient R0
$instance setLocation [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$instance setPlacementStatus FIRM

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]] \
    -site $::env(ACCESS_SITE)
source $::env(ACCESS_TRACKS)

# ----------------------------------------------------------------------
# Signal ports facing the block's pins
# ----------------------------------------------------------------------

# Each port sits on the die edge across the margin from its pin, facing
# the block's nearest edge, on the pin's layer, so the router must enter
# the pin from outside the outline.
proc microns {value} {
    expr {double($value) / $::dbu}
}

set signals 0
foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$terminal getName]
    set net [odb::dbNet_create $block $name]
    [$instance findITerm $name] connect $net
    set port [odb::dbBTerm_create $net $name]
    $port setIoType [$terminal getIoType]

    set shape [lindex [[lindex [$terminal getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set x0 [expr {$margin + [microns [$shape xMin]]}]
    set y0 [expr {$margin + [microns [$shape yMin]]}]
    set x1 [expr {$margin + [microns [$shape xMax]]}]
    set y1 [expr {$margin + [microns [$shape yMax]]}]
    set size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    set gaps [dict create \
        west [$shape xMin] east [expr {[$master getWidth] - [$shape xMax]}] \
        south [$shape yMin] north [expr {[$master getHeight] - [$shape yMax]}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    set location [dict get [dict create \
        west [list 0 [expr {($y0 + $y1) / 2}]] east [list $die_width [expr {($y0 + $y1) / 2}]] \
        south [list [expr {($x0 + $x1) / 2}] 0] north [list [expr {($x0 + $x1) / 2}] $die_height]] $edge]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr signals
}
utl::info FLW 942 "$signals signal ports face the pins of $::env(ACCESS_BLOCK)."

# ----------------------------------------------------------------------
# Supply pins of the block
# ----------------------------------------------------------------------

foreach {name type} {VDD POWER VSS GROUND} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
}
add_global_connection -net VDD -inst_pattern {^u_block$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^u_block$} -pin_pattern {^VSS$} -ground
set_voltage_domain -power VDD -ground VSS

# Supply pin shapes in frame coordinates, as {net layer x0 y0 x1 y1}
set supply_pins {}
foreach name {VDD VSS} {
    foreach pin [[$master findMTerm $name] getMPins] {
        foreach shape [$pin getGeometry] {
            lappend supply_pins [list $name [[$shape getTechLayer] getName] \
                [expr {$margin + [microns [$shape xMin]]}] [expr {$margin + [microns [$shape yMin]]}] \
                [expr {$margin + [microns [$shape xMax]]}] [expr {$margin + [microns [$shape yMax]]}]]
        }
    }
}

# ----------------------------------------------------------------------
# Chip grid
# ----------------------------------------------------------------------

# A ring in the margin joins TopMetal2 straps of the chip's own width and
# pitch. Where the block has TopMetal2 pins at its edges, the straps
# follow them, the lowest pin setting the offset and the net that starts.
set edge_pins [lsearch -all -inline -index 1 $supply_pins TopMetal2]
set core [$block getCoreArea]
set core_bottom [microns [$core yMin]]
set strap_width 6.0
set strap_pitch 75.6
set strap_offset 20.0
set first GROUND
if {[llength $edge_pins]} {
    set lowest [lindex [lsort -real -index 3 $edge_pins] 0]
    lassign $lowest name layer x0 y0 x1 y1
    set strap_width [expr {$y1 - $y0}]
    set strap_offset [expr {($y0 + $y1) / 2 - $core_bottom}]
    set first [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
}

define_pdn_grid -name chip -starts_with $first
add_pdn_ring -grid chip -layers {TopMetal1 TopMetal2} -widths $strap_width -spacings 4.0 -core_offsets 10.0
add_pdn_stripe -grid chip -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
    -extend_to_core_ring
add_pdn_connect -grid chip -layers {TopMetal1 TopMetal2}

# A block whose supply pins are TopMetal1 straps is joined from the
# chip's TopMetal2 straps by vias alone, as the top joins the partition.
if {[llength [lsearch -all -index 1 $supply_pins TopMetal1]]} {
    define_pdn_grid -name block -macro -instances {^u_block$}
    add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
}

# Untrimmed, because the grid counts no join to a pin on the strap's own
# layer and would cut every strap back to the ring
pdngen -skip_trim

# ----------------------------------------------------------------------
# Joins at the block's edge
# ----------------------------------------------------------------------

# The grid ends each strap 4 um before a block on every layer
# that the block uses, with or without an obstruction there. The chip
# meets an edge pin on its own layer, so each strap that faces a pin is
# carried on from the nearer edge over the pin's full depth here. The
# rule check then judges every join against the abstract's obstructions.
set top_layer [$tech findLayer TopMetal2]
set block_box [$instance getBBox]
set joined 0
foreach pin $edge_pins {
    lassign $pin name layer x0 y0 x1 y1
    set net [$block findNet $name]
    set low [expr {round($y0 * $dbu)}]
    set high [expr {round($y1 * $dbu)}]
    set west [expr {round($x0 * $dbu) - [$block_box xMin] < [$block_box xMax] - round($x1 * $dbu)}]
    set strap ""
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $top_layer || [$box yMin] != $low || [$box yMax] != $high} {
                continue
            }
            if {$west && [$box xMax] <= [$block_box xMin]} {
                set strap [list $swire [$box xMax] [expr {round($x1 * $dbu)}]]
            } elseif {!$west && [$box xMin] >= [$block_box xMax]} {
                set strap [list $swire [expr {round($x0 * $dbu)}] [$box xMin]]
            }
        }
    }
    if {$strap eq ""} {
        continue
    }
    lassign $strap swire left right
    odb::dbSBox_create $swire $top_layer $left $low $right $high STRIPE
    incr joined
}
utl::info FLW 943 "$joined of [llength $edge_pins] edge supply pins joined to a strap of the chip."

# ----------------------------------------------------------------------
# Signal routing
# ----------------------------------------------------------------------

set_routing_layers -signal $::env(ACCESS_LAYERS)
global_route
detailed_route -output_drc $::env(ACCESS_ROUTE_DRC)

# ----------------------------------------------------------------------
# Checks and facts
# ----------------------------------------------------------------------

drt::check_drc -output_file $::env(ACCESS_DRC)
set grid {}
foreach name {VDD VSS} {
    if {[catch {check_power_grid -net $name -dont_require_terminals} result]} {
        lappend grid "grid $name open $result"
    } else {
        lappend grid "grid $name whole"
    }
}
write_def $::env(ACCESS_DEF)

# Rectangles of a via placed at a point, as {layer x0 y0 x1 y1}
proc via_rects {via x y} {
    set rects {}
    foreach box [$via getBoxes] {
        lappend rects [list [[$box getTechLayer] getName] [microns [expr {$x + [$box xMin]}]] \
            [microns [expr {$y + [$box yMin]}]] [microns [expr {$x + [$box xMax]}]] \
            [microns [expr {$y + [$box yMax]}]]]
    }
    return $rects
}

proc box_rect {layer box} {
    list [$layer getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# One line per rectangle, numbered by element, so that the rectangles of
# one via stay joined across their layers
set element 0
proc put_element {channel kind name rects} {
    incr ::element
    foreach rect $rects {
        lassign $rect layer x0 y0 x1 y1
        puts $channel [format "%s %s %d %s %.3f %.3f %.3f %.3f" $kind $name $::element $layer $x0 $y0 $x1 $y1]
    }
}

set facts [open $::env(ACCESS_FACTS) w]
puts $facts [format "block %s %.3f %.3f %.3f %.3f" $::env(ACCESS_BLOCK) $margin $margin \
    [expr {$margin + $width}] [expr {$margin + $height}]]
puts $facts [join $grid "\n"]

# Signal nets: the port, the block's pin and the routed wire
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    puts $facts "net $name"
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                put_element $facts port $name [list [box_rect [$box getTechLayer] $box]]
            }
        }
    }
    foreach iterm [$net getITerms] {
        set transform [[$iterm getInst] getTransform]
        foreach pin [[$iterm getMTerm] getMPins] {
            foreach shape [$pin getGeometry] {
                set box [odb::new_Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                $transform apply $box
                put_element $facts pin $name [list [box_rect [$shape getTechLayer] $box]]
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            put_element $facts wire $name [via_rects $via $x $y]
        } else {
            put_element $facts wire $name [list [box_rect [$shape getTechLayer] $shape]]
        }
    }
}

# Supply: the block's pins and the chip's grid
foreach pin $supply_pins {
    put_element $facts supply_pin [lindex $pin 0] [list [lrange $pin 1 end]]
}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [$box getViaXY] x y
                put_element $facts strap $name [via_rects $via $x $y]
            } else {
                put_element $facts strap $name [list [box_rect [$box getTechLayer] $box]]
            }
        }
    }
}
close $facts
