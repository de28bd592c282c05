name,figure,value
oqa_merge,bench_cycles,9404
oqa_merge,bench_end_to_write_cycles,20
oqa_merge,bench_lanes,8
oqa_merge,bench_reports_per_cycle,31.988
oqa_merge,bench_workload_end_ns,6447.3
oqa_merge,bench_workload_start_ns,524.1
oqa_merge,cell_area_um2,2897.31
oqa_merge,core_area_um2,4721.59
oqa_merge,die_area_um2,5374.77
oqa_merge,excepted_endpoints,0
oqa_merge,exceptions,2
oqa_merge,hold_slack_ns,0.009912
oqa_merge,period_ns,0.7407
oqa_merge,power_mw,23.7348
oqa_merge,setup_slack_ns,0.024635
oqa_merge,synth_cells,17463
oqa_merge,timed_endpoints,15962
oqa_merge,wire_length_um,116036
oqa_slice,bench_cycles,9404
oqa_slice,bench_end_to_write_cycles,20
oqa_slice,bench_lanes,8
oqa_slice,bench_reports_per_cycle,31.988
oqa_slice,bench_workload_end_ns,6447.3
oqa_slice,bench_workload_start_ns,524.1
oqa_slice,cell_area_um2,7570.3
oqa_slice,core_area_um2,16376.3
oqa_slice,die_area_um2,17516.5
oqa_slice,excepted_endpoints,0
oqa_slice,exceptions,2
oqa_slice,hold_slack_ns,0.005235
oqa_slice,period_ns,0.7407
oqa_slice,power_mw,106.414
oqa_slice,setup_slack_ns,0.005687
oqa_slice,synth_cells,47210
oqa_slice,timed_endpoints,36382
oqa_slice,wire_length_um,356433
