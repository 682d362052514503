name,figure,value
irkut_cms,bench_block_cycles,2048
irkut_cms,bench_load_wait_cycles,1
irkut_cms,cell_area_um2,9535.23
irkut_cms,core_area_um2,63539.3
irkut_cms,die_area_um2,64637.5
irkut_cms,excepted_endpoints,3250
irkut_cms,exceptions,8
irkut_cms,hold_slack_ns,0.005581
irkut_cms,max_delays_ns,0.5
irkut_cms,multicycles,3
irkut_cms,period_ns,1
irkut_cms,power_mw,91.6281
irkut_cms,setup_slack_ns,0.026589
irkut_cms,synth_cells,45919
irkut_cms,timed_endpoints,66118
irkut_cms,wire_length_um,718480
irkut_cms_1250,bench_block_cycles,2048
irkut_cms_1250,bench_load_wait_cycles,1
irkut_cms_1250,cell_area_um2,9724.47
irkut_cms_1250,core_area_um2,63539.3
irkut_cms_1250,die_area_um2,64637.5
irkut_cms_1250,excepted_endpoints,3250
irkut_cms_1250,exceptions,8
irkut_cms_1250,hold_slack_ns,0.005988
irkut_cms_1250,max_delays_ns,0.5
irkut_cms_1250,multicycles,3
irkut_cms_1250,period_ns,0.8
irkut_cms_1250,power_mw,116.013
irkut_cms_1250,setup_slack_ns,0.015866
irkut_cms_1250,synth_cells,47112
irkut_cms_1250,timed_endpoints,66118
irkut_cms_1250,wire_length_um,720076
irkut_cms_1250_ref_enable,bench_block_cycles,2048
irkut_cms_1250_ref_enable,bench_block_cycles_after_mask_write,2056
irkut_cms_1250_ref_enable,bench_load_wait_cycles,1
irkut_cms_1250_ref_enable,cell_area_um2,9750.71
irkut_cms_1250_ref_enable,core_area_um2,63539.3
irkut_cms_1250_ref_enable,die_area_um2,64637.5
irkut_cms_1250_ref_enable,excepted_endpoints,3250
irkut_cms_1250_ref_enable,exceptions,8
irkut_cms_1250_ref_enable,hold_slack_ns,0.006027
irkut_cms_1250_ref_enable,max_delays_ns,0.5
irkut_cms_1250_ref_enable,multicycles,3
irkut_cms_1250_ref_enable,period_ns,0.8
irkut_cms_1250_ref_enable,power_mw,116.069
irkut_cms_1250_ref_enable,setup_slack_ns,0.015347
irkut_cms_1250_ref_enable,synth_cells,47249
irkut_cms_1250_ref_enable,timed_endpoints,66250
irkut_cms_1250_ref_enable,wire_length_um,726700
irkut_cms_ref_enable,bench_block_cycles,2048
irkut_cms_ref_enable,bench_block_cycles_after_mask_write,2056
irkut_cms_ref_enable,bench_load_wait_cycles,1
irkut_cms_ref_enable,cell_area_um2,9561.33
irkut_cms_ref_enable,core_area_um2,63539.3
irkut_cms_ref_enable,die_area_um2,64637.5
irkut_cms_ref_enable,excepted_endpoints,3250
irkut_cms_ref_enable,exceptions,8
irkut_cms_ref_enable,hold_slack_ns,0.004523
irkut_cms_ref_enable,max_delays_ns,0.5
irkut_cms_ref_enable,multicycles,3
irkut_cms_ref_enable,period_ns,1
irkut_cms_ref_enable,power_mw,91.6742
irkut_cms_ref_enable,setup_slack_ns,0.026624
irkut_cms_ref_enable,synth_cells,46069
irkut_cms_ref_enable,timed_endpoints,66250
irkut_cms_ref_enable,wire_length_um,723519
