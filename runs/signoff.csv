name,figure,value
rast_tile,bench_setup_interval_cycles,8
rast_tile,bench_tile_stamps_per_kcycle,1000
rast_tile,cell_area_um2,14786.9
rast_tile,core_area_um2,20477.6
rast_tile,die_area_um2,20943.9
rast_tile,excepted_endpoints,0
rast_tile,exceptions,4
rast_tile,hold_slack_ns,0.00279
rast_tile,period_ns,0.943
rast_tile,power_mw,15.1533
rast_tile,setup_slack_ns,0.000386
rast_tile,synth_cells,96576
rast_tile,timed_endpoints,54924
rast_tile,wire_length_um,517318
rast_top,bench_cycles,9239
rast_top,bench_delivered_stamps_per_kcycle,4000
rast_top,bench_tested_stamps_per_kcycle,16000
rast_top,cell_area_um2,9377.52
rast_top,core_area_um2,503300
rast_top,die_area_um2,509501
rast_top,excepted_endpoints,14
rast_top,exceptions,6
rast_top,hold_slack_ns,-0.271723
rast_top,max_delays_ns,4.67756
rast_top,period_ns,0.943
rast_top,power_mw,161.286
rast_top,setup_slack_ns,-0.813659
rast_top,synth_cells,33355
rast_top,timed_endpoints,62783
rast_top,wire_length_um,1.84058e+06
