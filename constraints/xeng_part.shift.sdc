# ----------------------------------------------------------------------
# xeng_part.shift.sdc
# Partition timing in scan shift
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

set shift_period 40.000

create_clock -name core_clk -period $shift_period [get_ports clk]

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

# The tester holds scan_en and test_mode at 1 while shifting. The scan
# muxes then select the chains, the clock gates are open and test_mode
# takes the reset past its synchronizer.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Ports (core_clk)
# ----------------------------------------------------------------------

set tester_budget [expr {0.25 * $shift_period}]

set core_outside [at_mean_arrival core_clk]

set core_inputs [get_ports {
    smp_in_valid smp_in_dest smp_in_kind smp_in_data[*]
    smp_out_free smp_out_idle
    exp_in_valid exp_in_data[*]
    exp_out_ready
    scan_en test_mode scan_in[*]
}]
set core_outputs [get_ports {
    smp_in_free[*] smp_in_idle[*]
    smp_out_valid smp_out_kind smp_out_data[*]
    exp_in_ready
    exp_out_valid exp_out_data[*]
    scan_out[*]
}]
set_input_delay  {*}$core_outside -max $tester_budget $core_inputs
set_input_delay  {*}$core_outside -min 0.000          $core_inputs
set_output_delay {*}$core_outside -max $tester_budget $core_outputs
set_output_delay {*}$core_outside -min 0.000          $core_outputs

# ----------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------

# With test_mode at 1 the reset reaches the registers straight from its
# port. It stays asynchronous, with the same bound on assertion as in
# function and the hold check cut.
set reset_bound 9.615
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
