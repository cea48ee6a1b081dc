# ----------------------------------------------------------------------
# clock_paths.tcl
# Skew window between the two clocks from the views
# ----------------------------------------------------------------------

set mode   $::env(CLOCK_PATHS_MODE)
set corner $::env(CLOCK_PATHS_CORNER)

# One mode and corner per session, from the handed-off views alone
foreach lib $::env(CLOCK_PATHS_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CLOCK_PATHS_NETLIST)
link_design xeng_top

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# The corner's own SPEF, as handed off
read_spef $::env(CLOCK_PATHS_SPEF)

read_sdc $::env(CLOCK_PATHS_SDC)

# The paths between the clocks are timed with each clock's own
# uncertainty, not the larger one that the constraints give them. Their
# slack is then the skew that they tolerate at the clock pins.
foreach {from to} {core_clk axi_clk axi_clk core_clk} {
    unset_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup -hold
}

# A skew that the chip already spends, as the bad input of the check
if {[info exists ::env(CLOCK_PATHS_SKEW)] && $::env(CLOCK_PATHS_SKEW) != 0} {
    set_clock_latency -source $::env(CLOCK_PATHS_SKEW) [get_clocks axi_clk]
    puts "s_axi_aclk trails clk by $::env(CLOCK_PATHS_SKEW) ns outside the block"
}

# ----------------------------------------------------------------------
# Paths between the clocks
# ----------------------------------------------------------------------

puts "clock paths in $mode at $corner, parasitics [file tail $::env(CLOCK_PATHS_SPEF)]"

# Worst register-to-register path from one clock to the other. Paths
# from or to a port are left out, since they keep budgets of their own.
proc worst_path {from to delay} {
    set worst {}
    set endpoints 0
    foreach path [find_timing_paths -from [all_registers -clock $from] -to [get_clocks $to] -path_delay $delay \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        if {[[get_property $path endpoint] is_top_level_port]} {
            continue
        }
        incr endpoints
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        puts [format "%-8s to %-8s  %-5s  no path" $from $to [expr {$delay eq "max" ? "setup" : "hold"}]]
        return ""
    }
    set slack [get_property $worst slack]
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    puts [format "%-8s to %-8s  %-5s  %4d endpoints  worst %+.3f ns (%s)  %s from %s" $from $to \
              [expr {$delay eq "max" ? "setup" : "hold"}] $endpoints $slack [$worst check_role] $end $start]
    report_checks -from [get_property $worst startpoint] -to [get_property $worst endpoint] -path_delay $delay \
        -format full_clock_expanded -digits 3
    return $slack
}

set core_axi_setup [worst_path core_clk axi_clk max]
set core_axi_hold  [worst_path core_clk axi_clk min]
set axi_core_setup [worst_path axi_clk core_clk max]
set axi_core_hold  [worst_path axi_clk core_clk min]

# ----------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------

# An edge at s_axi_aclk that trails the edge at clk by s moves every
# axi_clk edge, the divided ones included, later by s. It takes s from
# the hold slack of core_clk to axi_clk and from the setup slack of
# axi_clk to core_clk, and gives it to the other two. A leading edge
# does the reverse.
if {"" in [list $core_axi_setup $core_axi_hold $axi_core_setup $axi_core_hold]} {
    puts "window $mode $corner FAIL: a direction has no path"
    exit 1
}
set trailing [expr {min($core_axi_hold, $axi_core_setup)}]
set leading  [expr {min($core_axi_setup, $axi_core_hold)}]
set least $::env(CLOCK_PATHS_LEAST)
set verdict [expr {$trailing >= $least && $leading >= $least ? "PASS" : "FAIL"}]
puts [format "window %s %s trailing %+.3f leading %+.3f ns (at least %.3f) %s" $mode $corner \
          $trailing $leading $least $verdict]
