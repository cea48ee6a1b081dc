# ----------------------------------------------------------------------
# report_stage.tcl
# Timing report, DEF and netlist of a placed stage
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load_stage.tcl]

set name $::env(STAGE_NAME)
set build $::env(PART_BUILD)

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

set report $build/${name}_timing.rpt
set channel [open $report w]
puts $channel [format "%-34s %10s %10s" "worst slack (ns)" slow fast]
foreach {label kind} {setup -max hold -min} {
    puts $channel [format "%-34s %10.3f %10.3f" "worst $label" \
        [worst_slack $kind -corner slow] [worst_slack $kind -corner fast]]
    puts $channel [format "%-34s %10.3f %10.3f" "total negative $label" \
        [total_negative_slack $kind -corner slow] [total_negative_slack $kind -corner fast]]
}
close $channel

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout >> $report
report_design_area >> $report

# ----------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------

if {![info exists ::env(STAGE_WRITE)] || $::env(STAGE_WRITE)} {
    write_def $build/$name.def
    write_verilog $build/$name.v
}
