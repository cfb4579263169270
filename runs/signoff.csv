name,figure,value
vpa_tile,bench_canny_px_per_cycle,0.24
vpa_tile,bench_filter_px_per_cycle,8
vpa_tile,bench_harris_px_per_cycle,2
vpa_tile,cell_area_um2,10273.5
vpa_tile,core_area_um2,17360.7
vpa_tile,die_area_um2,17934.6
vpa_tile,excepted_endpoints,0
vpa_tile,exceptions,4
vpa_tile,hold_slack_ns,-0.048939
vpa_tile,period_ns,0.943
vpa_tile,power_mw,18.356
vpa_tile,setup_slack_ns,-0.126384
vpa_tile,synth_cells,60226
vpa_tile,timed_endpoints,40528
vpa_tile,wire_length_um,402197
