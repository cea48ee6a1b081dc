# ----------------------------------------------------------------------
# compare.tcl
# Estimated and extracted parasitics of one level
# ----------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(RC_OUT)
set_thread_count $::env(RC_THREADS)

# set_layer_rc and the estimates' SPEF use the units of the first
# Liberty read. Without one they came out in other units, so the
# libraries are read first and their units are checked.
foreach lib $::env(RC_LIBS) {
    read_liberty $lib
}
if {abs([sta::unit_scale capacitance] / 1e-12 - 1) > 1e-6 || abs([sta::unit_scale resistance] / 1e3 - 1) > 1e-6} {
    utl::error FLW 960 "session units are not pF and kohm"
}

set step $::env(RC_STEP)
if {$step ni {extract estimate}} {
    utl::error FLW 962 "RC_STEP must be extract or estimate"
}

# ----------------------------------------------------------------------
# Extraction of the routed layout, as the sign-off makes it
# ----------------------------------------------------------------------

if {$step eq "extract"} {
    foreach lef $::env(RC_LEFS) {
        read_lef $lef
    }
    read_def $::env(RC_DEF)
    set tech [ord::get_db_tech]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # The extraction runs in a session of its own, in the program that
    # extracts for the flow, and the lengths in the layout program
    if {$::env(RC_PART) eq "spef"} {
        source [file join [file dirname [info script]] .. common kit_vias.tcl]
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $out/extracted.spef
        exit
    }

    # Signal and clock nets
    set channel [open $out/routed_kinds.csv w]
    puts $channel "net,kind"
    foreach net [$block getNets] {
        set kind [$net getSigType]
        if {$kind in {SIGNAL CLOCK}} {
            puts $channel "[$net getName],[string tolower $kind]"
        }
    }
    close $channel

    # Routed length by layer and via cuts by cut layer, from the wires
    set layers {}
    set cuts {}
    foreach layer [$tech getLayers] {
        switch [$layer getType] {
            ROUTING { lappend layers [$layer getName] }
            CUT     { lappend cuts [$layer getName] }
        }
    }
    set channel [open $out/routed_lengths.csv w]
    puts $channel [join [concat net $layers $cuts] ,]
    set via_cuts [dict create]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set length [dict create]
        set count [dict create]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set name [$via getName]
                    if {![dict exists $via_cuts $name]} {
                        set per_via [dict create]
                        foreach box [$via getBoxes] {
                            set layer [$box getTechLayer]
                            if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
                                dict incr per_via [$layer getName]
                            }
                        }
                        dict set via_cuts $name $per_via
                    }
                    dict for {cut number} [dict get $via_cuts $name] {
                        dict incr count $cut $number
                    }
                } else {
                    # A segment's rectangle carries half its width past
                    # each end, so the centre line is the long side less
                    # the short side. Patches come out near zero.
                    set dx [expr {[$shape xMax] - [$shape xMin]}]
                    set dy [expr {[$shape yMax] - [$shape yMin]}]
                    set name [[$shape getTechLayer] getName]
                    dict incr length $name [expr {abs($dx - $dy)}]
                }
            }
        }
        set row [list [$net getName]]
        foreach name $layers {
            set value 0
            if {[dict exists $length $name]} {
                set value [dict get $length $name]
            }
            lappend row [format %.3f [expr {$value / double($dbu)}]]
        }
        foreach name $cuts {
            set value 0
            if {[dict exists $count $name]} {
                set value [dict get $count $name]
            }
            lappend row $value
        }
        puts $channel [join $row ,]
    }
    close $channel
}

# ----------------------------------------------------------------------
# Estimates of the global route, one SPEF a candidate set
# ----------------------------------------------------------------------

if {$step eq "estimate"} {
    read_db $::env(RC_DB)
    set block [ord::get_db_block]

    # Global route length by layer and vias of every routed net
    set names {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getGuides]] > 0} {
            lappend names [$net getName]
        }
    }
    report_wire_length -net $names -global_route -verbose -file $out/global_route_lengths.txt > /dev/null

    # Input pin capacitance of every library cell, for the delay figure
    set channel [open $out/pin_loads.csv w]
    puts $channel "cell,pin,capacitance_pf"
    foreach pin [get_lib_pins */*/*] {
        if {[get_property $pin direction] eq "input"} {
            set cell [get_name [get_property $pin lib_cell]]
            puts $channel "$cell,[get_name $pin],[get_property $pin capacitance]"
        }
    }
    close $channel

    # Candidate sets. Each starts from the platform script, so the
    # values that a set leaves alone are the platform's.
    foreach set_name $::env(RC_SETS) {
        source $platform/setRC.tcl
        source $::env(RC_SET_DIR)/$set_name.tcl
        puts "estimate set $set_name"
        report_layer_rc
        estimate_parasitics -global_routing -spef_file $out/estimate_$set_name.spef
    }
}
