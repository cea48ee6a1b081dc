# ----------------------------------------------------------------------
# flat_timing.tcl
# Timing across the top and its partitions, one mode and corner
# ----------------------------------------------------------------------

set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set top_dir $::env(FLAT_TOP)
set part_dir $::env(FLAT_PART)
set report  $::env(FLAT_REPORT)
set partitions {u_part0 u_part1 u_part2 u_part3}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# The partition is read as its own routed netlist, not as its timing
# view, so paths run through it register to register.
read_verilog $part_dir/layout/final.v
read_verilog $top_dir/layout/final.v
link_design xeng_top -hier

read_spef $top_dir/parasitics/$corner.spef
foreach part $partitions {
    read_spef -path $part $part_dir/parasitics/$corner.spef
}

# The constraints are read as sign-off reads them, with the built trees
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------

# One path comes back for each path group, so the least slack is taken
proc worst {kind args} {
    set slacks {}
    foreach path [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args] {
        lappend slacks [get_property $path slack]
    }
    if {![llength $slacks]} {
        return ""
    }
    return [format %.3f [tcl::mathfunc::min {*}$slacks]]
}

proc partition_pins {part direction} {
    get_pins -filter "direction == $direction" $part/*
}

set groups {}
lappend groups [list "all paths" {}]
foreach from $partitions {
    foreach to $partitions {
        if {$from eq $to} {
            continue
        }
        lappend groups [list "hop $from to $to" \
            [list -through [partition_pins $from output] -through [partition_pins $to input]]]
    }
}
foreach part $partitions {
    lappend groups [list "into $part" [list -through [partition_pins $part input]]]
    lappend groups [list "out of $part" [list -through [partition_pins $part output]]]
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set channel [open $report w]
puts $channel "mode $mode corner $corner"
set verdict pass
puts $channel [format "%-28s %10s %10s" "group" "setup" "hold"]
foreach group $groups {
    lassign $group name options
    set setup [worst max {*}$options]
    set hold [worst min {*}$options]
    if {$name eq "all paths" && ($setup eq "" || $hold eq "" || $setup < 0 || $hold < 0)} {
        set verdict fail
    }
    if {$setup eq "" && $hold eq ""} {
        continue
    }
    puts $channel [format "%-28s %10s %10s" $name $setup $hold]
}
puts $channel "flat timing $verdict"
close $channel

report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
foreach pair {{u_part0 u_part1} {u_part2 u_part3} {u_part1 u_part0} {u_part3 u_part2}} {
    lassign $pair from to
    set through [list -through [partition_pins $from output] -through [partition_pins $to input]]
    report_checks -path_delay max {*}$through -digits 3 >> $report
    report_checks -path_delay min {*}$through -digits 3 >> $report
}
foreach part $partitions {
    report_checks -path_delay max -through [partition_pins $part input] -digits 3 >> $report
    report_checks -path_delay min -through [partition_pins $part input] -digits 3 >> $report
}

# A missing or negative worst slack over all paths fails the run
if {$verdict ne "pass"} {
    puts "flat timing: FAIL in $mode at $corner"
    exit 1
}
