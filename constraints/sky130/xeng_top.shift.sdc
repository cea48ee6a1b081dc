# ----------------------------------------------------------------------
# xeng_top.shift.sdc
# Top level timing in scan shift, sky130 reference
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

set shift_period 40.000

create_clock -name core_clk -period $shift_period [get_ports clk]

# The tester drives both clock ports with the one shift clock, so they
# stay synchronous and are timed together.
create_clock -name axi_clk  -period $shift_period [get_ports s_axi_aclk]

set_clock_uncertainty -setup 0.300 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

# Paths between the two clocks take 0.5 ns more than the base values, in
# both directions: 0.300 + 0.500 = 0.800 ns for setup and 0.050 + 0.500 =
# 0.550 ns for hold. The edge at s_axi_aclk may then trail or lead the
# edge at clk by 0.5 ns at the block's pins.
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks axi_clk]  -setup 0.800
set_clock_uncertainty -from [get_clocks axi_clk]  -to [get_clocks core_clk] -setup 0.800
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks axi_clk]  -hold  0.550
set_clock_uncertainty -from [get_clocks axi_clk]  -to [get_clocks core_clk] -hold  0.550

# ----------------------------------------------------------------------
# Variation and port environment
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The sky130 SRAMs have a typical view only, so their cell delays take
# 10 % each way in place of the 5 % of the slow and fast cell views.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_*]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------

# The tester holds scan_en and test_mode at 1 while shifting. The scan
# muxes then select the chains, the clock gates are open and test_mode
# takes the resets past their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Ports on the core clock
# ----------------------------------------------------------------------

set tester_budget [expr {0.25 * $shift_period}]

set core_outside [at_mean_arrival core_clk]

set core_inputs [get_ports {
    in_valid in_first in_data[*]
    out_ready
    scan_en test_mode scan_in[*]
}]
set core_outputs [get_ports {
    in_ready
    out_valid out_data[*]
    scan_out[*]
}]
set_input_delay  {*}$core_outside -max $tester_budget $core_inputs
set_input_delay  {*}$core_outside -min 0.000          $core_inputs
set_output_delay {*}$core_outside -max $tester_budget $core_outputs
set_output_delay {*}$core_outside -min 0.000          $core_outputs

# ----------------------------------------------------------------------
# Ports on the AXI clock
# ----------------------------------------------------------------------

set axi_outside [at_mean_arrival axi_clk]

set axi_inputs [get_ports {
    s_axi_awvalid s_axi_awaddr[*]
    s_axi_wvalid  s_axi_wdata[*]  s_axi_wstrb[*]
    s_axi_bready
    s_axi_arvalid s_axi_araddr[*]
    s_axi_rready
}]
set axi_outputs [get_ports {
    s_axi_awready
    s_axi_wready
    s_axi_bvalid  s_axi_bresp[*]
    s_axi_arready
    s_axi_rvalid  s_axi_rdata[*]  s_axi_rresp[*]
}]
set_input_delay  {*}$axi_outside -max $tester_budget $axi_inputs
set_input_delay  {*}$axi_outside -min 0.000          $axi_inputs
set_output_delay {*}$axi_outside -max $tester_budget $axi_outputs
set_output_delay {*}$axi_outside -min 0.000          $axi_outputs

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# With test_mode at 1 both resets reach the registers straight from their
# ports. They stay asynchronous, with the same bound on assertion as in
# function and the hold check cut.
set reset_bound 9.615
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}]
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]
