# ----------------------------------------------------------------------
# macros.tcl
# Sample buffers along the north edge, banks along the south
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Two macros of one master, west one first by instance name
proc find_pair {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    if {[llength $found] != 2} {
        utl::error FLW 900 "expected two instances of $master_name, found [llength $found]"
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-9) * $grid}
}

# Each row is centred, with the halo width between its two macros.
# Macros sit flush with the core edge so no sliver rows are left there.
proc place_row {insts y orientation core_x0 core_x1 gap} {
    set width [expr {[[[lindex $insts 0] getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set row_width [expr {2 * $width + $gap}]
    set x [snap_down [expr {($core_x0 + $core_x1 - $row_width) / 2}] 0.48]
    foreach inst $insts {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        $inst setPlacementStatus FIRM
        set x [expr {$x + $width + $gap}]
    }
}

# ----------------------------------------------------------------------
# Sample buffers, pins down to the logic
# ----------------------------------------------------------------------

set buffers [find_pair RM_IHPSG13_1P_256x64_c2_bm_bist]
set buffer_height [expr {[[[lindex $buffers 0] getMaster] getHeight] / double($dbu)}]
place_row $buffers [snap_down [expr {$core_y1 - $buffer_height}] 0.01] R0 $core_x0 $core_x1 $halo_x

# ----------------------------------------------------------------------
# Accumulate banks, mirrored so their pins face up
# ----------------------------------------------------------------------

set banks [find_pair RM_IHPSG13_2P_1024x32_c2_bm_bist]
place_row $banks $core_y0 MX $core_x0 $core_x1 $halo_x
