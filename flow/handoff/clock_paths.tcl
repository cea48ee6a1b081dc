# ----------------------------------------------------------------------
# clock_paths.tcl
# Slack between the two clocks from the views
# ----------------------------------------------------------------------

# One corner per session, from the handed-off views alone
foreach lib $::env(CLOCK_PATHS_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CLOCK_PATHS_NETLIST)
link_design xeng_top
read_spef $::env(CLOCK_PATHS_SPEF)
read_sdc $::env(CLOCK_PATHS_SDC)

# Register to register only: the scan and port paths are budgets of their own
foreach {from to} {core_clk axi_clk axi_clk core_clk} {
    foreach kind {max min} {
        set paths [find_timing_paths -from [all_registers -clock $from] -to [get_clocks $to] \
                       -path_delay $kind -group_path_count 100000 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
            puts "$from to $to $kind: no path"
            continue
        }
        set worst [lindex $paths 0]
        foreach path $paths {
            if {[get_property $path slack] < [get_property $worst slack]} {
                set worst $path
            }
        }
        puts [format "%-8s to %-8s %s  %3d endpoints  worst %+.3f  %s from %s" $from $to $kind \
                  [llength $paths] [get_property $worst slack] \
                  [get_full_name [get_property $worst endpoint]] [get_full_name [get_property $worst startpoint]]]
    }
}
