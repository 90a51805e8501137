name,figure,value
lvx_gather,bench_rows_per_cycle,7.892
lvx_gather,bench_runs_rows_per_cycle,5.458
lvx_gather,bench_whole_tile_rows_per_cycle,4.968
lvx_gather,cell_area_um2,2163.13
lvx_gather,core_area_um2,7555.52
lvx_gather,die_area_um2,7969.03
lvx_gather,excepted_endpoints,0
lvx_gather,exceptions,2
lvx_gather,hold_slack_ns,0.004375
lvx_gather,period_ns,0.943
lvx_gather,power_mw,77.3595
lvx_gather,setup_slack_ns,0.071228
lvx_gather,synth_cells,10903
lvx_gather,timed_endpoints,16545
lvx_gather,wire_length_um,166320
lvx_top,bench_rows_per_cycle,7.892
lvx_top,bench_runs_rows_per_cycle,5.458
lvx_top,bench_whole_tile_rows_per_cycle,4.968
lvx_top,cell_area_um2,9769.68
lvx_top,core_area_um2,67912
lvx_top,die_area_um2,69167.8
lvx_top,excepted_endpoints,5259
lvx_top,exceptions,14
lvx_top,hold_slack_ns,0.010535
lvx_top,max_delays_ns,0.943
lvx_top,period_ns,0.943
lvx_top,power_mw,376.026
lvx_top,setup_slack_ns,0.011362
lvx_top,synth_cells,51077
lvx_top,timed_endpoints,37349
lvx_top,wire_length_um,1.24843e+06
