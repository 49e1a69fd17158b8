name,figure,value
ahvaz_sdm,bench_cycles_per_sample,10
ahvaz_sdm,bench_lost_drains,0
ahvaz_sdm,bench_signals_tracked,48
ahvaz_sdm,cell_area_um2,5322.57
ahvaz_sdm,core_area_um2,104905
ahvaz_sdm,die_area_um2,107912
ahvaz_sdm,excepted_endpoints,332
ahvaz_sdm,exceptions,14
ahvaz_sdm,hold_slack_ns,0.001911
ahvaz_sdm,max_delays_ns,0.889
ahvaz_sdm,period_ns,0.889
ahvaz_sdm,power_mw,98.4354
ahvaz_sdm,setup_slack_ns,0.020873
ahvaz_sdm,synth_cells,20910
ahvaz_sdm,timed_endpoints,32030
ahvaz_sdm,wire_length_um,547126
corr_tile,bench_cycles_per_sample,10
corr_tile,bench_lost_drains,0
corr_tile,bench_signals_tracked,48
corr_tile,cell_area_um2,2752.59
corr_tile,core_area_um2,5505.12
corr_tile,die_area_um2,5839.29
corr_tile,excepted_endpoints,0
corr_tile,exceptions,2
corr_tile,hold_slack_ns,0.005593
corr_tile,period_ns,0.889
corr_tile,power_mw,4.01384
corr_tile,setup_slack_ns,0.046182
corr_tile,synth_cells,12035
corr_tile,timed_endpoints,19354
corr_tile,wire_length_um,85829.3
