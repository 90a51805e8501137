name,figure,value
lvx_gather,bench_rows_per_cycle,7.892
lvx_gather,bench_runs_rows_per_cycle,5.458
lvx_gather,bench_whole_tile_rows_per_cycle,4.968
lvx_gather,cell_area_um2,2199.83
lvx_gather,core_area_um2,7585.39
lvx_gather,die_area_um2,8005.43
lvx_gather,excepted_endpoints,1040
lvx_gather,exceptions,4
lvx_gather,hold_slack_ns,0.009162
lvx_gather,period_ns,0.943
lvx_gather,power_mw,77.4639
lvx_gather,setup_slack_ns,0.082925
lvx_gather,synth_cells,10929
lvx_gather,timed_endpoints,16545
lvx_gather,wire_length_um,171263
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
