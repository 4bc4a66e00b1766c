name,figure,value
smd_slice,bench_clean_latency_cycles,34
smd_slice,bench_grings_per_s,6.6007
smd_slice,bench_workload_window_end_ns,6728.51
smd_slice,bench_workload_window_start_ns,4808.7
smd_slice,cell_area_um2,6620.44
smd_slice,core_area_um2,23730.5
smd_slice,die_area_um2,25080.5
smd_slice,excepted_endpoints,488
smd_slice,exceptions,7
smd_slice,hold_slack_ns,0.008685
smd_slice,max_delays_ns,0.909
smd_slice,period_ns,0.909
smd_slice,power_mw,39.0112
smd_slice,setup_slack_ns,0.081967
smd_slice,synth_cells,33590
smd_slice,timed_endpoints,35320
smd_slice,wire_length_um,312025
smd_slice_1g2,bench_clean_latency_cycles,34
smd_slice_1g2,bench_grings_per_s,7.2029
smd_slice_1g2,bench_workload_window_end_ns,6550.05
smd_slice_1g2,bench_workload_window_start_ns,4790.75
smd_slice_1g2,cell_area_um2,6604.62
smd_slice_1g2,core_area_um2,23730.5
smd_slice_1g2,die_area_um2,25080.5
smd_slice_1g2,excepted_endpoints,488
smd_slice_1g2,exceptions,7
smd_slice_1g2,hold_slack_ns,0.008383
smd_slice_1g2,max_delays_ns,0.833
smd_slice_1g2,period_ns,0.833
smd_slice_1g2,power_mw,42.4276
smd_slice_1g2,setup_slack_ns,0.056857
smd_slice_1g2,synth_cells,35888
smd_slice_1g2,timed_endpoints,35320
smd_slice_1g2,wire_length_um,316797
smd_slice_compact,bench_clean_latency_cycles,34
smd_slice_compact,bench_grings_per_s,6.6007
smd_slice_compact,bench_workload_window_end_ns,6728.51
smd_slice_compact,bench_workload_window_start_ns,4808.7
smd_slice_compact,cell_area_um2,5806.31
smd_slice_compact,core_area_um2,16400.2
smd_slice_compact,die_area_um2,17525.7
smd_slice_compact,excepted_endpoints,488
smd_slice_compact,exceptions,7
smd_slice_compact,hold_slack_ns,0.007775
smd_slice_compact,max_delays_ns,0.909
smd_slice_compact,period_ns,0.909
smd_slice_compact,power_mw,27.125
smd_slice_compact,setup_slack_ns,0.037143
smd_slice_compact,synth_cells,28316
smd_slice_compact,timed_endpoints,35742
smd_slice_compact,wire_length_um,315083
smd_slice_lp,bench_clean_latency_cycles,34
smd_slice_lp,bench_grings_per_s,6.6007
smd_slice_lp,bench_workload_window_end_ns,6728.51
smd_slice_lp,bench_workload_window_start_ns,4808.7
smd_slice_lp,cell_area_um2,5735.93
smd_slice_lp,core_area_um2,23730.5
smd_slice_lp,die_area_um2,25080.5
smd_slice_lp,excepted_endpoints,488
smd_slice_lp,exceptions,7
smd_slice_lp,hold_slack_ns,0.010059
smd_slice_lp,max_delays_ns,0.909
smd_slice_lp,period_ns,0.909
smd_slice_lp,power_mw,26.8389
smd_slice_lp,setup_slack_ns,0.036431
smd_slice_lp,synth_cells,28316
smd_slice_lp,timed_endpoints,35706
smd_slice_lp,wire_length_um,303509
smd_slice_power,bench_clean_latency_cycles,34
smd_slice_power,bench_grings_per_s,6.6007
smd_slice_power,bench_workload_window_end_ns,6728.51
smd_slice_power,bench_workload_window_start_ns,4808.7
smd_slice_power,cell_area_um2,6623.71
smd_slice_power,core_area_um2,23730.5
smd_slice_power,die_area_um2,25080.5
smd_slice_power,excepted_endpoints,488
smd_slice_power,exceptions,7
smd_slice_power,hold_slack_ns,0.008941
smd_slice_power,max_delays_ns,0.909
smd_slice_power,period_ns,0.909
smd_slice_power,power_mw,14.4319
smd_slice_power,setup_slack_ns,0.081971
smd_slice_power,synth_cells,33039
smd_slice_power,timed_endpoints,35336
smd_slice_power,wire_length_um,312692
smd_slice_window,bench_clean_latency_cycles,34
smd_slice_window,bench_grings_per_s,6.6007
smd_slice_window,bench_workload_window_end_ns,6728.51
smd_slice_window,bench_workload_window_start_ns,4808.7
smd_slice_window,cell_area_um2,6620.44
smd_slice_window,core_area_um2,23730.5
smd_slice_window,die_area_um2,25080.5
smd_slice_window,excepted_endpoints,488
smd_slice_window,exceptions,7
smd_slice_window,hold_slack_ns,0.00871
smd_slice_window,max_delays_ns,0.909
smd_slice_window,period_ns,0.909
smd_slice_window,power_mw,39.0154
smd_slice_window,setup_slack_ns,0.081967
smd_slice_window,synth_cells,33590
smd_slice_window,timed_endpoints,35320
smd_slice_window,wire_length_um,312577
