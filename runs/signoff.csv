name,figure,value
pendant_xc,bench_cycles,74184
pendant_xc,bench_frame_latency_max_cycles,69
pendant_xc,bench_frame_latency_spread_cycles,0
pendant_xc,bench_throughput_gbps,1024
pendant_xc,cell_area_um2,7471.64
pendant_xc,core_area_um2,30476.6
pendant_xc,die_area_um2,32096.5
pendant_xc,excepted_endpoints,340
pendant_xc,exceptions,11
pendant_xc,hold_slack_ns,0.005482
pendant_xc,max_delays_ns,11
pendant_xc,period_ns,1
pendant_xc,power_mw,179.078
pendant_xc,setup_slack_ns,0.13857
pendant_xc,synth_cells,48057
pendant_xc,timed_endpoints,31886
pendant_xc,wire_length_um,842534
pendant_xc_eco,bench_cycles,74184
pendant_xc_eco,bench_frame_latency_max_cycles,69
pendant_xc_eco,bench_frame_latency_spread_cycles,0
pendant_xc_eco,bench_throughput_gbps,1024
pendant_xc_eco,cell_area_um2,7484.96
pendant_xc_eco,core_area_um2,30476.6
pendant_xc_eco,die_area_um2,32096.5
pendant_xc_eco,excepted_endpoints,340
pendant_xc_eco,exceptions,11
pendant_xc_eco,hold_slack_ns,0.003121
pendant_xc_eco,max_delays_ns,11
pendant_xc_eco,period_ns,1
pendant_xc_eco,power_mw,179.159
pendant_xc_eco,setup_slack_ns,0.112036
pendant_xc_eco,synth_cells,47797
pendant_xc_eco,timed_endpoints,31886
pendant_xc_eco,wire_length_um,836830
