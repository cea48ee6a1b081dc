# ----------------------------------------------------------------------
# final_modes.tcl
# Final slack of one mode and corner
# ----------------------------------------------------------------------

# One corner a session, with the corner's own parasitics, and the mode's
# constraints read as sign-off reads them on the built trees
set mode   $::env(MODES_MODE)
set corner $::env(MODES_CORNER)
foreach lib $::env(MODES_LIBS) {
    read_liberty $lib
}
read_db $::env(MODES_DB)

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(MODES_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MODES_SPEF)

# ----------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------

proc worst_path {kind} {
    set worst ""
    foreach path [find_timing_paths -path_delay $kind -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

set lines {}
foreach {check kind} {setup max hold min} {
    set path [worst_path $kind]
    if {$path eq ""} {
        lappend lines [format "worst %-5s %-5s %-16s none" $check $mode $corner]
        continue
    }
    lappend lines [format "worst %-5s %-5s %-16s %+.4f  %s -> %s" $check $mode $corner [get_property $path slack] \
                       [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

puts "final modes begin"
puts [join $lines "\n"]
puts "final modes end"

foreach kind {max min} {
    report_checks -path_delay $kind -group_path_count 1 -digits 3
}
