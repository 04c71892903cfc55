name,figure,value
dre,bench_output_pixels_per_clock,2.625
dre,bench_tile_cycles,3629
dre,cell_area_um2,3871.15
dre,core_area_um2,103459
dre,die_area_um2,104934
dre,excepted_endpoints,268
dre,exceptions,25
dre,hold_slack_ns,0.003882
dre,max_delays_ns,10.941
dre,period_ns,0.941
dre,power_mw,194.701
dre,setup_slack_ns,0.014566
dre,synth_cells,15428
dre,timed_endpoints,42151
dre,wire_length_um,491512
dre_blocks,bench_output_pixels_per_clock,2.625
dre_blocks,bench_tile_cycles,3629
dre_blocks,cell_area_um2,3839.82
dre_blocks,core_area_um2,103459
dre_blocks,die_area_um2,104934
dre_blocks,excepted_endpoints,268
dre_blocks,exceptions,25
dre_blocks,hold_slack_ns,0.004058
dre_blocks,max_delays_ns,10.941
dre_blocks,period_ns,0.941
dre_blocks,power_mw,194.968
dre_blocks,setup_slack_ns,0.00594
dre_blocks,synth_cells,15401
dre_blocks,timed_endpoints,42146
dre_blocks,wire_length_um,499288
dre_tile,bench_output_pixels_per_clock,2.625
dre_tile,bench_tile_cycles,3629
dre_tile,cell_area_um2,3348.06
dre_tile,core_area_um2,5453.94
dre_tile,die_area_um2,5784.61
dre_tile,excepted_endpoints,0
dre_tile,exceptions,1
dre_tile,hold_slack_ns,0.008368
dre_tile,period_ns,0.941
dre_tile,power_mw,9.18287
dre_tile,setup_slack_ns,0.01766
dre_tile,synth_cells,15606
dre_tile,timed_endpoints,22670
dre_tile,wire_length_um,151707
