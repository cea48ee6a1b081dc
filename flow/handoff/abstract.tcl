# ----------------------------------------------------------------------
# abstract.tcl
# Timing view of one corner and the LEF abstract
# ----------------------------------------------------------------------

# Only the corner's own libraries are loaded, so every arc of the view is
# timed with that corner's cells alone.
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# The constraints lack set_driving_cell, which the timing model would
# otherwise count into every arc from a clock port
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

# The chip adds its own source latency. The library's name carries the
# mode where it is not the functional one, and the cell's never does.
set_clock_latency -source 0 [all_clocks]
set level $::env(HANDOFF_LEVEL)
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $level $::env(HANDOFF_LIB)

if {![info exists ::env(HANDOFF_LEF)]} {
    exit
}
set lef $::env(HANDOFF_LEF)
write_abstract_lef -bloat_occupied_layers $lef

# ----------------------------------------------------------------------
# Keep-out in the abstract
# ----------------------------------------------------------------------

# The abstract blocks each layer in use over the whole die. Where the
# layout itself holds a routing obstruction, as on the process monitor's
# keep-out, that area is cut out of the layer's blockage again, so that
# the chip can place and wire the monitor there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepouts {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend keepouts [[$box getTechLayer] getName] \
        [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set channel [open $lef]
set lines [split [read $channel] "\n"]
close $channel

set result {}
set layer ""
foreach line $lines {
    if {[regexp {^\s+LAYER (\S+) ;} $line match name]} {
        set layer $name
    } elseif {[dict exists $keepouts $layer] && [regexp {^\s+RECT\s+0 0 (\S+) (\S+) ;} $line match x1 y1]
              && $x1 == $width && $y1 == $height} {
        if {[llength [dict get $keepouts $layer]] != 1} {
            utl::error FLW 910 "more than one obstruction on $layer"
        }
        lassign [lindex [dict get $keepouts $layer] 0] left bottom right top
        foreach rect [list [list 0 0 $width $bottom] [list 0 $top $width $height] \
                          [list 0 $bottom $left $top] [list $right $bottom $width $top]] {
            lassign $rect a b c d
            if {$c > $a && $d > $b} {
                lappend result [format "     RECT  %g %g %g %g ;" $a $b $c $d]
            }
        }
        continue
    }
    lappend result $line
}
set channel [open $lef w]
puts -nonewline $channel [join $result "\n"]
close $channel
