name,figure,value
wre_tile,bench_idle_end_ns,2914
wre_tile,bench_idle_start_ns,914
wre_tile,bench_level_set_cycles,128
wre_tile,bench_shift_end_ns,2079
wre_tile,bench_shift_start_ns,71
wre_tile,bench_steady_end_ns,3209
wre_tile,bench_steady_start_ns,1019
wre_tile,cell_area_um2,3527.73
wre_tile,core_area_um2,5711.28
wre_tile,die_area_um2,6042.42
wre_tile,excepted_endpoints,0
wre_tile,exceptions,3
wre_tile,hold_slack_ns,0.005149
wre_tile,period_ns,0.714
wre_tile,power_mw,2.07862
wre_tile,setup_slack_ns,0.015711
wre_tile,synth_cells,19839
wre_tile,timed_endpoints,14516
wre_tile,wire_length_um,173799
wre_top,bench_idle_end_ns,2914
wre_top,bench_idle_start_ns,914
wre_top,bench_level_set_cycles,128
wre_top,bench_shift_end_ns,2079
wre_top,bench_shift_start_ns,71
wre_top,bench_steady_end_ns,3209
wre_top,bench_steady_start_ns,1019
wre_top,cell_area_um2,7447.62
wre_top,core_area_um2,146789
wre_top,die_area_um2,148448
wre_top,excepted_endpoints,15412
wre_top,exceptions,17
wre_top,hold_slack_ns,0.001462
wre_top,max_delays_ns,0.714
wre_top,multicycles,3
wre_top,period_ns,0.714
wre_top,power_mw,194.308
wre_top,setup_slack_ns,0.039719
wre_top,synth_cells,39566
wre_top,timed_endpoints,56112
wre_top,wire_length_um,1.7522e+06
