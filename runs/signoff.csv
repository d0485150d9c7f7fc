name,figure,value
dfe_tile,bench_idle_end_ns,5597
dfe_tile,bench_idle_start_ns,5085
dfe_tile,bench_latency_cycles,283
dfe_tile,bench_load_end_ns,4498
dfe_tile,bench_load_start_ns,2448
dfe_tile,bench_symbols_per_kcycle,7500
dfe_tile,cell_area_um2,3120.48
dfe_tile,core_area_um2,7464.96
dfe_tile,die_area_um2,7842.87
dfe_tile,excepted_endpoints,0
dfe_tile,exceptions,2
dfe_tile,hold_slack_ns,0.007695
dfe_tile,period_ns,1
dfe_tile,power_mw,11.2156
dfe_tile,setup_slack_ns,0.043808
dfe_tile,synth_cells,14822
dfe_tile,timed_endpoints,17134
dfe_tile,wire_length_um,96607.9
dfe_tile_1100,bench_idle_end_ns,5195
dfe_tile_1100,bench_idle_start_ns,4729
dfe_tile_1100,bench_latency_cycles,283
dfe_tile_1100,bench_load_end_ns,4195
dfe_tile_1100,bench_load_start_ns,2329
dfe_tile_1100,bench_symbols_per_kcycle,7500
dfe_tile_1100,cell_area_um2,3180.51
dfe_tile_1100,core_area_um2,7464.96
dfe_tile_1100,die_area_um2,7842.87
dfe_tile_1100,excepted_endpoints,0
dfe_tile_1100,exceptions,2
dfe_tile_1100,hold_slack_ns,0.007588
dfe_tile_1100,period_ns,0.909
dfe_tile_1100,power_mw,12.3622
dfe_tile_1100,setup_slack_ns,0.024194
dfe_tile_1100,synth_cells,14815
dfe_tile_1100,timed_endpoints,17134
dfe_tile_1100,wire_length_um,100601
dfe_tile_1100_eco,bench_idle_end_ns,5195
dfe_tile_1100_eco,bench_idle_start_ns,4729
dfe_tile_1100_eco,bench_latency_cycles,283
dfe_tile_1100_eco,bench_load_end_ns,4195
dfe_tile_1100_eco,bench_load_start_ns,2329
dfe_tile_1100_eco,bench_symbols_per_kcycle,7500
dfe_tile_1100_eco,cell_area_um2,3180.51
dfe_tile_1100_eco,core_area_um2,7464.96
dfe_tile_1100_eco,die_area_um2,7842.87
dfe_tile_1100_eco,excepted_endpoints,0
dfe_tile_1100_eco,exceptions,2
dfe_tile_1100_eco,hold_slack_ns,0.007588
dfe_tile_1100_eco,period_ns,0.909
dfe_tile_1100_eco,power_mw,12.3333
dfe_tile_1100_eco,setup_slack_ns,0.022888
dfe_tile_1100_eco,synth_cells,14815
dfe_tile_1100_eco,timed_endpoints,17134
dfe_tile_1100_eco,wire_length_um,100601
dfe_tile_compact,bench_idle_end_ns,5597
dfe_tile_compact,bench_idle_start_ns,5085
dfe_tile_compact,bench_latency_cycles,283
dfe_tile_compact,bench_load_end_ns,4498
dfe_tile_compact,bench_load_start_ns,2448
dfe_tile_compact,bench_symbols_per_kcycle,7500
dfe_tile_compact,cell_area_um2,3108.49
dfe_tile_compact,core_area_um2,6198.72
dfe_tile_compact,die_area_um2,6543.5
dfe_tile_compact,excepted_endpoints,0
dfe_tile_compact,exceptions,2
dfe_tile_compact,hold_slack_ns,0.00858
dfe_tile_compact,period_ns,1
dfe_tile_compact,power_mw,11.2048
dfe_tile_compact,setup_slack_ns,0.028245
dfe_tile_compact,synth_cells,14822
dfe_tile_compact,timed_endpoints,17134
dfe_tile_compact,wire_length_um,93276.9
dfe_tile_compact_eco,bench_idle_end_ns,5597
dfe_tile_compact_eco,bench_idle_start_ns,5085
dfe_tile_compact_eco,bench_latency_cycles,283
dfe_tile_compact_eco,bench_load_end_ns,4498
dfe_tile_compact_eco,bench_load_start_ns,2448
dfe_tile_compact_eco,bench_symbols_per_kcycle,7500
dfe_tile_compact_eco,cell_area_um2,3108.49
dfe_tile_compact_eco,core_area_um2,6198.72
dfe_tile_compact_eco,die_area_um2,6543.5
dfe_tile_compact_eco,excepted_endpoints,0
dfe_tile_compact_eco,exceptions,2
dfe_tile_compact_eco,hold_slack_ns,0.00858
dfe_tile_compact_eco,period_ns,1
dfe_tile_compact_eco,power_mw,11.1719
dfe_tile_compact_eco,setup_slack_ns,0.024397
dfe_tile_compact_eco,synth_cells,14822
dfe_tile_compact_eco,timed_endpoints,17134
dfe_tile_compact_eco,wire_length_um,93276.9
dfe_tile_eco,bench_idle_end_ns,5597
dfe_tile_eco,bench_idle_start_ns,5085
dfe_tile_eco,bench_latency_cycles,283
dfe_tile_eco,bench_load_end_ns,4498
dfe_tile_eco,bench_load_start_ns,2448
dfe_tile_eco,bench_symbols_per_kcycle,7500
dfe_tile_eco,cell_area_um2,3120.48
dfe_tile_eco,core_area_um2,7464.96
dfe_tile_eco,die_area_um2,7842.87
dfe_tile_eco,excepted_endpoints,0
dfe_tile_eco,exceptions,2
dfe_tile_eco,hold_slack_ns,0.007718
dfe_tile_eco,period_ns,1
dfe_tile_eco,power_mw,11.1627
dfe_tile_eco,setup_slack_ns,0.025012
dfe_tile_eco,synth_cells,14822
dfe_tile_eco,timed_endpoints,17134
dfe_tile_eco,wire_length_um,96607.9
hoiho_dfe,bench_idle_end_ns,5597
hoiho_dfe,bench_idle_start_ns,5085
hoiho_dfe,bench_latency_cycles,283
hoiho_dfe,bench_load_end_ns,4498
hoiho_dfe,bench_load_start_ns,2448
hoiho_dfe,bench_symbols_per_kcycle,7500
hoiho_dfe,cell_area_um2,2625.74
hoiho_dfe,core_area_um2,87381.6
hoiho_dfe,die_area_um2,88736.2
hoiho_dfe,excepted_endpoints,1664
hoiho_dfe,exceptions,12
hoiho_dfe,hold_slack_ns,0.010383
hoiho_dfe,max_delays_ns,1
hoiho_dfe,period_ns,1
hoiho_dfe,power_mw,110.231
hoiho_dfe,setup_slack_ns,0.13437
hoiho_dfe,synth_cells,10413
hoiho_dfe,timed_endpoints,21138
hoiho_dfe,wire_length_um,232223
hoiho_dfe_1100,bench_idle_end_ns,5195
hoiho_dfe_1100,bench_idle_start_ns,4729
hoiho_dfe_1100,bench_latency_cycles,283
hoiho_dfe_1100,bench_load_end_ns,4195
hoiho_dfe_1100,bench_load_start_ns,2329
hoiho_dfe_1100,bench_symbols_per_kcycle,7500
hoiho_dfe_1100,cell_area_um2,2578.43
hoiho_dfe_1100,core_area_um2,87381.6
hoiho_dfe_1100,die_area_um2,88736.2
hoiho_dfe_1100,excepted_endpoints,1664
hoiho_dfe_1100,exceptions,12
hoiho_dfe_1100,hold_slack_ns,0.003621
hoiho_dfe_1100,max_delays_ns,0.909
hoiho_dfe_1100,period_ns,0.909
hoiho_dfe_1100,power_mw,121.319
hoiho_dfe_1100,setup_slack_ns,0.064394
hoiho_dfe_1100,synth_cells,10434
hoiho_dfe_1100,timed_endpoints,21138
hoiho_dfe_1100,wire_length_um,233883
hoiho_dfe_1100_eco,bench_idle_end_ns,5195
hoiho_dfe_1100_eco,bench_idle_start_ns,4729
hoiho_dfe_1100_eco,bench_latency_cycles,283
hoiho_dfe_1100_eco,bench_load_end_ns,4195
hoiho_dfe_1100_eco,bench_load_start_ns,2329
hoiho_dfe_1100_eco,bench_symbols_per_kcycle,7500
hoiho_dfe_1100_eco,cell_area_um2,2578.43
hoiho_dfe_1100_eco,core_area_um2,87381.6
hoiho_dfe_1100_eco,die_area_um2,88736.2
hoiho_dfe_1100_eco,excepted_endpoints,1664
hoiho_dfe_1100_eco,exceptions,12
hoiho_dfe_1100_eco,hold_slack_ns,0.004101
hoiho_dfe_1100_eco,max_delays_ns,0.909
hoiho_dfe_1100_eco,period_ns,0.909
hoiho_dfe_1100_eco,power_mw,120.973
hoiho_dfe_1100_eco,setup_slack_ns,0.013914
hoiho_dfe_1100_eco,synth_cells,10434
hoiho_dfe_1100_eco,timed_endpoints,21138
hoiho_dfe_1100_eco,wire_length_um,233883
hoiho_dfe_1100_metal,bench_idle_end_ns,5195
hoiho_dfe_1100_metal,bench_idle_start_ns,4729
hoiho_dfe_1100_metal,bench_latency_cycles,283
hoiho_dfe_1100_metal,bench_load_end_ns,4195
hoiho_dfe_1100_metal,bench_load_start_ns,2329
hoiho_dfe_1100_metal,bench_symbols_per_kcycle,7500
hoiho_dfe_1100_metal,cell_area_um2,2578.43
hoiho_dfe_1100_metal,core_area_um2,87381.6
hoiho_dfe_1100_metal,die_area_um2,88736.2
hoiho_dfe_1100_metal,excepted_endpoints,1664
hoiho_dfe_1100_metal,exceptions,12
hoiho_dfe_1100_metal,hold_slack_ns,0.004883
hoiho_dfe_1100_metal,max_delays_ns,0.909
hoiho_dfe_1100_metal,period_ns,0.909
hoiho_dfe_1100_metal,power_mw,120.975
hoiho_dfe_1100_metal,setup_slack_ns,0.013868
hoiho_dfe_1100_metal,synth_cells,10460
hoiho_dfe_1100_metal,timed_endpoints,21144
hoiho_dfe_1100_metal,wire_length_um,234873
hoiho_dfe_compact,bench_idle_end_ns,5597
hoiho_dfe_compact,bench_idle_start_ns,5085
hoiho_dfe_compact,bench_latency_cycles,283
hoiho_dfe_compact,bench_load_end_ns,4498
hoiho_dfe_compact,bench_load_start_ns,2448
hoiho_dfe_compact,bench_symbols_per_kcycle,7500
hoiho_dfe_compact,cell_area_um2,2635.09
hoiho_dfe_compact,core_area_um2,71153.4
hoiho_dfe_compact,die_area_um2,72383.1
hoiho_dfe_compact,excepted_endpoints,1664
hoiho_dfe_compact,exceptions,12
hoiho_dfe_compact,hold_slack_ns,0.00727
hoiho_dfe_compact,max_delays_ns,1
hoiho_dfe_compact,period_ns,1
hoiho_dfe_compact,power_mw,110.129
hoiho_dfe_compact,setup_slack_ns,0.122904
hoiho_dfe_compact,synth_cells,10488
hoiho_dfe_compact,timed_endpoints,21144
hoiho_dfe_compact,wire_length_um,220166
hoiho_dfe_compact_eco,bench_idle_end_ns,5597
hoiho_dfe_compact_eco,bench_idle_start_ns,5085
hoiho_dfe_compact_eco,bench_latency_cycles,283
hoiho_dfe_compact_eco,bench_load_end_ns,4498
hoiho_dfe_compact_eco,bench_load_start_ns,2448
hoiho_dfe_compact_eco,bench_symbols_per_kcycle,7500
hoiho_dfe_compact_eco,cell_area_um2,2635.09
hoiho_dfe_compact_eco,core_area_um2,71153.4
hoiho_dfe_compact_eco,die_area_um2,72383.1
hoiho_dfe_compact_eco,excepted_endpoints,1664
hoiho_dfe_compact_eco,exceptions,12
hoiho_dfe_compact_eco,hold_slack_ns,0.00727
hoiho_dfe_compact_eco,max_delays_ns,1
hoiho_dfe_compact_eco,period_ns,1
hoiho_dfe_compact_eco,power_mw,109.866
hoiho_dfe_compact_eco,setup_slack_ns,0.112102
hoiho_dfe_compact_eco,synth_cells,10488
hoiho_dfe_compact_eco,timed_endpoints,21144
hoiho_dfe_compact_eco,wire_length_um,220166
hoiho_dfe_eco,bench_idle_end_ns,5597
hoiho_dfe_eco,bench_idle_start_ns,5085
hoiho_dfe_eco,bench_latency_cycles,283
hoiho_dfe_eco,bench_load_end_ns,4498
hoiho_dfe_eco,bench_load_start_ns,2448
hoiho_dfe_eco,bench_symbols_per_kcycle,7500
hoiho_dfe_eco,cell_area_um2,2625.74
hoiho_dfe_eco,core_area_um2,87381.6
hoiho_dfe_eco,die_area_um2,88736.2
hoiho_dfe_eco,excepted_endpoints,1664
hoiho_dfe_eco,exceptions,12
hoiho_dfe_eco,hold_slack_ns,0.010383
hoiho_dfe_eco,max_delays_ns,1
hoiho_dfe_eco,period_ns,1
hoiho_dfe_eco,power_mw,109.808
hoiho_dfe_eco,setup_slack_ns,0.11829
hoiho_dfe_eco,synth_cells,10413
hoiho_dfe_eco,timed_endpoints,21138
hoiho_dfe_eco,wire_length_um,232223
hoiho_dfe_metal,bench_idle_end_ns,5597
hoiho_dfe_metal,bench_idle_start_ns,5085
hoiho_dfe_metal,bench_latency_cycles,283
hoiho_dfe_metal,bench_load_end_ns,4498
hoiho_dfe_metal,bench_load_start_ns,2448
hoiho_dfe_metal,bench_symbols_per_kcycle,7500
hoiho_dfe_metal,cell_area_um2,2625.74
hoiho_dfe_metal,core_area_um2,87381.6
hoiho_dfe_metal,die_area_um2,88736.2
hoiho_dfe_metal,excepted_endpoints,1664
hoiho_dfe_metal,exceptions,12
hoiho_dfe_metal,hold_slack_ns,0.010383
hoiho_dfe_metal,max_delays_ns,1
hoiho_dfe_metal,period_ns,1
hoiho_dfe_metal,power_mw,109.809
hoiho_dfe_metal,setup_slack_ns,0.11829
hoiho_dfe_metal,synth_cells,10416
hoiho_dfe_metal,timed_endpoints,21144
hoiho_dfe_metal,wire_length_um,233032
