name,figure,value
mvi_region,bench_cycles,41365
mvi_region,bench_latency_cycles,15
mvi_region,bench_pixels_per_cycle,1
mvi_region,bench_window_depth,4
mvi_region,bench_workload_end_ns,349948
mvi_region,bench_workload_start_ns,80078
mvi_region,cell_area_um2,507219
mvi_region,core_area_um2,2.09249e+06
mvi_region,die_area_um2,2.15546e+06
mvi_region,excepted_endpoints,8
mvi_region,exceptions,8
mvi_region,hold_slack_ns,0.059755
mvi_region,latency_over_window,11
mvi_region,max_delays_ns,5
mvi_region,period_ns,8.4595
mvi_region,power_mw,61.5518
mvi_region,setup_slack_ns,1.47613
mvi_region,synth_cells,25646
mvi_region,timed_endpoints,34766
mvi_region,wire_length_um,2.00531e+06
mvi_region-shift,bench_cycles,41365
mvi_region-shift,bench_latency_cycles,15
mvi_region-shift,bench_pixels_per_cycle,1
mvi_region-shift,bench_window_depth,4
mvi_region-shift,bench_workload_end_ns,349948
mvi_region-shift,bench_workload_start_ns,80078
mvi_region-shift,cell_area_um2,507219
mvi_region-shift,core_area_um2,2.09249e+06
mvi_region-shift,die_area_um2,2.15546e+06
mvi_region-shift,excepted_endpoints,8
mvi_region-shift,exceptions,8
mvi_region-shift,hold_slack_ns,0.059755
mvi_region-shift,latency_over_window,11
mvi_region-shift,max_delays_ns,5
mvi_region-shift,period_ns,8.4595
mvi_region-shift,power_mw,18.4106
mvi_region-shift,setup_slack_ns,1.47613
mvi_region-shift,synth_cells,25646
mvi_region-shift,timed_endpoints,34766
mvi_region-shift,wire_length_um,2.00531e+06
mvi_region_142,bench_cycles,41365
mvi_region_142,bench_latency_cycles,15
mvi_region_142,bench_pixels_per_cycle,1
mvi_region_142,bench_window_depth,4
mvi_region_142,bench_workload_end_ns,291623
mvi_region_142,bench_workload_start_ns,66732
mvi_region_142,cell_area_um2,507219
mvi_region_142,core_area_um2,2.09249e+06
mvi_region_142,die_area_um2,2.15546e+06
mvi_region_142,excepted_endpoints,8
mvi_region_142,exceptions,8
mvi_region_142,hold_slack_ns,0.059755
mvi_region_142,latency_over_window,11
mvi_region_142,max_delays_ns,5
mvi_region_142,period_ns,7.0496
mvi_region_142,power_mw,73.8581
mvi_region_142,setup_slack_ns,0.066234
mvi_region_142,synth_cells,25646
mvi_region_142,timed_endpoints,34766
mvi_region_142,wire_length_um,2.00531e+06
mvi_region_142-shift,bench_cycles,41365
mvi_region_142-shift,bench_latency_cycles,15
mvi_region_142-shift,bench_pixels_per_cycle,1
mvi_region_142-shift,bench_window_depth,4
mvi_region_142-shift,bench_workload_end_ns,291623
mvi_region_142-shift,bench_workload_start_ns,66732
mvi_region_142-shift,cell_area_um2,507219
mvi_region_142-shift,core_area_um2,2.09249e+06
mvi_region_142-shift,die_area_um2,2.15546e+06
mvi_region_142-shift,excepted_endpoints,8
mvi_region_142-shift,exceptions,8
mvi_region_142-shift,hold_slack_ns,0.059755
mvi_region_142-shift,latency_over_window,11
mvi_region_142-shift,max_delays_ns,5
mvi_region_142-shift,period_ns,7.0496
mvi_region_142-shift,power_mw,18.4106
mvi_region_142-shift,setup_slack_ns,0.066234
mvi_region_142-shift,synth_cells,25646
mvi_region_142-shift,timed_endpoints,34766
mvi_region_142-shift,wire_length_um,2.00531e+06
mvi_top,bench_cycles,24587
mvi_top,bench_pixels_per_cycle,4
mvi_top,bench_shift_end_ns,164292
mvi_top,bench_shift_start_ns,82372
mvi_top,bench_shift_steps,6144
mvi_top,bench_workload_end_ns,207267
mvi_top,bench_workload_start_ns,63591
mvi_top,cell_area_um2,257523
mvi_top,core_area_um2,1.29597e+07
mvi_top,die_area_um2,1.31271e+07
mvi_top,excepted_endpoints,210
mvi_top,exceptions,21
mvi_top,hold_slack_ns,0.052418
mvi_top,max_delays_ns,88.4595
mvi_top,period_ns,8.4595
mvi_top,power_mw,263.083
mvi_top,setup_slack_ns,1.31314
mvi_top,synth_cells,8147
mvi_top,timed_endpoints,18237
mvi_top,wire_length_um,1.9241e+06
mvi_top-eco,bench_cycles,24587
mvi_top-eco,bench_pixels_per_cycle,4
mvi_top-eco,bench_shift_end_ns,164292
mvi_top-eco,bench_shift_start_ns,82372
mvi_top-eco,bench_shift_steps,6144
mvi_top-eco,bench_workload_end_ns,207267
mvi_top-eco,bench_workload_start_ns,63591
mvi_top-eco,cell_area_um2,239836
mvi_top-eco,core_area_um2,1.29597e+07
mvi_top-eco,die_area_um2,1.31271e+07
mvi_top-eco,excepted_endpoints,188
mvi_top-eco,exceptions,21
mvi_top-eco,hold_slack_ns,0.062054
mvi_top-eco,max_delays_ns,88.4595
mvi_top-eco,period_ns,8.4595
mvi_top-eco,power_mw,263.193
mvi_top-eco,setup_slack_ns,0.073242
mvi_top-eco,synth_cells,7213
mvi_top-eco,timed_endpoints,18241
mvi_top-eco,wire_length_um,1.91571e+06
mvi_top-eco-shift,bench_cycles,24587
mvi_top-eco-shift,bench_pixels_per_cycle,4
mvi_top-eco-shift,bench_shift_end_ns,164292
mvi_top-eco-shift,bench_shift_start_ns,82372
mvi_top-eco-shift,bench_shift_steps,6144
mvi_top-eco-shift,bench_workload_end_ns,207267
mvi_top-eco-shift,bench_workload_start_ns,63591
mvi_top-eco-shift,cell_area_um2,239836
mvi_top-eco-shift,core_area_um2,1.29597e+07
mvi_top-eco-shift,die_area_um2,1.31271e+07
mvi_top-eco-shift,excepted_endpoints,188
mvi_top-eco-shift,exceptions,21
mvi_top-eco-shift,hold_slack_ns,0.062054
mvi_top-eco-shift,max_delays_ns,88.4595
mvi_top-eco-shift,period_ns,8.4595
mvi_top-eco-shift,power_mw,83.6676
mvi_top-eco-shift,setup_slack_ns,0.073242
mvi_top-eco-shift,synth_cells,7213
mvi_top-eco-shift,timed_endpoints,18241
mvi_top-eco-shift,wire_length_um,1.91571e+06
mvi_top-shift,bench_cycles,24587
mvi_top-shift,bench_pixels_per_cycle,4
mvi_top-shift,bench_shift_end_ns,164292
mvi_top-shift,bench_shift_start_ns,82372
mvi_top-shift,bench_shift_steps,6144
mvi_top-shift,bench_workload_end_ns,207267
mvi_top-shift,bench_workload_start_ns,63591
mvi_top-shift,cell_area_um2,257523
mvi_top-shift,core_area_um2,1.29597e+07
mvi_top-shift,die_area_um2,1.31271e+07
mvi_top-shift,excepted_endpoints,210
mvi_top-shift,exceptions,21
mvi_top-shift,hold_slack_ns,0.052418
mvi_top-shift,max_delays_ns,88.4595
mvi_top-shift,period_ns,8.4595
mvi_top-shift,power_mw,84.2707
mvi_top-shift,setup_slack_ns,1.31314
mvi_top-shift,synth_cells,8147
mvi_top-shift,timed_endpoints,18237
mvi_top-shift,wire_length_um,1.9241e+06
mvi_top_142,bench_cycles,24837
mvi_top_142,bench_pixels_per_cycle,4
mvi_top_142,bench_shift_end_ns,164292
mvi_top_142,bench_shift_start_ns,82372
mvi_top_142,bench_shift_steps,6144
mvi_top_142,bench_workload_end_ns,174386
mvi_top_142,bench_workload_start_ns,54656
mvi_top_142,cell_area_um2,257523
mvi_top_142,core_area_um2,1.29597e+07
mvi_top_142,die_area_um2,1.31271e+07
mvi_top_142,excepted_endpoints,210
mvi_top_142,exceptions,21
mvi_top_142,hold_slack_ns,0.052418
mvi_top_142,max_delays_ns,87.0496
mvi_top_142,period_ns,7.0496
mvi_top_142,power_mw,315.607
mvi_top_142,setup_slack_ns,0.072983
mvi_top_142,synth_cells,8147
mvi_top_142,timed_endpoints,18237
mvi_top_142,wire_length_um,1.9241e+06
mvi_top_142-shift,bench_cycles,24837
mvi_top_142-shift,bench_pixels_per_cycle,4
mvi_top_142-shift,bench_shift_end_ns,164292
mvi_top_142-shift,bench_shift_start_ns,82372
mvi_top_142-shift,bench_shift_steps,6144
mvi_top_142-shift,bench_workload_end_ns,174386
mvi_top_142-shift,bench_workload_start_ns,54656
mvi_top_142-shift,cell_area_um2,257523
mvi_top_142-shift,core_area_um2,1.29597e+07
mvi_top_142-shift,die_area_um2,1.31271e+07
mvi_top_142-shift,excepted_endpoints,210
mvi_top_142-shift,exceptions,21
mvi_top_142-shift,hold_slack_ns,0.052418
mvi_top_142-shift,max_delays_ns,87.0496
mvi_top_142-shift,period_ns,7.0496
mvi_top_142-shift,power_mw,84.2707
mvi_top_142-shift,setup_slack_ns,0.072983
mvi_top_142-shift,synth_cells,8147
mvi_top_142-shift,timed_endpoints,18237
mvi_top_142-shift,wire_length_um,1.9241e+06
