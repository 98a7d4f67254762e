name,figure,value
rxp_slice,bench_bist_cycles,2696
rxp_slice,bench_cycles,4257
rxp_slice,bench_latency_cycles,8
rxp_slice,bench_minsize_gbps,150.7
rxp_slice,bench_peak_beats,2048
rxp_slice,bench_peak_end_ns,4232.5
rxp_slice,bench_peak_start_ns,2185.5
rxp_slice,bench_shift_end_ns,3013.5
rxp_slice,bench_shift_start_ns,1013.5
rxp_slice,bench_throughput_gbps,256
rxp_slice,bench_workload_end_ns,22684.5
rxp_slice,bench_workload_start_ns,2684.5
rxp_slice,cell_area_um2,4129.78
rxp_slice,core_area_um2,12601.8
rxp_slice,die_area_um2,13122
rxp_slice,excepted_endpoints,12414
rxp_slice,exceptions,7
rxp_slice,hold_slack_ns,0.006521
rxp_slice,multicycles,15
rxp_slice,period_ns,1
rxp_slice,power_mw,31.9068
rxp_slice,setup_slack_ns,0.072099
rxp_slice,synth_cells,23387
rxp_slice,timed_endpoints,46770
rxp_slice,wire_length_um,145006
rxp_top,bench_cycles,39432
rxp_top,bench_latency_cycles,10
rxp_top,bench_minsize_gbps,228.4
rxp_top,bench_minsize_packets_per_cycle,0.446
rxp_top,bench_peak_end_ns,36477.5
rxp_top,bench_peak_start_ns,34677.5
rxp_top,bench_shift_end_ns,3045.5
rxp_top,bench_shift_start_ns,1045.5
rxp_top,bench_throughput_gbps,1024
rxp_top,bench_workload_end_ns,74678.5
rxp_top,bench_workload_start_ns,34678.5
rxp_top,cell_area_um2,7891.28
rxp_top,core_area_um2,110086
rxp_top,die_area_um2,112000
rxp_top,excepted_endpoints,20822
rxp_top,exceptions,20
rxp_top,hold_slack_ns,-0.13155
rxp_top,max_delays_ns,21
rxp_top,multicycles,16
rxp_top,period_ns,1
rxp_top,power_mw,170.688
rxp_top,setup_slack_ns,0.007944
rxp_top,synth_cells,26275
rxp_top,timed_endpoints,87983
rxp_top,wire_length_um,720498
