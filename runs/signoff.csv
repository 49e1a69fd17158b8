name,figure,value
ahvaz_sdm,bench_cycles_per_sample,10
ahvaz_sdm,bench_lost_drains,0
ahvaz_sdm,bench_signals_tracked,48
ahvaz_sdm,cell_area_um2,5804.23
ahvaz_sdm,core_area_um2,104905
ahvaz_sdm,die_area_um2,107912
ahvaz_sdm,excepted_endpoints,332
ahvaz_sdm,exceptions,14
ahvaz_sdm,hold_slack_ns,0.011792
ahvaz_sdm,max_delays_ns,0.889
ahvaz_sdm,period_ns,0.889
ahvaz_sdm,power_mw,112.951
ahvaz_sdm,setup_slack_ns,0.019431
ahvaz_sdm,synth_cells,21024
ahvaz_sdm,timed_endpoints,31950
ahvaz_sdm,wire_length_um,563943
ahvaz_sdm_eco,bench_cycles_per_sample,10
ahvaz_sdm_eco,bench_lost_drains,0
ahvaz_sdm_eco,bench_signals_tracked,48
ahvaz_sdm_eco,cell_area_um2,5883.66
ahvaz_sdm_eco,core_area_um2,104905
ahvaz_sdm_eco,die_area_um2,107912
ahvaz_sdm_eco,excepted_endpoints,332
ahvaz_sdm_eco,exceptions,14
ahvaz_sdm_eco,hold_slack_ns,0.011792
ahvaz_sdm_eco,max_delays_ns,0.889
ahvaz_sdm_eco,period_ns,0.889
ahvaz_sdm_eco,power_mw,113.007
ahvaz_sdm_eco,setup_slack_ns,0.007609
ahvaz_sdm_eco,synth_cells,20939
ahvaz_sdm_eco,timed_endpoints,32030
ahvaz_sdm_eco,wire_length_um,593590
corr_tile,bench_cycles_per_sample,10
corr_tile,bench_lost_drains,0
corr_tile,bench_signals_tracked,48
corr_tile,cell_area_um2,2903.14
corr_tile,core_area_um2,5505.12
corr_tile,die_area_um2,5839.29
corr_tile,excepted_endpoints,0
corr_tile,exceptions,2
corr_tile,hold_slack_ns,0.010281
corr_tile,period_ns,0.889
corr_tile,power_mw,5.11303
corr_tile,setup_slack_ns,0.026918
corr_tile,synth_cells,13125
corr_tile,timed_endpoints,19304
corr_tile,wire_length_um,93714.7
