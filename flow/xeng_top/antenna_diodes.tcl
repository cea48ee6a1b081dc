# ----------------------------------------------------------------------
# antenna_diodes.tcl
# Diodes beside the partitions' inputs and the gates they drive
# ----------------------------------------------------------------------

# The partition abstract leaves out the gates and wires behind its pins,
# so a net that crosses its edge can break the antenna rule in the merged
# GDS while the router's own check passes. Every partition input gets an
# sg13g2_antennanp in the channel beside its pin, and every gate that a
# partition output drives gets one beside it.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_antennanp]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc add_diode {block master net name x y} {
    set diode [odb::dbInst_create $block $master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
}

set at_inputs 0
set at_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "xeng_part"} {
        continue
    }
    set part [$inst getName]
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set name [regsub -all {[\[\]]} [[$iterm getMTerm] getName] _]

        if {[$iterm isInputSignal]} {
            # Pins lie on the edge that faces the channel
            if {[$pin yMin] - [$outline yMin] < [$outline yMax] - [$pin yMax]} {
                set y [expr {[$outline yMin] - 2 * $row_height}]
            } else {
                set y [expr {[$outline yMax] + $row_height}]
            }
            add_diode $block $master $net "antenna_${part}_$name" $x $y
            incr at_inputs
            continue
        }

        set index 0
        foreach load [$net getITerms] {
            set gate [$load getInst]
            if {![$load isInputSignal] || [[$gate getMaster] isBlock]} {
                continue
            }
            lassign [$gate getLocation] gate_x gate_y
            add_diode $block $master $net "antenna_${part}_${name}_$index" $gate_x $gate_y
            incr index
            incr at_gates
        }
    }
}

global_connect
detailed_placement
check_placement -verbose
utl::info FLW 924 "antenna diodes: $at_inputs beside partition inputs, $at_gates beside gates driven by partitions"
