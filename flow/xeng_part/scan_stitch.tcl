# ----------------------------------------------------------------------
# scan_stitch.tcl
# Four scan chains stitched by placed location
# ----------------------------------------------------------------------

set scan_chains  4
set column_width 20.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column [expr {round($column_width * $dbu)}]

# ----------------------------------------------------------------------
# Scan flops and their places
# ----------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend flops [list $inst $x $y]
}
set total [llength $flops]
if {$total < $scan_chains} {
    utl::error FLW 910 "found $total scan flops"
}

# ----------------------------------------------------------------------
# Bands and order
# ----------------------------------------------------------------------

# Each chain takes an equal share of the flops as a horizontal band, and
# runs west to east through it in columns that alternate down and up, so
# that it starts near scan_in and ends near scan_out. Chain 0 takes the
# northern band, next to the pins.
set by_height [lsort -integer -decreasing -index 2 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last [expr {($chain + 1) * $total / $scan_chains - 1}]
    set band [lrange $by_height $first $last]

    set keyed {}
    foreach entry $band {
        lassign $entry inst x y
        set index [expr {$x / $column}]
        set height [expr {$index % 2 ? $y : -$y}]
        lappend keyed [list $index $height $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    set order [lmap entry $ordered {lindex $entry 2}]

    # A chain that ended on a synchronizer's first stage would give that
    # stage a second load, the scan output, in every mode.
    if {[string match *stage1* [[lindex $order end] getName]]} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }
    lappend chains $order
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

# Every flop is on core_clk, gated or not, and the tree is balanced over
# the gated branches, so no lockup latch is placed. The shift paths are
# timed in the flow with scan_en free and get hold repair.
set report [open $::env(PART_BUILD)/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chains $chain]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }

    foreach inst $order {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # The tie cell that held the output low in the RTL goes
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    set tied [$out_bterm getNet]
    foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    $out_bterm disconnect
    odb::dbNet_destroy $tied
    $out_bterm connect $previous

    set names [lmap inst $order {string map {\\ {}} [$inst getName]}]
    puts $report "chain $chain length [llength $names] first [lindex $names 0] last [lindex $names end]"
    foreach name $names {
        puts $report "  $name"
    }
    utl::info FLW 912 "chain $chain: [llength $order] flops, scan_in\[$chain\] to scan_out\[$chain\]"
}
close $report

# Every port, the scan ports among them, gets its buffer
source [file join [file dirname [info script]] .. common port_buffers.tcl]

# Spare gates, outside the chains
source [file join [file dirname [info script]] .. common spare_cells.tcl]
