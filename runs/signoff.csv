name,figure,value
rast_tile,bench_setup_interval_cycles,8
rast_tile,bench_tile_stamps_per_kcycle,1000
rast_tile,cell_area_um2,13287.6
rast_tile,core_area_um2,19864.1
rast_tile,die_area_um2,20477.6
rast_tile,excepted_endpoints,0
rast_tile,exceptions,4
rast_tile,hold_slack_ns,0.002901
rast_tile,period_ns,0.943
rast_tile,power_mw,8.77706
rast_tile,setup_slack_ns,-0.312716
rast_tile,synth_cells,86977
rast_tile,timed_endpoints,42606
rast_tile,wire_length_um,456957
