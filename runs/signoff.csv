name,figure,value
rast_tile,bench_setup_interval_cycles,8
rast_tile,bench_tile_stamps_per_kcycle,1000
rast_tile,cell_area_um2,13185.8
rast_tile,core_area_um2,20169.7
rast_tile,die_area_um2,20787.9
rast_tile,excepted_endpoints,0
rast_tile,exceptions,4
rast_tile,hold_slack_ns,-0.015681
rast_tile,period_ns,0.943
rast_tile,power_mw,11.2262
rast_tile,setup_slack_ns,-0.110471
rast_tile,synth_cells,85513
rast_tile,timed_endpoints,46552
rast_tile,wire_length_um,443673
