name,figure,value
lvx_gather,bench_rows_per_cycle,7.892
lvx_gather,bench_runs_rows_per_cycle,5.458
lvx_gather,bench_whole_tile_rows_per_cycle,4.968
lvx_gather,cell_area_um2,2181.07
lvx_gather,core_area_um2,7552.41
lvx_gather,die_area_um2,7968.98
lvx_gather,excepted_endpoints,1040
lvx_gather,exceptions,4
lvx_gather,hold_slack_ns,0.001295
lvx_gather,period_ns,0.943
lvx_gather,power_mw,77.4736
lvx_gather,setup_slack_ns,0.050531
lvx_gather,synth_cells,10929
lvx_gather,timed_endpoints,16545
lvx_gather,wire_length_um,170990
lvx_top,bench_rows_per_cycle,7.892
lvx_top,bench_runs_rows_per_cycle,5.458
lvx_top,bench_whole_tile_rows_per_cycle,4.968
lvx_top,cell_area_um2,9765.93
lvx_top,core_area_um2,67912
lvx_top,die_area_um2,69167.8
lvx_top,excepted_endpoints,9784
lvx_top,exceptions,18
lvx_top,hold_slack_ns,0.010139
lvx_top,max_delays_ns,0.943
lvx_top,multicycles,3
lvx_top,period_ns,0.943
lvx_top,power_mw,377.32
lvx_top,setup_slack_ns,0.004424
lvx_top,synth_cells,51656
lvx_top,timed_endpoints,37390
lvx_top,wire_length_um,1.27912e+06
lvx_top_eco,bench_rows_per_cycle,7.892
lvx_top_eco,bench_runs_rows_per_cycle,5.458
lvx_top_eco,bench_whole_tile_rows_per_cycle,4.968
lvx_top_eco,cell_area_um2,10058.6
lvx_top_eco,core_area_um2,67912
lvx_top_eco,die_area_um2,69167.8
lvx_top_eco,eco_cells,246
lvx_top_eco,hold_slack_ns,0.010517
lvx_top_eco,period_ns,0.943
lvx_top_eco,power_mw,377.216
lvx_top_eco,setup_slack_ns,-0.016704
lvx_top_eco,synth_cells,51605
lvx_top_eco,wire_length_um,1.2756e+06
