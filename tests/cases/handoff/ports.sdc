# ----------------------------------------------------------------------
# xeng_top.shift.sdc
# xeng_top constraints in shift mode
# ----------------------------------------------------------------------

#   clock      corner   reference register   tree
#   core_clk   slow      2.423  2.678         0.670  2.843
#   core_clk   fast      1.077  1.190         0.343  1.277
#
#   reference of core_clk: u_ingress.track_shift[2]$_DFFE_PP1P_/CLK

create_clock -name core_clk -period 40.0000 [get_ports {clk}]
set_clock_uncertainty -setup 0.3000 core_clk
set_propagated_clock [get_clocks {core_clk}]
set_clock_latency -source 0.0000 [all_clocks]
set_case_analysis 1 [get_ports {scan_en}]
set_case_analysis 1 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_input_delay 10.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.track_shift[2]$_DFFE_PP1P_/CLK}] [get_ports { \
    in_data[0] in_data[1] \
}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.track_shift[2]$_DFFE_PP1P_/CLK}] [get_ports { \
    in_data[0] in_data[1] \
}]
set_output_delay 10.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.track_shift[2]$_DFFE_PP1P_/CLK}] [get_ports {in_ready}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ingress.track_shift[2]$_DFFE_PP1P_/CLK}] [get_ports {in_ready}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} [get_ports {in_data[0] in_data[1]}]
set_load -pin_load 0.0200 [get_ports {in_ready}]
set_max_delay -ignore_clock_latency -from [list [get_ports {rst_n}] [get_ports {s_axi_aresetn}]] 9.6150
set_false_path -hold -from [list [get_ports {rst_n}] [get_ports {s_axi_aresetn}]]
