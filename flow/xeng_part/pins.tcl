# ----------------------------------------------------------------------
# pins.tcl
# Signal pins on the north edge, in two groups
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]

# Three Metal2 tracks between pins
set pitch 1.44

# Ports of each pattern in bit order
proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_name $port}]]
    }
    return $names
}

proc place_group {names x y pitch} {
    foreach name $names {
        place_pin -pin_name $name -layer Metal2 -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

# ----------------------------------------------------------------------
# West end: control, chain inputs, flags returned upstream
# ----------------------------------------------------------------------

set west [ports_of {clk rst_n test_mode scan_en scan_in* smp_in_* exp_in_*}]
place_group $west [expr {$core_x0 + $pitch}] $die_top $pitch

# ----------------------------------------------------------------------
# East end: chain outputs, flags from downstream, scan outputs last
# ----------------------------------------------------------------------

set east [ports_of {smp_out_* exp_out_* scan_out*}]
place_group $east [expr {$core_x1 - $pitch * [llength $east]}] $die_top $pitch

set placed [expr {[llength $west] + [llength $east]}]
set ports [llength [get_ports *]]
if {$placed != $ports} {
    utl::error FLW 901 "placed $placed of $ports ports"
}
