name,figure,value
dmc_channel,bench_cycles_per_line,4
dmc_channel,bench_request_latency_cycles,5
dmc_channel,bench_response_latency_cycles,6
dmc_channel,bench_window_end_ns,3717.3
dmc_channel,bench_window_start_ns,1308.9
dmc_channel,cell_area_um2,3178.63
dmc_channel,core_area_um2,8493.26
dmc_channel,die_area_um2,8493.26
dmc_channel,excepted_endpoints,524
dmc_channel,exceptions,3
dmc_channel,hold_slack_ns,0.010557
dmc_channel,max_delays_ns,1.176
dmc_channel,period_ns,1.176
dmc_channel,power_mw,35.3427
dmc_channel,setup_slack_ns,0.103182
dmc_channel,synth_cells,16008
dmc_channel,timed_endpoints,19686
dmc_channel,wire_length_um,197612
dmc_port,bench_cycles_per_line,4
dmc_port,bench_request_latency_cycles,5
dmc_port,bench_response_latency_cycles,6
dmc_port,bench_window_end_ns,3717.3
dmc_port,bench_window_start_ns,1308.9
dmc_port,cell_area_um2,7735.27
dmc_port,core_area_um2,15379.7
dmc_port,die_area_um2,15379.7
dmc_port,excepted_endpoints,32
dmc_port,exceptions,3
dmc_port,hold_slack_ns,0.01162
dmc_port,max_delays_ns,1.176
dmc_port,period_ns,1.176
dmc_port,power_mw,4.10601
dmc_port,setup_slack_ns,0.040672
dmc_port,synth_cells,27353
dmc_port,timed_endpoints,55780
dmc_port,wire_length_um,460118
dmc_top,bench_cycles_per_line,4
dmc_top,bench_request_latency_cycles,5
dmc_top,bench_response_latency_cycles,6
dmc_top,bench_window_end_ns,3717.3
dmc_top,bench_window_start_ns,1308.9
dmc_top,cell_area_um2,1112.28
dmc_top,core_area_um2,64896.2
dmc_top,die_area_um2,64896.2
dmc_top,excepted_endpoints,54
dmc_top,exceptions,7
dmc_top,hold_slack_ns,0.00798
dmc_top,max_delays_ns,11.176
dmc_top,period_ns,1.176
dmc_top,power_mw,147.73
dmc_top,setup_slack_ns,0.045382
dmc_top,synth_cells,2771
dmc_top,timed_endpoints,13312
dmc_top,wire_length_um,399344
