# ----------------------------------------------------------------------
# report_stage.tcl
# Timing report, DEF and netlist of a top stage
# ----------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(TOP_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(TOP_FAST_LIBS) {
    read_liberty -corner fast $lib
}

read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
source [file join [file dirname [info script]] .. common wire_rc.tcl]

# Parasitics of the stage
set parasitics placement
if {[info exists ::env(STAGE_PARASITICS)]} {
    set parasitics $::env(STAGE_PARASITICS)
}
switch $parasitics {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        set_propagated_clock [all_clocks]
        estimate_parasitics -global_routing
    }
    extracted {
        set_propagated_clock [all_clocks]
        read_spef -corner slow $::env(STAGE_SPEFS)/slow_1p08V_125C.spef
        read_spef -corner fast $::env(STAGE_SPEFS)/fast_1p32V_m40C.spef
    }
}

set build $::env(TOP_BUILD)
set name $::env(STAGE_NAME)

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

set report $build/${name}_timing.rpt
with_output_to_variable setup {report_worst_slack -max -digits 3}
with_output_to_variable hold {report_worst_slack -min -digits 3}
with_output_to_variable total {report_tns -digits 3}
set channel [open $report w]
puts -nonewline $channel $setup
puts -nonewline $channel $hold
puts -nonewline $channel $total
puts $channel "setup violators [sta::endpoint_violation_count max]"
puts $channel "hold violators [sta::endpoint_violation_count min]"
close $channel

foreach group {core_clk axi_clk asynchronous} {
    report_checks -path_group $group -corner slow -group_path_count 10 -format end >> $report
}
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout >> $report
report_design_area >> $report

# ----------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------

if {![info exists ::env(STAGE_WRITE)] || $::env(STAGE_WRITE)} {
    write_def $build/$name.def
    write_verilog $build/$name.v
}
