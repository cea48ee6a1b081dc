# ----------------------------------------------------------------------
# xeng_top.func.sdc
# Top level timing in functional mode, sky130 reference
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

set core_period 9.615
set axi_period  19.230

create_clock -name core_clk -period $core_period [get_ports clk]

# The AXI clock is the core clock divided by two outside the block, with
# aligned rising edges. Both are timed together as synchronous clocks, so
# there are no clock groups and no false paths between them.
create_clock -name axi_clk  -period $axi_period  [get_ports s_axi_aclk]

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
# Ingress and output (core_clk)
# ----------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

set ingress_inputs [get_ports {in_valid in_first in_data[*]}]
set_input_delay  {*}$core_outside -max 3.800 $ingress_inputs
set_input_delay  {*}$core_outside -min 0.000 $ingress_inputs
set_output_delay {*}$core_outside -max 3.800 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0.000 [get_ports in_ready]

set egress_outputs [get_ports {out_valid out_data[*]}]
set_input_delay  {*}$core_outside -max 4.800 [get_ports out_ready]
set_input_delay  {*}$core_outside -min 0.000 [get_ports out_ready]
set_output_delay {*}$core_outside -max 4.800 $egress_outputs
set_output_delay {*}$core_outside -min 0.000 $egress_outputs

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
# AXI4-Lite (axi_clk)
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
set_input_delay  {*}$axi_outside -max 9.600 $axi_inputs
set_input_delay  {*}$axi_outside -min 0.000 $axi_inputs
set_output_delay {*}$axi_outside -max 9.600 $axi_outputs
set_output_delay {*}$axi_outside -min 0.000 $axi_outputs

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# Both resets are asserted asynchronously and released through two-stage
# synchronizers of their own clocks, so they have no input delay. Their
# assertion is bounded to one core period and the hold check is cut.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}]
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]
