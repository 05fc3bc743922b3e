name,figure,value
rdc_slice,bench_cpl_beats_per_kcycle,1000
rdc_slice,bench_cpl_beats_per_kcycle_thresh1,1000
rdc_slice,bench_hit_latency_cycles,10
rdc_slice,bench_lookups_per_kcycle,2000
rdc_slice,bench_lookups_per_kcycle_thresh1,2000
rdc_slice,bench_part_filled_beats,0
rdc_slice,bench_part_filled_beats_thresh1,0
rdc_slice,bench_timeout_offset_largest,135
rdc_slice,bench_window_end_ns,3470
rdc_slice,bench_window_start_ns,1520
rdc_slice,cell_area_um2,8192.66
rdc_slice,core_area_um2,24086.1
rdc_slice,die_area_um2,24781.8
rdc_slice,excepted_endpoints,0
rdc_slice,exceptions,1
rdc_slice,hold_slack_ns,0.007813
rdc_slice,period_ns,0.952
rdc_slice,power_mw,65.9929
rdc_slice,setup_slack_ns,0.034617
rdc_slice,synth_cells,37658
rdc_slice,timed_endpoints,54116
rdc_slice,wire_length_um,481818
rdc_slice_eco,bench_cpl_beats_per_kcycle,1000
rdc_slice_eco,bench_cpl_beats_per_kcycle_thresh1,1000
rdc_slice_eco,bench_hit_latency_cycles,10
rdc_slice_eco,bench_lookups_per_kcycle,2000
rdc_slice_eco,bench_lookups_per_kcycle_thresh1,2000
rdc_slice_eco,bench_part_filled_beats,0
rdc_slice_eco,bench_part_filled_beats_thresh1,0
rdc_slice_eco,bench_timeout_offset_largest,135
rdc_slice_eco,bench_window_end_ns,3470
rdc_slice_eco,bench_window_start_ns,1520
rdc_slice_eco,cell_area_um2,8192.75
rdc_slice_eco,core_area_um2,24086.1
rdc_slice_eco,die_area_um2,24781.8
rdc_slice_eco,excepted_endpoints,0
rdc_slice_eco,exceptions,1
rdc_slice_eco,hold_slack_ns,0.007884
rdc_slice_eco,period_ns,0.952
rdc_slice_eco,power_mw,66.1147
rdc_slice_eco,setup_slack_ns,0.027606
rdc_slice_eco,synth_cells,37658
rdc_slice_eco,timed_endpoints,54116
rdc_slice_eco,wire_length_um,481789
rdc_top,bench_cpl_beats_per_kcycle,1000
rdc_top,bench_cpl_beats_per_kcycle_thresh1,1000
rdc_top,bench_hit_latency_cycles,10
rdc_top,bench_lookups_per_kcycle,2000
rdc_top,bench_lookups_per_kcycle_thresh1,2000
rdc_top,bench_part_filled_beats,0
rdc_top,bench_part_filled_beats_thresh1,0
rdc_top,bench_timeout_offset_largest,135
rdc_top,bench_window_end_ns,3470
rdc_top,bench_window_start_ns,1520
rdc_top,cell_area_um2,17162.4
rdc_top,core_area_um2,271019
rdc_top,die_area_um2,275974
rdc_top,excepted_endpoints,1262
rdc_top,exceptions,9
rdc_top,hold_slack_ns,0.008916
rdc_top,max_delays_ns,0.952
rdc_top,period_ns,0.952
rdc_top,power_mw,511.593
rdc_top,setup_slack_ns,0.030563
rdc_top,synth_cells,72614
rdc_top,timed_endpoints,99646
rdc_top,wire_length_um,1.83895e+06
rdc_top_eco,bench_cpl_beats_per_kcycle,1000
rdc_top_eco,bench_cpl_beats_per_kcycle_thresh1,1000
rdc_top_eco,bench_hit_latency_cycles,10
rdc_top_eco,bench_lookups_per_kcycle,2000
rdc_top_eco,bench_lookups_per_kcycle_thresh1,2000
rdc_top_eco,bench_part_filled_beats,0
rdc_top_eco,bench_part_filled_beats_thresh1,0
rdc_top_eco,bench_timeout_offset_largest,135
rdc_top_eco,bench_window_end_ns,3470
rdc_top_eco,bench_window_start_ns,1520
rdc_top_eco,cell_area_um2,17163.3
rdc_top_eco,core_area_um2,271019
rdc_top_eco,die_area_um2,275974
rdc_top_eco,excepted_endpoints,1262
rdc_top_eco,exceptions,9
rdc_top_eco,hold_slack_ns,0.009428
rdc_top_eco,max_delays_ns,0.952
rdc_top_eco,period_ns,0.952
rdc_top_eco,power_mw,513.077
rdc_top_eco,setup_slack_ns,0.027438
rdc_top_eco,synth_cells,72614
rdc_top_eco,timed_endpoints,99646
rdc_top_eco,wire_length_um,1.83896e+06
