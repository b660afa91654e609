name,figure,value
mvi_region,bench_cycles,41365
mvi_region,bench_latency_cycles,15
mvi_region,bench_pixels_per_cycle,1
mvi_region,bench_window_depth,4
mvi_region,bench_workload_end_ns,349948
mvi_region,bench_workload_start_ns,80078
mvi_region,cell_area_um2,504262
mvi_region,core_area_um2,2.06812e+06
mvi_region,die_area_um2,2.13072e+06
mvi_region,excepted_endpoints,8
mvi_region,exceptions,8
mvi_region,hold_slack_ns,-0.064782
mvi_region,latency_over_window,11
mvi_region,max_delays_ns,5
mvi_region,period_ns,8.4595
mvi_region,power_mw,61.9078
mvi_region,setup_slack_ns,-0.379974
mvi_region,synth_cells,25672
mvi_region,timed_endpoints,34562
mvi_region,wire_length_um,1.97547e+06
mvi_region-shift,bench_cycles,41365
mvi_region-shift,bench_latency_cycles,15
mvi_region-shift,bench_pixels_per_cycle,1
mvi_region-shift,bench_window_depth,4
mvi_region-shift,bench_workload_end_ns,349948
mvi_region-shift,bench_workload_start_ns,80078
mvi_region-shift,cell_area_um2,504262
mvi_region-shift,core_area_um2,2.06812e+06
mvi_region-shift,die_area_um2,2.13072e+06
mvi_region-shift,excepted_endpoints,8
mvi_region-shift,exceptions,8
mvi_region-shift,hold_slack_ns,-0.064782
mvi_region-shift,latency_over_window,11
mvi_region-shift,max_delays_ns,5
mvi_region-shift,period_ns,8.4595
mvi_region-shift,power_mw,18.377
mvi_region-shift,setup_slack_ns,-0.379974
mvi_region-shift,synth_cells,25672
mvi_region-shift,timed_endpoints,34562
mvi_region-shift,wire_length_um,1.97547e+06
