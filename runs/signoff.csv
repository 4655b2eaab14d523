name,figure,value
mlse_tile,bench_latency_cycles,42
mlse_tile,bench_sustained_symbols_per_cycle,3.333
mlse_tile,cell_area_um2,25226.1
mlse_tile,core_area_um2,41482
mlse_tile,die_area_um2,42483.8
mlse_tile,excepted_endpoints,0
mlse_tile,exceptions,1
mlse_tile,hold_slack_ns,0.011851
mlse_tile,period_ns,0.941176
mlse_tile,power_mw,82.1421
mlse_tile,setup_slack_ns,0.034034
mlse_tile,synth_cells,201019
mlse_tile,timed_endpoints,54646
mlse_tile,wire_length_um,1.12345e+06
mlse_tile_eco1,bench_latency_cycles,42
mlse_tile_eco1,bench_sustained_symbols_per_cycle,3.333
mlse_tile_eco1,cell_area_um2,12577
mlse_tile_eco1,core_area_um2,20051.4
mlse_tile_eco1,die_area_um2,20744.4
mlse_tile_eco1,excepted_endpoints,0
mlse_tile_eco1,exceptions,2
mlse_tile_eco1,hold_slack_ns,0.01086
mlse_tile_eco1,period_ns,0.941176
mlse_tile_eco1,power_mw,34.7857
mlse_tile_eco1,setup_slack_ns,0.052402
mlse_tile_eco1,synth_cells,82795
mlse_tile_eco1,timed_endpoints,36224
mlse_tile_eco1,wire_length_um,580998
mlse_top,bench_latency_cycles,51
mlse_top,bench_sustained_symbols_per_cycle,25
mlse_top,cell_area_um2,3433.91
mlse_top,core_area_um2,398062
mlse_top,die_area_um2,398062
mlse_top,excepted_endpoints,7136
mlse_top,exceptions,15
mlse_top,hold_slack_ns,0.01222
mlse_top,max_delays_ns,10.9412
mlse_top,period_ns,0.941176
mlse_top,power_mw,673.822
mlse_top,setup_slack_ns,0.030008
mlse_top,synth_cells,15838
mlse_top,timed_endpoints,23606
mlse_top,wire_length_um,465061
mlse_top_eco1,bench_latency_cycles,51
mlse_top_eco1,bench_sustained_symbols_per_cycle,25
mlse_top_eco1,cell_area_um2,3496.15
mlse_top_eco1,core_area_um2,206782
mlse_top_eco1,die_area_um2,206782
mlse_top_eco1,excepted_endpoints,624
mlse_top_eco1,exceptions,16
mlse_top_eco1,hold_slack_ns,0.01294
mlse_top_eco1,max_delays_ns,10.9412
mlse_top_eco1,period_ns,0.941176
mlse_top_eco1,power_mw,292.557
mlse_top_eco1,setup_slack_ns,0.025422
mlse_top_eco1,synth_cells,15438
mlse_top_eco1,timed_endpoints,20034
mlse_top_eco1,wire_length_um,374247
