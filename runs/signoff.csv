name,figure,value
oqa_merge,bench_arbiter_wait_cycles,2
oqa_merge,bench_cycles,9546
oqa_merge,bench_end_to_write_cycles,20
oqa_merge,bench_lanes,8
oqa_merge,bench_reports_per_cycle,31.988
oqa_merge,bench_workload_end_ns,6517.6
oqa_merge,bench_workload_start_ns,594.1
oqa_merge,cell_area_um2,3038.98
oqa_merge,core_area_um2,4721.59
oqa_merge,die_area_um2,5374.77
oqa_merge,excepted_endpoints,0
oqa_merge,exceptions,2
oqa_merge,hold_slack_ns,0.002604
oqa_merge,period_ns,0.7407
oqa_merge,power_mw,5.89583
oqa_merge,setup_slack_ns,0.014667
oqa_merge,synth_cells,18165
oqa_merge,timed_endpoints,16208
oqa_merge,wire_length_um,125781
oqa_slice,bench_arbiter_wait_cycles,2
oqa_slice,bench_cycles,9546
oqa_slice,bench_end_to_write_cycles,20
oqa_slice,bench_lanes,8
oqa_slice,bench_reports_per_cycle,31.988
oqa_slice,bench_workload_end_ns,6517.6
oqa_slice,bench_workload_start_ns,594.1
oqa_slice,cell_area_um2,8441.38
oqa_slice,core_area_um2,16376.3
oqa_slice,die_area_um2,17516.5
oqa_slice,excepted_endpoints,0
oqa_slice,exceptions,2
oqa_slice,hold_slack_ns,0.002695
oqa_slice,period_ns,0.7407
oqa_slice,power_mw,38.087
oqa_slice,setup_slack_ns,0.005719
oqa_slice,synth_cells,52031
oqa_slice,timed_endpoints,40554
oqa_slice,wire_length_um,422990
oqa_top,bench_arbiter_wait_cycles,2
oqa_top,bench_cycles,9546
oqa_top,bench_end_to_write_cycles,20
oqa_top,bench_irq_clear_meetings,1
oqa_top,bench_irq_enable_meetings,2
oqa_top,bench_irq_reset_fall_ns,10.545
oqa_top,bench_lanes,8
oqa_top,bench_reports_per_cycle,31.988
oqa_top,bench_workload_end_ns,6517.6
oqa_top,bench_workload_start_ns,594.1
oqa_top,cell_area_um2,1072.96
oqa_top,core_area_um2,122556
oqa_top,die_area_um2,125663
oqa_top,die_aspect,1.5
oqa_top,excepted_endpoints,284
oqa_top,exceptions,8
oqa_top,hold_slack_ns,0.013639
oqa_top,max_delays_ns,0.7407
oqa_top,period_ns,0.7407
oqa_top,power_mw,162.125
oqa_top,setup_slack_ns,0.010454
oqa_top,synth_cells,3187
oqa_top,throughput_over_lanes,3.9985
oqa_top,timed_endpoints,10242
oqa_top,wire_length_um,150930
