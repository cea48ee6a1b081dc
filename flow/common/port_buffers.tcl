# ----------------------------------------------------------------------
# port_buffers.tcl
# A kept buffer between every signal port and the logic
# ----------------------------------------------------------------------

# Timing repair takes out port buffers where that gains slack, and the
# scan ports get none from the flow, so each port is checked here and its
# buffer is kept from repair. At the top, output buffers beside the merger
# join its region, because a cell outside the group is legalized outside
# it, away from the pins.
set ::port_buffer_cell sg13g2_buf_4
set clock_ports {clk s_axi_aclk}

proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc add_port_buffer {block bterm} {
    set master [[ord::get_db] findMaster $::port_buffer_cell]
    set name [regsub -all {[\[\]]} "port_buffer_[$bterm getName]" _]
    set name [string trimright $name _]
    set inst [odb::dbInst_create $block $master $name]

    # Under the pin, inside the core, until detailed placement
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED

    # The port keeps its net, whose name it shares, and the logic moves
    # to a new one
    set outer [$bterm getNet]
    set inner [odb::dbNet_create $block ${name}_net]
    foreach iterm [$outer getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$inst findITerm A] connect $outer
        [$inst findITerm X] connect $inner
    } else {
        [$inst findITerm A] connect $inner
        [$inst findITerm X] connect $outer
    }
    return $inst
}

set block [ord::get_db_block]
set merger [$block findGroup merger]
set added 0
set kept 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
        continue
    }
    set iterms [$net getITerms]
    if {![llength $iterms]} {
        continue
    }

    if {[$bterm getIoType] eq "INPUT"} {
        set buffered 1
        foreach iterm $iterms {
            if {![is_buffer [$iterm getInst]]} {
                set buffered 0
            }
        }
    } else {
        set buffered [expr {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]]}]
    }

    if {$buffered} {
        set buffers [lmap iterm $iterms {$iterm getInst}]
    } else {
        set buffers [list [add_port_buffer $block $bterm]]
        incr added
    }
    foreach inst $buffers {
        $inst setDoNotTouch 1
        if {$merger ne "NULL" && [string match out_* [$bterm getName]] && [$inst getGroup] eq "NULL"} {
            $merger addInst $inst
        }
        incr kept
    }
}
global_connect
utl::info FLW 913 "added $added port buffers, $kept kept from repair"
