name,figure,value
irkut_cms,bench_block_cycles,2048
irkut_cms,bench_load_wait_cycles,1
irkut_cms,cell_area_um2,9752.62
irkut_cms,core_area_um2,63539.3
irkut_cms,die_area_um2,64637.5
irkut_cms,excepted_endpoints,8
irkut_cms,exceptions,4
irkut_cms,hold_slack_ns,0.005885
irkut_cms,max_delays_ns,0.5
irkut_cms,period_ns,1
irkut_cms,power_mw,91.6331
irkut_cms,setup_slack_ns,0.024586
irkut_cms,synth_cells,46093
irkut_cms,timed_endpoints,66094
irkut_cms,wire_length_um,725321
