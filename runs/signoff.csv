name,figure,value
ahvaz_sdm,bench_cycles_per_sample,10
ahvaz_sdm,bench_lost_drains,0
ahvaz_sdm,bench_signals_tracked,48
ahvaz_sdm,cell_area_um2,5402.18
ahvaz_sdm,core_area_um2,104905
ahvaz_sdm,die_area_um2,107912
ahvaz_sdm,excepted_endpoints,332
ahvaz_sdm,exceptions,14
ahvaz_sdm,hold_slack_ns,0.005803
ahvaz_sdm,max_delays_ns,0.889
ahvaz_sdm,period_ns,0.889
ahvaz_sdm,power_mw,98.2528
ahvaz_sdm,setup_slack_ns,0.084084
ahvaz_sdm,synth_cells,21059
ahvaz_sdm,timed_endpoints,32030
ahvaz_sdm,wire_length_um,547994
ahvaz_sdm_1250,bench_cycles_per_sample,10
ahvaz_sdm_1250,bench_lost_drains,0
ahvaz_sdm_1250,bench_signals_tracked,48
ahvaz_sdm_1250,cell_area_um2,5402.18
ahvaz_sdm_1250,core_area_um2,104905
ahvaz_sdm_1250,die_area_um2,107912
ahvaz_sdm_1250,excepted_endpoints,332
ahvaz_sdm_1250,exceptions,14
ahvaz_sdm_1250,hold_slack_ns,0.005803
ahvaz_sdm_1250,max_delays_ns,0.8
ahvaz_sdm_1250,period_ns,0.8
ahvaz_sdm_1250,power_mw,106.823
ahvaz_sdm_1250,setup_slack_ns,0.004084
ahvaz_sdm_1250,synth_cells,21059
ahvaz_sdm_1250,timed_endpoints,32030
ahvaz_sdm_1250,wire_length_um,547994
corr_tile,bench_cycles_per_sample,10
corr_tile,bench_lost_drains,0
corr_tile,bench_signals_tracked,48
corr_tile,cell_area_um2,2783.89
corr_tile,core_area_um2,5505.12
corr_tile,die_area_um2,5839.29
corr_tile,excepted_endpoints,0
corr_tile,exceptions,2
corr_tile,hold_slack_ns,0.00596
corr_tile,period_ns,0.889
corr_tile,power_mw,3.95032
corr_tile,setup_slack_ns,0.082119
corr_tile,synth_cells,12423
corr_tile,timed_endpoints,19516
corr_tile,wire_length_um,89347
corr_tile_1250,bench_cycles_per_sample,10
corr_tile_1250,bench_lost_drains,0
corr_tile_1250,bench_signals_tracked,48
corr_tile_1250,cell_area_um2,2783.89
corr_tile_1250,core_area_um2,5505.12
corr_tile_1250,die_area_um2,5839.29
corr_tile_1250,excepted_endpoints,0
corr_tile_1250,exceptions,2
corr_tile_1250,hold_slack_ns,0.00596
corr_tile_1250,period_ns,0.8
corr_tile_1250,power_mw,4.31296
corr_tile_1250,setup_slack_ns,0.029119
corr_tile_1250,synth_cells,12423
corr_tile_1250,timed_endpoints,19516
corr_tile_1250,wire_length_um,89347
