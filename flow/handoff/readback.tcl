# ----------------------------------------------------------------------
# readback.tcl
# Timing of one mode from the handed-off views alone
# ----------------------------------------------------------------------

# Plain timer commands only, so that the session knows nothing of the
# flow. Each corner reads its own libraries and parasitics.
set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(READBACK_[string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}
foreach netlist $::env(READBACK_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(READBACK_TOP)

foreach corner $corners {
    read_spef -corner $corner $::env(READBACK_[string toupper $corner]_SPEF)
}
read_sdc $::env(READBACK_SDC)

# ----------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------

# A driver may lack parasitics only where its net has no load, as at an
# output that nothing uses
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set loaded 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    # An open output, such as that of a spare cell, has the net NULL
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq "" || $net eq "NULL"} {
        continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] || [llength $outputs]} {
        puts "unannotated driver $name"
        incr loaded
    }
}
puts "readback unannotated $loaded"

# ----------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------

# Worst slack of the paths that the options select, at one corner
proc worst {kind corner args} {
    set slacks {}
    foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 {*}$args] {
        lappend slacks [get_property $path slack]
    }
    if {![llength $slacks]} {
        return "none"
    }
    format %.4f [tcl::mathfunc::min {*}$slacks]
}

foreach corner $corners {
    foreach {check kind} {setup max hold min} {
        puts "readback $check $corner [worst $kind $corner]"
        puts "readback output $check $corner [worst $kind $corner -to [all_outputs]]"
    }
}

# Paths through the partitions, which their timing views alone decide
if {[info exists ::env(READBACK_BLOCKS)]} {
    set inputs [get_pins -filter "direction == input" $::env(READBACK_BLOCKS)/*]
    set outputs [get_pins -filter "direction == output" $::env(READBACK_BLOCKS)/*]
    foreach corner $corners {
        foreach {check kind} {setup max hold min} {
            set slacks [lsearch -all -inline -not -exact \
                [list [worst $kind $corner -through $inputs] [worst $kind $corner -through $outputs]] none]
            set slack [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
            puts "readback block $check $corner $slack"
        }
    }
}
foreach corner $corners {
    foreach kind {max min} {
        report_checks -path_delay $kind -corner $corner -sort_by_slack -group_path_count 1 \
            -endpoint_path_count 1 -digits 3
    }
}

# Paths that end elsewhere than at an output, alone
set_false_path -to [all_outputs]
foreach corner $corners {
    foreach {check kind} {setup max hold min} {
        puts "readback inner $check $corner [worst $kind $corner]"
    }
}
