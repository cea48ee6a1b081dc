# ----------------------------------------------------------------------
# spare_cells.tcl
# Spare gate groups for metal-only fixes, by region
# ----------------------------------------------------------------------

# SPARE_REGIONS lists each region as NAME:MODULES:GROUPS[:CLOCK], where
# MODULES are instance prefixes joined by commas, and SPARE_GROUP lists the
# masters of one group. Each group is placed at a register of its region,
# so detailed placement legalizes it among that region's logic.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set tie_master [$db findMaster sg13g2_tielo]
set tie_fanout 8
set row_width [expr {round(40.0 * $dbu)}]

set group_masters {}
foreach name $::env(SPARE_GROUP) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 930 "spare master $name is not in the library"
    }
    lappend group_masters $master
}

# ----------------------------------------------------------------------
# Group places
# ----------------------------------------------------------------------

# The region's registers are split into as many clusters as it has
# groups, starting from points at equal steps along the region's longer
# side. Each group goes to the register nearest its cluster's centre,
# which global placement has put on free rows among the region's logic.
proc spare_anchors {points count} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set total [llength $sorted]

    set centres {}
    for {set group 0} {$group < $count} {incr group} {
        set point [lindex $sorted [expr {int(($group + 0.5) * $total / $count)}]]
        lappend centres [lrange $point 1 2]
    }

    for {set round 0} {$round < 25} {incr round} {
        set sums [lrepeat $count {0 0 0}]
        foreach point $points {
            lassign $point inst x y
            set best 0
            set best_distance Inf
            set index 0
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {double($x - $cx) ** 2 + double($y - $cy) ** 2}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            lassign [lindex $sums $best] sx sy n
            lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
        }
        set index 0
        foreach sum $sums {
            lassign $sum sx sy n
            if {$n > 0} {
                lset centres $index [list [expr {$sx / $n}] [expr {$sy / $n}]]
            }
            incr index
        }
    }

    set anchors {}
    foreach centre $centres {
        lassign $centre cx cy
        set nearest {}
        set nearest_distance Inf
        foreach point $points {
            set distance [expr {double([lindex $point 1] - $cx) ** 2 + double([lindex $point 2] - $cy) ** 2}]
            if {$distance < $nearest_distance} {
                set nearest $point
                set nearest_distance $distance
            }
        }
        lappend anchors $nearest
    }
    return $anchors
}

# ----------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------

set total_spares 0
set total_ties 0
foreach region $::env(SPARE_REGIONS) {
    lassign [split $region :] region_name modules groups clock_port
    if {$clock_port eq ""} {
        set clock_port clk
    }
    set clock_net [[$block findBTerm $clock_port] getNet]
    set prefixes [split $modules ,]

    # Registers and other named cells of the region's modules
    set points {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        foreach prefix $prefixes {
            if {[string match $prefix.* $name] || [string match $prefix\\\[* $name]} {
                set box [$inst getBBox]
                lappend points [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                break
            }
        }
    }
    if {[llength $points] < $groups} {
        utl::error FLW 931 "spare region $region_name: [llength $points] cells match $modules, fewer than its $groups groups"
    }

    set group 0
    foreach anchor [spare_anchors $points $groups] {
        lassign $anchor anchor_inst anchor_x anchor_y
        set prefix spare_${region_name}_$group

        # Spares in one list by kind, then their ties
        set cells {}
        set kinds {}
        foreach master $group_masters {
            set kind [regsub {_[0-9]+$} [regsub {^sg13g2_} [$master getName] {}] {}]
            set count [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
            dict set kinds $kind [expr {$count + 1}]
            lappend cells [odb::dbInst_create $block $master ${prefix}_${kind}_$count]
        }

        set inputs {}
        foreach inst $cells {
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] ne "INPUT"} {
                    continue
                }
                # The kit's LEF marks no pin as a clock, so the flop's is
                # found by its name
                if {[$mterm getName] eq "CLK"} {
                    $iterm connect $clock_net
                } elseif {[$mterm getSigType] eq "SIGNAL"} {
                    lappend inputs $iterm
                }
            }
        }

        # Every input held low, at most eight on one tie. A net may not
        # share its cell's name in the written netlist.
        set ties {}
        for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
            set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_[llength $ties]]
            set net [odb::dbNet_create $block ${prefix}_tie_[llength $ties]_net]
            [$tie findITerm L_LO] connect $net
            foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
                $iterm connect $net
            }
            lappend ties $tie
        }

        # Rows of at most 40 um, centred on the anchor and kept in the core
        set rows {}
        set row {}
        set width 0
        foreach inst [concat $cells $ties] {
            set cell_width [[$inst getMaster] getWidth]
            if {$width + $cell_width > $row_width && [llength $row]} {
                lappend rows [list $width $row]
                set row {}
                set width 0
            }
            lappend row $inst
            incr width $cell_width
        }
        lappend rows [list $width $row]

        set height [$tie_master getHeight]
        set y [expr {min(max($anchor_y, [$core yMin]), [$core yMax] - [llength $rows] * $height)}]
        foreach entry $rows {
            lassign $entry width row
            set x [expr {min(max($anchor_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
            foreach inst $row {
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                incr x [[$inst getMaster] getWidth]
            }
            incr y $height
        }

        # A region fence of the anchor holds its spares too, or detailed
        # placement would legalize them outside it. Gates and ties are
        # kept from repair. A kept flop would stop the tree builder, and
        # nothing in repair touches a flop with tied inputs and an open
        # output.
        set fence [$anchor_inst getGroup]
        foreach inst [concat $cells $ties] {
            if {$fence ne "NULL"} {
                $fence addInst $inst
            }
            if {[$inst findITerm CLK] eq "NULL"} {
                $inst setDoNotTouch 1
            }
        }
        incr total_spares [llength $cells]
        incr total_ties [llength $ties]
        incr group
    }
    utl::info FLW 932 [format "spare region %s: %d groups of %d cells, flops on %s" \
        $region_name $groups [llength $group_masters] $clock_port]
}
global_connect
utl::info FLW 933 "added $total_spares spare cells and $total_ties ties"
