# ----------------------------------------------------------------------
# xeng_part.func.sdc
# Partition timing in functional mode
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

set core_period 9.615

create_clock -name core_clk -period $core_period [get_ports clk]

set_clock_uncertainty -setup 0.300 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

# ----------------------------------------------------------------------
# Variation and port environment
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------

# test_mode only selects the reset synchronizers' bypass, whose paths are
# timed in shift at 40 ns, so it is held at 0 here for the flow too.
set_case_analysis 0 [get_ports test_mode]

# Sign-off holds scan_en at 0 in this mode. The flow reads the same file
# with it free, so that shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Sample and export chains (core_clk)
# ----------------------------------------------------------------------

# Every chain port is registered on both sides of a hop. Each side keeps
# 3.815 ns of the period, and the channel between partitions 1.685 ns.
set chain_budget 5.500

set core_outside [at_mean_arrival core_clk]

set chain_inputs [get_ports {
    smp_in_valid smp_in_dest smp_in_kind smp_in_data[*]
    smp_out_free smp_out_idle
    exp_in_valid exp_in_data[*]
    exp_out_ready
}]
set chain_outputs [get_ports {
    smp_in_free[*] smp_in_idle[*]
    smp_out_valid smp_out_kind smp_out_data[*]
    exp_in_ready
    exp_out_valid exp_out_data[*]
}]
set_input_delay  {*}$core_outside -max $chain_budget $chain_inputs
set_input_delay  {*}$core_outside -min 0.000         $chain_inputs
set_output_delay {*}$core_outside -max $chain_budget $chain_outputs
set_output_delay {*}$core_outside -min 0.000         $chain_outputs

# ----------------------------------------------------------------------
# Scan and test ports (core_clk)
# ----------------------------------------------------------------------

set test_budget [expr {0.25 * $core_period}]

set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay  {*}$core_outside -max $test_budget $test_inputs
set_input_delay  {*}$core_outside -min 0.000        $test_inputs
set_output_delay {*}$core_outside -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.000        [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------

# The reset from the top is synchronized again inside, so it is taken as
# asynchronous here. Its assertion is bounded to one core period and the
# hold check is cut.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
