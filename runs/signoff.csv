name,figure,value
corr_tile,bench_cycles_per_sample,10
corr_tile,bench_lost_drains,0
corr_tile,bench_signals_tracked,48
corr_tile,cell_area_um2,2903.36
corr_tile,core_area_um2,5505.12
corr_tile,die_area_um2,5839.29
corr_tile,excepted_endpoints,0
corr_tile,exceptions,2
corr_tile,hold_slack_ns,0.010281
corr_tile,period_ns,0.889
corr_tile,power_mw,5.10047
corr_tile,setup_slack_ns,0.026918
corr_tile,synth_cells,13125
corr_tile,timed_endpoints,19304
corr_tile,wire_length_um,93715
