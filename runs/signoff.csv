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
rxp_slice,cell_area_um2,4198.22
rxp_slice,core_area_um2,12601.8
rxp_slice,die_area_um2,13122
rxp_slice,excepted_endpoints,12414
rxp_slice,exceptions,7
rxp_slice,hold_slack_ns,0.00747
rxp_slice,multicycles,15
rxp_slice,period_ns,1
rxp_slice,power_mw,32.3247
rxp_slice,setup_slack_ns,0.04621
rxp_slice,synth_cells,23387
rxp_slice,timed_endpoints,46770
rxp_slice,wire_length_um,145904
