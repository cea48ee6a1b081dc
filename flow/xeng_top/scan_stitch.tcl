# ----------------------------------------------------------------------
# scan_stitch.tcl
# Top scan chains through the partitions, by location
# ----------------------------------------------------------------------

# Chain k runs from scan_in[k] through a quarter of the AXI flops, a
# lockup latch, a quarter of the core flops west of the die's centre,
# chain k of u_part0 to u_part3, and a quarter of the core flops east of
# the centre to scan_out[k]. The east flops, nearly all the merger's,
# sit beside the east end of u_part3, where its scan outputs leave, so
# no chain crosses the die twice.

set scan_chains  4
set column_width 20.0
set partitions   {u_part0 u_part1 u_part2 u_part3}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column [expr {round($column_width * $dbu)}]

# ----------------------------------------------------------------------
# Clock of each scan flop
# ----------------------------------------------------------------------

# The clock net of a flop is followed back through clock gates and
# buffers to its port.
proc clock_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set next NULL
        foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

set axi_flops {}
set west_flops {}
set east_flops {}
set centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set port [clock_port [[$inst findITerm CLK] getNet]]
    switch $port {
        s_axi_aclk {
            lappend axi_flops [list $inst $x $y]
        }
        clk {
            if {$x < $centre} {
                lappend west_flops [list $inst $x $y]
            } else {
                lappend east_flops [list $inst $x $y]
            }
        }
        default {
            utl::error FLW 920 "[$inst getName] is clocked from '$port', not from clk or s_axi_aclk."
        }
    }
}
utl::info FLW 921 "scan flops: [llength $axi_flops] on axi_clk, [llength $west_flops] west and [llength $east_flops] east on core_clk"

# ----------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------

# Each group is cut into equal horizontal bands, one per chain, northern
# band first. A band runs east to west in columns that alternate down and
# up, so it ends at the west, towards the scan pins and the channel mouth.
proc band_orders {flops chains column} {
    set total [llength $flops]
    set by_height [lsort -integer -decreasing -index 2 $flops]
    set orders {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set keyed {}
        foreach entry [lrange $by_height $first $last] {
            lassign $entry inst x y
            set index [expr {$x / $column}]
            set height [expr {$index % 2 ? $y : -$y}]
            lappend keyed [list $index $height $inst]
        }
        set ordered [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $keyed]]
        set order [lmap entry $ordered {lindex $entry 2}]

        # A segment's last flop also drives a latch, a partition or a
        # port in every mode, which a synchronizer's first stage must not.
        if {[llength $order] > 1 && [string match *stage1* [[lindex $order end] getName]]} {
            set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
        }
        lappend orders $order
    }
    return $orders
}

set axi_orders  [band_orders $axi_flops  $scan_chains $column]
set west_orders [band_orders $west_flops $scan_chains $column]
set east_orders [band_orders $east_flops $scan_chains $column]

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

proc stitch {block order previous} {
    foreach inst $order {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm Q] connect $previous
        }
    }
    return $previous
}

proc move_pin {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set gate_master [$db findMaster sg13g2_and2_1]
set scan_enable [[$block findBTerm scan_en] getNet]

set report [open $::env(TOP_BUILD)/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set axi_order  [lindex $axi_orders $chain]
    set west_order [lindex $west_orders $chain]
    set east_order [lindex $east_orders $chain]

    # The port net also reaches u_part0 in the netlist, which now takes
    # the end of the west segment instead.
    set scan_in_bterm [$block findBTerm "scan_in\[$chain\]"]
    set scan_in_net [$scan_in_bterm getNet]
    [[$block findInst u_part0] findITerm "scan_in\[$chain\]"] disconnect

    set axi_end [stitch $block $axi_order $scan_in_net]

    # Lockup latch from axi_clk into core_clk. It is open while the AXI
    # clock is low, so it passes the last AXI bit half a cycle late and
    # the core flop after it keeps its hold against any skew between the
    # two trees.
    set last_axi [lindex $axi_order end]
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
    set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$chain"]
    set location [$last_axi getLocation]
    foreach inst [list $latch $tie] {
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
    }
    [$latch findITerm GATE_N] connect [[$last_axi findITerm CLK] getNet]
    [$latch findITerm D] connect $axi_end
    set tie_net [odb::dbNet_create $block "scan_lockup_tie_${chain}_net"]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
    [$latch findITerm Q] connect $latch_net

    set west_end [stitch $block $west_order $latch_net]

    # Chain k of every partition, in the order of the netlist
    move_pin [[$block findInst u_part0] findITerm "scan_in\[$chain\]"] $west_end
    set part_out [[[$block findInst u_part3] findITerm "scan_out\[$chain\]"] getNet]
    if {$part_out eq "NULL"} {
        set part_out [odb::dbNet_create $block "u_part3_scan_out_$chain"]
        [[$block findInst u_part3] findITerm "scan_out\[$chain\]"] connect $part_out
    }

    set east_end [stitch $block $east_order $part_out]

    # The tie cell that held the output low in the RTL goes. The chain's
    # end reaches the port through an AND with scan_en, so the output
    # stays 0 in function mode as the RTL and its testbench have it.
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    set tied [$out_bterm getNet]
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        $out_bterm disconnect
        odb::dbNet_destroy $tied
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    $gate setLocation {*}[[lindex $east_order end] getLocation]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $east_end
    [$gate findITerm B] connect $scan_enable
    set out_net [odb::dbNet_create $block "scan_out_gate_${chain}_net"]
    [$gate findITerm X] connect $out_net
    $out_bterm connect $out_net

    # Order as written, one entry a line
    set length [expr {[llength $axi_order] + [llength $west_order] + [llength $east_order] + 1}]
    puts $report "chain $chain top_flops [expr {$length - 1}] lockup_latches 1"
    puts $report "  scan_in\[$chain\]"
    foreach inst $axi_order {
        puts $report "  [string map {\\ {}} [$inst getName]]"
    }
    puts $report "  scan_lockup_$chain"
    foreach inst $west_order {
        puts $report "  [string map {\\ {}} [$inst getName]]"
    }
    foreach part $partitions {
        puts $report "  $part/scan_in\[$chain\] .. $part/scan_out\[$chain\]"
    }
    foreach inst $east_order {
        puts $report "  [string map {\\ {}} [$inst getName]]"
    }
    puts $report "  scan_out_gate_$chain"
    puts $report "  scan_out\[$chain\]"
    utl::info FLW 922 "chain $chain: [llength $axi_order] AXI flops, latch, [llength $west_order] west flops, partitions, [llength $east_order] east flops"
}
close $report

# The partitions' own chains pass from u_part0 to u_part3 by the
# netlist's nets, and are left as they are.

source [file join [file dirname [info script]] .. common port_buffers.tcl]
