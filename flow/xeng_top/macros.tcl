# ----------------------------------------------------------------------
# macros.tcl
# Partitions and tracker SRAMs placed by query
# ----------------------------------------------------------------------

source $::env(TOP_FLOORPLAN_TCL)
set block [ord::get_db_block]

proc place_fixed {inst location orientation} {
    place_macro -macro_name [$inst getName] -location $location -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "xeng_part"} {
        lappend partitions $inst
    }
}
if {[llength $partitions] != 4} {
    utl::error FLW 911 "Found [llength $partitions] partitions, expected 4."
}

# The north row is mirrored so that its pins face the channel
foreach inst $partitions {
    set name [$inst getName]
    if {![dict exists $floorplan_partitions $name]} {
        utl::error FLW 912 "Partition $name has no place in the floorplan."
    }
    lassign [dict get $floorplan_partitions $name] x y orientation
    place_fixed $inst [list $x $y] $orientation
}

# ----------------------------------------------------------------------
# Tracker SRAMs
# ----------------------------------------------------------------------

# Each path half pairs its power and autocorrelation macros around one
# logic band, the lower macro mirrored so that both pin edges face the band.
set sram_slots {*power_low* *auto_low* *power_high* *auto_high*}
set srams {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_2P_512x32* [[$inst getMaster] getName]]} {
        lappend srams $inst
    }
}
if {[llength $srams] != 4} {
    utl::error FLW 913 "Found [llength $srams] tracker SRAMs, expected 4."
}

foreach pattern $sram_slots place $floorplan_srams {
    set matches {}
    foreach inst $srams {
        if {[string match $pattern [$inst getName]]} {
            lappend matches $inst
        }
    }
    if {[llength $matches] != 1} {
        utl::error FLW 914 "[llength $matches] tracker SRAMs match $pattern, expected 1."
    }
    lassign $place x y orientation
    place_fixed [lindex $matches 0] [list $x $y] $orientation
}
