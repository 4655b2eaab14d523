name,figure,value
mlse_tile,bench_latency_cycles,51
mlse_tile,bench_sustained_symbols_per_cycle,25
mlse_tile,cell_area_um2,12412.9
mlse_tile,core_area_um2,20051.4
mlse_tile,die_area_um2,20744.4
mlse_tile,excepted_endpoints,0
mlse_tile,exceptions,2
mlse_tile,hold_slack_ns,0.011202
mlse_tile,period_ns,0.941176
mlse_tile,power_mw,20.7939
mlse_tile,setup_slack_ns,0.035316
mlse_tile,synth_cells,81924
mlse_tile,timed_endpoints,35944
mlse_tile,wire_length_um,562475
