# ----------------------------------------------------------------------
# supply_pins.tcl
# Supply pins at the west and east strap ends
# ----------------------------------------------------------------------

# A wire-bonded chip reaches the block's TopMetal2 straps only where its
# own straps or ring meet them at the outline, so every strap that spans
# the core is carried out to the west and east edges and pinned there.
# The grid trims a strap back to its last via when it has no pin, so an
# end within one strap pitch of the core edge counts as reaching it.
# Straps that end deeper inside (channel repair) get no pin.

set block     [ord::get_db_block]
set tech      [ord::get_db_tech]
set pin_layer [$tech findLayer TopMetal2]
set die       [$block getDieArea]
set core      [$block getCoreArea]
set pin_depth [ord::microns_to_dbu 10.0]
set reach     [ord::microns_to_dbu 75.6]

foreach {name type} {VDD POWER VSS GROUND} {
    set net [$block findNet $name]

    # Port, cleared of any pin that the grid made
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        set port [odb::dbBTerm_create $net $name]
    }
    foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
    }
    $port setSigType $type
    $port setIoType INOUT
    $port setSpecial

    # Strap ends at the core edges
    set ends {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $pin_layer || [$box getDX] <= [$box getDY]} {
                continue
            }
            if {[$box xMin] <= [$core xMin] + $reach} {
                lappend ends [list $swire [$die xMin] [$box xMin] [$box yMin] [$box yMax]]
            }
            if {[$box xMax] >= [$core xMax] - $reach} {
                lappend ends [list $swire [$die xMax] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }
    if {[llength $ends] == 0} {
        utl::error FLW 930 "No TopMetal2 strap of $name spans the core."
    }

    # Stubs out to the outline, with a pin on each
    foreach end $ends {
        lassign $end swire edge x y_low y_high
        if {$x != $edge} {
            odb::dbSBox_create $swire $pin_layer [expr {min($x, $edge)}] $y_low [expr {max($x, $edge)}] $y_high STRIPE
        }
        if {$edge == [$die xMin]} {
            set x_inner [expr {$edge + $pin_depth}]
        } else {
            set x_inner [expr {$edge - $pin_depth}]
        }
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin $pin_layer [expr {min($x_inner, $edge)}] $y_low [expr {max($x_inner, $edge)}] $y_high
        $pin setPlacementStatus FIRM
    }
    utl::info FLW 931 "$name: [llength $ends] supply pins on TopMetal2 at the west and east edges"
}
