# ----------------------------------------------------------------------
# constraints.tcl
# Constraints of one mode on the final clock trees
# ----------------------------------------------------------------------

define_corners slow typ fast
foreach corner {slow typ fast} {
    foreach lib $::env(HANDOFF_[string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(HANDOFF_DB)

# The constraints are read as sign-off reads them, with the test controls
# of the mode held and the port budgets counted from the built trees
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Each corner reads the SPEF that is handed off for it
foreach corner {slow typ fast} {
    read_spef -corner $corner $::env(HANDOFF_[string toupper $corner]_SPEF)
}

# ----------------------------------------------------------------------
# Constraints as plain commands
# ----------------------------------------------------------------------

set raw $::env(HANDOFF_RAW_SDC)
write_sdc -digits 4 $raw

# ----------------------------------------------------------------------
# Flow figures and clock arrivals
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

set figures [open $::env(HANDOFF_FIGURES) w]
puts $figures "mode $::env(HANDOFF_MODE)"
foreach corner {slow typ fast} {
    foreach {check kind} {setup max hold min} {
        puts $figures "$check $corner [worst $kind $corner]"
        puts $figures "output $check $corner [worst $kind $corner -to [all_outputs]]"
    }
}

# Paths through the partitions, which their timing views alone decide
if {[info exists ::env(HANDOFF_BLOCKS)]} {
    set inputs [get_pins -filter "direction == input" $::env(HANDOFF_BLOCKS)/*]
    set outputs [get_pins -filter "direction == output" $::env(HANDOFF_BLOCKS)/*]
    foreach corner {slow typ fast} {
        foreach {check kind} {setup max hold min} {
            set slacks [lsearch -all -inline -not -exact \
                [list [worst $kind $corner -through $inputs] [worst $kind $corner -through $outputs]] none]
            set slack [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
            puts $figures "block $check $corner $slack"
        }
    }
}

# Rising edge at each register that a port budget is counted from
set channel [open $raw]
set text [read $channel]
close $channel
set references {}
foreach {match name} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set references $name 1
}
foreach name [dict keys $references] {
    foreach corner {slow typ fast} {
        with_output_to_variable arrivals {report_arrival -scene $corner -digits 4 [get_pins $name]}
        foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $arrivals] {
            puts $figures "arrival $corner $clock $early $late $name"
        }
    }
}

# Earliest and latest rising edge at any clock pin of each clock
foreach clock [all_clocks] {
    foreach corner {slow typ fast} {
        with_output_to_variable latency {report_clock_latency -clock $clock -scenes $corner -digits 4}
        if {[regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $latency match early late]} {
            puts $figures "latency $corner [get_name $clock] $early $late"
        }
    }
}

# The timers differ in how an output delay counts from its reference
# register, so the paths that end elsewhere are also timed alone
set_false_path -to [all_outputs]
foreach corner {slow typ fast} {
    foreach {check kind} {setup max hold min} {
        puts $figures "inner $check $corner [worst $kind $corner]"
    }
}
close $figures
