name,figure,value
xeng_part,bench_burst_channels,3
xeng_part,bench_cells,6
xeng_part,bench_cycles_per_beat,8
xeng_part,bench_longest_block_cycles,2048
xeng_part,bench_steady_end_ns,630859
xeng_part,bench_steady_start_ns,20499.2
xeng_part,bench_worst_cycles_per_beat,8
xeng_part,cell_area_um2,747204
xeng_part,core_area_um2,2.74154e+06
xeng_part,die_area_um2,2.81656e+06
xeng_part,excepted_endpoints,310
xeng_part,exceptions,8
xeng_part,hold_slack_ns,0.080479
xeng_part,max_delays_ns,9.615
xeng_part,period_ns,9.615
xeng_part,power_mw,20.9271
xeng_part,setup_slack_ns,1.15712
xeng_part,synth_cells,24382
xeng_part,timed_endpoints,33373
xeng_part,wire_length_um,2.25863e+06
xeng_part8,bench_burst_channels,5
xeng_part8,bench_cells,8
xeng_part8,bench_cycles_per_beat,8
xeng_part8,bench_longest_block_cycles,2048
xeng_part8,bench_steady_end_ns,630859
xeng_part8,bench_steady_start_ns,20499.2
xeng_part8,bench_worst_cycles_per_beat,8
xeng_part8,cell_area_um2,787433
xeng_part8,core_area_um2,2.84762e+06
xeng_part8,die_area_um2,2.92362e+06
xeng_part8,excepted_endpoints,310
xeng_part8,exceptions,8
xeng_part8,hold_slack_ns,0.062454
xeng_part8,max_delays_ns,9.615
xeng_part8,period_ns,9.615
xeng_part8,power_mw,23.5203
xeng_part8,setup_slack_ns,1.18871
xeng_part8,synth_cells,26382
xeng_part8,timed_endpoints,34493
xeng_part8,wire_length_um,2.27453e+06
xeng_top,bench_burst_channels,3
xeng_top,bench_cells,6
xeng_top,bench_cycles_per_beat,8
xeng_top,bench_longest_block_cycles,2048
xeng_top,bench_steady_end_ns,630859
xeng_top,bench_steady_start_ns,20499.2
xeng_top,bench_worst_cycles_per_beat,8
xeng_top,cell_area_um2,449108
xeng_top,core_area_um2,1.35074e+07
xeng_top,die_area_um2,1.36775e+07
xeng_top,excepted_endpoints,1610
xeng_top,exceptions,8
xeng_top,hold_slack_ns,0.086748
xeng_top,max_delays_ns,9.615
xeng_top,period_ns,9.615
xeng_top,power_mw,127.132
xeng_top,setup_slack_ns,0.280857
xeng_top,synth_cells,14582
xeng_top,timed_endpoints,19204
xeng_top,wire_length_um,2.06146e+06
xeng_top8,bench_burst_channels,5
xeng_top8,bench_cells,8
xeng_top8,bench_cycles_per_beat,8
xeng_top8,bench_longest_block_cycles,2048
xeng_top8,bench_steady_end_ns,630859
xeng_top8,bench_steady_start_ns,20499.2
xeng_top8,bench_worst_cycles_per_beat,8
xeng_top8,cell_area_um2,450483
xeng_top8,core_area_um2,1.40134e+07
xeng_top8,die_area_um2,1.41855e+07
xeng_top8,excepted_endpoints,1610
xeng_top8,exceptions,8
xeng_top8,hold_slack_ns,0.05188
xeng_top8,max_delays_ns,9.615
xeng_top8,period_ns,9.615
xeng_top8,power_mw,138.204
xeng_top8,setup_slack_ns,0.346024
xeng_top8,synth_cells,14616
xeng_top8,timed_endpoints,19204
xeng_top8,wire_length_um,2.07384e+06
