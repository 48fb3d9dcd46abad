name,figure,value
wre_tile,bench_idle_end_ns,2910
wre_tile,bench_idle_start_ns,910
wre_tile,bench_level_set_cycles,128
wre_tile,bench_shift_end_ns,2073
wre_tile,bench_shift_start_ns,65
wre_tile,bench_steady_end_ns,3662
wre_tile,bench_steady_start_ns,47
wre_tile,cell_area_um2,3528.62
wre_tile,core_area_um2,5711.28
wre_tile,die_area_um2,6042.42
wre_tile,excepted_endpoints,0
wre_tile,exceptions,3
wre_tile,hold_slack_ns,0.007336
wre_tile,period_ns,0.714
wre_tile,power_mw,0.865579
wre_tile,setup_slack_ns,0.024615
wre_tile,synth_cells,19839
wre_tile,timed_endpoints,14516
wre_tile,wire_length_um,192882
