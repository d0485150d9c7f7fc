name,figure,value
dfe_tile,bench_idle_end_ns,5597
dfe_tile,bench_idle_start_ns,5085
dfe_tile,bench_latency_cycles,283
dfe_tile,bench_load_end_ns,4498
dfe_tile,bench_load_start_ns,2448
dfe_tile,bench_symbols_per_kcycle,7500
dfe_tile,cell_area_um2,3076.89
dfe_tile,core_area_um2,7464.96
dfe_tile,die_area_um2,7842.87
dfe_tile,excepted_endpoints,0
dfe_tile,exceptions,2
dfe_tile,hold_slack_ns,0.009733
dfe_tile,period_ns,1
dfe_tile,power_mw,11.235
dfe_tile,setup_slack_ns,0.042372
dfe_tile,synth_cells,14822
dfe_tile,timed_endpoints,17134
dfe_tile,wire_length_um,95959.6
dfe_tile_1100,bench_idle_end_ns,5195
dfe_tile_1100,bench_idle_start_ns,4729
dfe_tile_1100,bench_latency_cycles,283
dfe_tile_1100,bench_load_end_ns,4195
dfe_tile_1100,bench_load_start_ns,2329
dfe_tile_1100,bench_symbols_per_kcycle,7500
dfe_tile_1100,cell_area_um2,3131.97
dfe_tile_1100,core_area_um2,7464.96
dfe_tile_1100,die_area_um2,7842.87
dfe_tile_1100,excepted_endpoints,0
dfe_tile_1100,exceptions,2
dfe_tile_1100,hold_slack_ns,0.007583
dfe_tile_1100,period_ns,0.909
dfe_tile_1100,power_mw,12.3358
dfe_tile_1100,setup_slack_ns,0.025524
dfe_tile_1100,synth_cells,14815
dfe_tile_1100,timed_endpoints,17134
dfe_tile_1100,wire_length_um,98277.6
dfe_tile_1100_eco,bench_idle_end_ns,5195
dfe_tile_1100_eco,bench_idle_start_ns,4729
dfe_tile_1100_eco,bench_latency_cycles,283
dfe_tile_1100_eco,bench_load_end_ns,4195
dfe_tile_1100_eco,bench_load_start_ns,2329
dfe_tile_1100_eco,bench_symbols_per_kcycle,7500
dfe_tile_1100_eco,cell_area_um2,3131.97
dfe_tile_1100_eco,core_area_um2,7464.96
dfe_tile_1100_eco,die_area_um2,7842.87
dfe_tile_1100_eco,excepted_endpoints,0
dfe_tile_1100_eco,exceptions,2
dfe_tile_1100_eco,hold_slack_ns,0.007583
dfe_tile_1100_eco,period_ns,0.909
dfe_tile_1100_eco,power_mw,12.2856
dfe_tile_1100_eco,setup_slack_ns,0.023152
dfe_tile_1100_eco,synth_cells,14815
dfe_tile_1100_eco,timed_endpoints,17134
dfe_tile_1100_eco,wire_length_um,98277.6
dfe_tile_eco,bench_idle_end_ns,5597
dfe_tile_eco,bench_idle_start_ns,5085
dfe_tile_eco,bench_latency_cycles,283
dfe_tile_eco,bench_load_end_ns,4498
dfe_tile_eco,bench_load_start_ns,2448
dfe_tile_eco,bench_symbols_per_kcycle,7500
dfe_tile_eco,cell_area_um2,3076.89
dfe_tile_eco,core_area_um2,7464.96
dfe_tile_eco,die_area_um2,7842.87
dfe_tile_eco,excepted_endpoints,0
dfe_tile_eco,exceptions,2
dfe_tile_eco,hold_slack_ns,0.009733
dfe_tile_eco,period_ns,1
dfe_tile_eco,power_mw,11.1855
dfe_tile_eco,setup_slack_ns,0.024673
dfe_tile_eco,synth_cells,14822
dfe_tile_eco,timed_endpoints,17134
dfe_tile_eco,wire_length_um,95959.6
hoiho_dfe,bench_idle_end_ns,5597
hoiho_dfe,bench_idle_start_ns,5085
hoiho_dfe,bench_latency_cycles,283
hoiho_dfe,bench_load_end_ns,4498
hoiho_dfe,bench_load_start_ns,2448
hoiho_dfe,bench_symbols_per_kcycle,7500
hoiho_dfe,cell_area_um2,2534.44
hoiho_dfe,core_area_um2,87381.6
hoiho_dfe,die_area_um2,88736.2
hoiho_dfe,excepted_endpoints,1664
hoiho_dfe,exceptions,12
hoiho_dfe,hold_slack_ns,0.008911
hoiho_dfe,max_delays_ns,1
hoiho_dfe,period_ns,1
hoiho_dfe,power_mw,110.205
hoiho_dfe,setup_slack_ns,0.124561
hoiho_dfe,synth_cells,10413
hoiho_dfe,timed_endpoints,21138
hoiho_dfe,wire_length_um,232860
hoiho_dfe_1100,bench_idle_end_ns,5195
hoiho_dfe_1100,bench_idle_start_ns,4729
hoiho_dfe_1100,bench_latency_cycles,283
hoiho_dfe_1100,bench_load_end_ns,4195
hoiho_dfe_1100,bench_load_start_ns,2329
hoiho_dfe_1100,bench_symbols_per_kcycle,7500
hoiho_dfe_1100,cell_area_um2,2581.8
hoiho_dfe_1100,core_area_um2,87381.6
hoiho_dfe_1100,die_area_um2,88736.2
hoiho_dfe_1100,excepted_endpoints,1664
hoiho_dfe_1100,exceptions,12
hoiho_dfe_1100,hold_slack_ns,0.009536
hoiho_dfe_1100,max_delays_ns,0.909
hoiho_dfe_1100,period_ns,0.909
hoiho_dfe_1100,power_mw,121.327
hoiho_dfe_1100,setup_slack_ns,0.042052
hoiho_dfe_1100,synth_cells,10434
hoiho_dfe_1100,timed_endpoints,21138
hoiho_dfe_1100,wire_length_um,233451
hoiho_dfe_1100_eco,bench_idle_end_ns,5195
hoiho_dfe_1100_eco,bench_idle_start_ns,4729
hoiho_dfe_1100_eco,bench_latency_cycles,283
hoiho_dfe_1100_eco,bench_load_end_ns,4195
hoiho_dfe_1100_eco,bench_load_start_ns,2329
hoiho_dfe_1100_eco,bench_symbols_per_kcycle,7500
hoiho_dfe_1100_eco,cell_area_um2,2581.8
hoiho_dfe_1100_eco,core_area_um2,87381.6
hoiho_dfe_1100_eco,die_area_um2,88736.2
hoiho_dfe_1100_eco,excepted_endpoints,1664
hoiho_dfe_1100_eco,exceptions,12
hoiho_dfe_1100_eco,hold_slack_ns,0.009536
hoiho_dfe_1100_eco,max_delays_ns,0.909
hoiho_dfe_1100_eco,period_ns,0.909
hoiho_dfe_1100_eco,power_mw,120.82
hoiho_dfe_1100_eco,setup_slack_ns,0.021494
hoiho_dfe_1100_eco,synth_cells,10434
hoiho_dfe_1100_eco,timed_endpoints,21138
hoiho_dfe_1100_eco,wire_length_um,233451
hoiho_dfe_eco,bench_idle_end_ns,5597
hoiho_dfe_eco,bench_idle_start_ns,5085
hoiho_dfe_eco,bench_latency_cycles,283
hoiho_dfe_eco,bench_load_end_ns,4498
hoiho_dfe_eco,bench_load_start_ns,2448
hoiho_dfe_eco,bench_symbols_per_kcycle,7500
hoiho_dfe_eco,cell_area_um2,2534.44
hoiho_dfe_eco,core_area_um2,87381.6
hoiho_dfe_eco,die_area_um2,88736.2
hoiho_dfe_eco,excepted_endpoints,1664
hoiho_dfe_eco,exceptions,12
hoiho_dfe_eco,hold_slack_ns,0.008911
hoiho_dfe_eco,max_delays_ns,1
hoiho_dfe_eco,period_ns,1
hoiho_dfe_eco,power_mw,109.793
hoiho_dfe_eco,setup_slack_ns,0.085069
hoiho_dfe_eco,synth_cells,10413
hoiho_dfe_eco,timed_endpoints,21138
hoiho_dfe_eco,wire_length_um,232860
