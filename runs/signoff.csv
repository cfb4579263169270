name,figure,value
vpa_array,bench_canny_px_per_cycle,3.964
vpa_array,bench_filter_px_per_cycle,8
vpa_array,bench_harris_px_per_cycle,3.967
vpa_array,bench_workload_px_per_cycle,8
vpa_array,cell_area_um2,9325.15
vpa_array,core_area_um2,238128
vpa_array,die_area_um2,240372
vpa_array,excepted_endpoints,1068
vpa_array,exceptions,9
vpa_array,hold_slack_ns,-0.07158
vpa_array,max_delays_ns,21.886
vpa_array,period_ns,0.943
vpa_array,power_mw,23.6202
vpa_array,setup_slack_ns,-0.375908
vpa_array,synth_cells,49954
vpa_array,timed_endpoints,49084
vpa_array,wire_length_um,887093
vpa_tile,bench_canny_px_per_cycle,3.964
vpa_tile,bench_filter_px_per_cycle,8
vpa_tile,bench_harris_px_per_cycle,3.967
vpa_tile,bench_workload_px_per_cycle,8
vpa_tile,cell_area_um2,11641
vpa_tile,core_area_um2,20323.4
vpa_tile,die_area_um2,20943.9
vpa_tile,excepted_endpoints,8
vpa_tile,exceptions,4
vpa_tile,hold_slack_ns,-2.6e-05
vpa_tile,period_ns,0.943
vpa_tile,power_mw,23.3244
vpa_tile,setup_slack_ns,-0.168262
vpa_tile,synth_cells,76202
vpa_tile,timed_endpoints,41472
vpa_tile,wire_length_um,553635
