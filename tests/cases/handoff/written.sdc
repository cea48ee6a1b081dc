# constraints as the layout program writes them (header line left out)
###############################################################################
# Created by write_sdc
###############################################################################
current_design xeng_top
create_clock -name core_clk -period 9.6150 [get_ports {clk}]
set_clock_uncertainty -setup 0.3000 core_clk
set_propagated_clock [get_clocks {core_clk}]
set_input_delay 3.8000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.track_shift[2]$_DFFE_PP1P_/CLK}] [get_ports {in_data[0]}]
set_input_delay 3.8000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ingress.track_shift[2]$_DFFE_PP1P_/CLK}] [get_ports {in_data[1]}]
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {rst_n}]\
           [get_ports {s_axi_aresetn}]] 9.6150
set_case_analysis 0 [get_ports {scan_en}]
set_timing_derate -early 0.9500
set_driving_cell -library sg13g2_stdcell_slow_1p08V_125C -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {in_data[0]}]
set_load -pin_load 0.0200 [get_ports {in_ready}]
