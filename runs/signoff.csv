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
rxp_slice,cell_area_um2,4098.26
rxp_slice,core_area_um2,14002.3
rxp_slice,die_area_um2,14549.3
rxp_slice,excepted_endpoints,12434
rxp_slice,exceptions,7
rxp_slice,hold_slack_ns,0.011432
rxp_slice,multicycles,15
rxp_slice,period_ns,1
rxp_slice,power_mw,31.9785
rxp_slice,setup_slack_ns,0.043629
rxp_slice,synth_cells,22609
rxp_slice,timed_endpoints,46760
rxp_slice,wire_length_um,149954
rxp_top,bench_config_hold_max_cycles,735
rxp_top,bench_cycles,32513
rxp_top,bench_latency_cycles,10
rxp_top,bench_minsize_gbps,221.1
rxp_top,bench_minsize_packets_per_cycle,0.432
rxp_top,bench_peak_end_ns,29578.5
rxp_top,bench_peak_start_ns,27778.5
rxp_top,bench_shift_end_ns,3072.5
rxp_top,bench_shift_start_ns,1072.5
rxp_top,bench_throughput_gbps,1023.6
rxp_top,bench_workload_end_ns,67779.5
rxp_top,bench_workload_start_ns,27779.5
rxp_top,cell_area_um2,6986.23
rxp_top,core_area_um2,120848
rxp_top,die_area_um2,122808
rxp_top,excepted_endpoints,20974
rxp_top,exceptions,20
rxp_top,hold_slack_ns,0.001884
rxp_top,max_delays_ns,21
rxp_top,multicycles,16
rxp_top,period_ns,1
rxp_top,power_mw,170.514
rxp_top,setup_slack_ns,0.032138
rxp_top,synth_cells,26709
rxp_top,timed_endpoints,88375
rxp_top,wire_length_um,792388
