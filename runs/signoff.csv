name,figure,value
dmc_channel,bench_cycles_per_line,4
dmc_channel,bench_request_latency_cycles,5
dmc_channel,bench_response_latency_cycles,6
dmc_channel,bench_window_end_ns,3732.6
dmc_channel,bench_window_start_ns,1324.2
dmc_channel,cell_area_um2,4372.02
dmc_channel,core_area_um2,11446.6
dmc_channel,die_area_um2,11446.6
dmc_channel,excepted_endpoints,524
dmc_channel,exceptions,3
dmc_channel,hold_slack_ns,0.01009
dmc_channel,max_delays_ns,1.176
dmc_channel,period_ns,1.176
dmc_channel,power_mw,36.6354
dmc_channel,setup_slack_ns,0.108576
dmc_channel,synth_cells,22008
dmc_channel,timed_endpoints,25206
dmc_channel,wire_length_um,256146
dmc_port,bench_cycles_per_line,4
dmc_port,bench_request_latency_cycles,5
dmc_port,bench_response_latency_cycles,6
dmc_port,bench_window_end_ns,3732.6
dmc_port,bench_window_start_ns,1324.2
dmc_port,cell_area_um2,8169.09
dmc_port,core_area_um2,16621.7
dmc_port,die_area_um2,16621.7
dmc_port,excepted_endpoints,32
dmc_port,exceptions,3
dmc_port,hold_slack_ns,0.00939
dmc_port,max_delays_ns,1.176
dmc_port,period_ns,1.176
dmc_port,power_mw,4.14424
dmc_port,setup_slack_ns,0.099083
dmc_port,synth_cells,27727
dmc_port,timed_endpoints,55772
dmc_port,wire_length_um,432241
dmc_top,bench_cycles_per_line,4
dmc_top,bench_request_latency_cycles,5
dmc_top,bench_response_latency_cycles,6
dmc_top,bench_window_end_ns,3732.6
dmc_top,bench_window_start_ns,1324.2
dmc_top,cell_area_um2,2122.16
dmc_top,core_area_um2,79650.2
dmc_top,die_area_um2,79650.2
dmc_top,excepted_endpoints,38
dmc_top,exceptions,7
dmc_top,hold_slack_ns,0.010292
dmc_top,max_delays_ns,11.176
dmc_top,period_ns,1.176
dmc_top,power_mw,153.344
dmc_top,setup_slack_ns,0.005542
dmc_top,synth_cells,2735
dmc_top,timed_endpoints,13248
dmc_top,wire_length_um,471681
