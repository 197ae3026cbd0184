name,figure,value
dmc_channel,bench_cycles_per_line,4
dmc_channel,bench_request_latency_cycles,5
dmc_channel,bench_response_latency_cycles,6
dmc_channel,bench_window_end_ns,3222
dmc_channel,bench_window_start_ns,1174
dmc_channel,cell_area_um2,3231.9
dmc_channel,core_area_um2,8569.77
dmc_channel,die_area_um2,8569.77
dmc_channel,excepted_endpoints,528
dmc_channel,exceptions,3
dmc_channel,hold_slack_ns,0.01073
dmc_channel,max_delays_ns,1
dmc_channel,period_ns,1
dmc_channel,power_mw,39.9081
dmc_channel,setup_slack_ns,0.105813
dmc_channel,synth_cells,16362
dmc_channel,timed_endpoints,20256
dmc_channel,wire_length_um,192789
dmc_channel_eco,bench_cycles_per_line,4
dmc_channel_eco,bench_request_latency_cycles,5
dmc_channel_eco,bench_response_latency_cycles,6
dmc_channel_eco,bench_window_end_ns,3717.3
dmc_channel_eco,bench_window_start_ns,1308.9
dmc_channel_eco,cell_area_um2,3180.64
dmc_channel_eco,core_area_um2,8493.26
dmc_channel_eco,die_area_um2,8493.26
dmc_channel_eco,excepted_endpoints,524
dmc_channel_eco,exceptions,3
dmc_channel_eco,hold_slack_ns,0.010557
dmc_channel_eco,max_delays_ns,1.176
dmc_channel_eco,period_ns,1.176
dmc_channel_eco,power_mw,35.3466
dmc_channel_eco,setup_slack_ns,0.041072
dmc_channel_eco,synth_cells,16066
dmc_channel_eco,timed_endpoints,19690
dmc_channel_eco,wire_length_um,198207
dmc_port,bench_cycles_per_line,4
dmc_port,bench_request_latency_cycles,5
dmc_port,bench_response_latency_cycles,6
dmc_port,bench_window_end_ns,3222
dmc_port,bench_window_start_ns,1174
dmc_port,cell_area_um2,7757.68
dmc_port,core_area_um2,15456.2
dmc_port,die_area_um2,15456.2
dmc_port,excepted_endpoints,36
dmc_port,exceptions,3
dmc_port,hold_slack_ns,0.010004
dmc_port,max_delays_ns,1
dmc_port,period_ns,1
dmc_port,power_mw,6.17408
dmc_port,setup_slack_ns,0.02236
dmc_port,synth_cells,27514
dmc_port,timed_endpoints,55852
dmc_port,wire_length_um,486519
dmc_port_eco,bench_cycles_per_line,4
dmc_port_eco,bench_request_latency_cycles,5
dmc_port_eco,bench_response_latency_cycles,6
dmc_port_eco,bench_window_end_ns,3717.3
dmc_port_eco,bench_window_start_ns,1308.9
dmc_port_eco,cell_area_um2,7736.21
dmc_port_eco,core_area_um2,15379.7
dmc_port_eco,die_area_um2,15379.7
dmc_port_eco,excepted_endpoints,32
dmc_port_eco,exceptions,3
dmc_port_eco,hold_slack_ns,0.01162
dmc_port_eco,max_delays_ns,1.176
dmc_port_eco,period_ns,1.176
dmc_port_eco,power_mw,4.10744
dmc_port_eco,setup_slack_ns,0.041543
dmc_port_eco,synth_cells,27360
dmc_port_eco,timed_endpoints,55784
dmc_port_eco,wire_length_um,460240
dmc_top,bench_cycles_per_line,4
dmc_top,bench_request_latency_cycles,5
dmc_top,bench_response_latency_cycles,6
dmc_top,bench_window_end_ns,3222
dmc_top,bench_window_start_ns,1174
dmc_top,cell_area_um2,1119.31
dmc_top,core_area_um2,65358.1
dmc_top,die_area_um2,65358.1
dmc_top,excepted_endpoints,54
dmc_top,exceptions,7
dmc_top,hold_slack_ns,0.009908
dmc_top,max_delays_ns,11
dmc_top,period_ns,1
dmc_top,power_mw,168.549
dmc_top,setup_slack_ns,0.009618
dmc_top,synth_cells,2774
dmc_top,timed_endpoints,13312
dmc_top,wire_length_um,398478
dmc_top_eco,bench_cycles_per_line,4
dmc_top_eco,bench_request_latency_cycles,5
dmc_top_eco,bench_response_latency_cycles,6
dmc_top_eco,bench_window_end_ns,3717.3
dmc_top_eco,bench_window_start_ns,1308.9
dmc_top_eco,cell_area_um2,1112.77
dmc_top_eco,core_area_um2,64896.2
dmc_top_eco,die_area_um2,64896.2
dmc_top_eco,excepted_endpoints,54
dmc_top_eco,exceptions,7
dmc_top_eco,hold_slack_ns,0.007023
dmc_top_eco,max_delays_ns,11.176
dmc_top_eco,period_ns,1.176
dmc_top_eco,power_mw,147.748
dmc_top_eco,setup_slack_ns,0.045395
dmc_top_eco,synth_cells,2773
dmc_top_eco,timed_endpoints,13316
dmc_top_eco,wire_length_um,399436
