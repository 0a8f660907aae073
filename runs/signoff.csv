name,figure,value
sunshine_dfa,bench_accept_bytes_per_cycle,3.921
sunshine_dfa,bench_accept_rate_percent,2.51
sunshine_dfa,bench_bank_max_percent,12.93
sunshine_dfa,bench_bytes_per_cycle,3.804
sunshine_dfa,bench_loop_cycles,7
sunshine_dfa,bench_whole_accept_bytes_per_cycle,3.483
sunshine_dfa,bench_whole_bytes_per_cycle,3.364
sunshine_dfa,cell_area_um2,11829.3
sunshine_dfa,core_area_um2,92387.5
sunshine_dfa,die_area_um2,93710.8
sunshine_dfa,excepted_endpoints,404
sunshine_dfa,exceptions,14
sunshine_dfa,hold_slack_ns,0.007981
sunshine_dfa,max_delays_ns,1
sunshine_dfa,period_ns,1.111
sunshine_dfa,power_mw,78.4236
sunshine_dfa,setup_slack_ns,0.151032
sunshine_dfa,synth_cells,59507
sunshine_dfa,timed_endpoints,76506
sunshine_dfa,wire_length_um,665099
sunshine_dfa_1ghz,bench_accept_bytes_per_cycle,3.919
sunshine_dfa_1ghz,bench_accept_rate_percent,2.51
sunshine_dfa_1ghz,bench_bank_max_percent,12.93
sunshine_dfa_1ghz,bench_bytes_per_cycle,3.814
sunshine_dfa_1ghz,bench_loop_cycles,7
sunshine_dfa_1ghz,bench_whole_accept_bytes_per_cycle,3.46
sunshine_dfa_1ghz,bench_whole_bytes_per_cycle,3.366
sunshine_dfa_1ghz,cell_area_um2,12072.6
sunshine_dfa_1ghz,core_area_um2,92387.5
sunshine_dfa_1ghz,die_area_um2,93710.8
sunshine_dfa_1ghz,excepted_endpoints,404
sunshine_dfa_1ghz,exceptions,14
sunshine_dfa_1ghz,hold_slack_ns,0.00855
sunshine_dfa_1ghz,max_delays_ns,0.9
sunshine_dfa_1ghz,period_ns,1
sunshine_dfa_1ghz,power_mw,83.358
sunshine_dfa_1ghz,setup_slack_ns,0.113651
sunshine_dfa_1ghz,synth_cells,60757
sunshine_dfa_1ghz,timed_endpoints,76506
sunshine_dfa_1ghz,wire_length_um,697194
sunshine_dfa_eco,bench_accept_bytes_per_cycle,3.921
sunshine_dfa_eco,bench_accept_rate_percent,2.51
sunshine_dfa_eco,bench_bank_max_percent,12.93
sunshine_dfa_eco,bench_bytes_per_cycle,3.804
sunshine_dfa_eco,bench_loop_cycles,7
sunshine_dfa_eco,bench_whole_accept_bytes_per_cycle,3.483
sunshine_dfa_eco,bench_whole_bytes_per_cycle,3.364
sunshine_dfa_eco,cell_area_um2,11870.2
sunshine_dfa_eco,core_area_um2,92387.5
sunshine_dfa_eco,die_area_um2,93710.8
sunshine_dfa_eco,excepted_endpoints,404
sunshine_dfa_eco,exceptions,14
sunshine_dfa_eco,hold_slack_ns,0.009471
sunshine_dfa_eco,max_delays_ns,1
sunshine_dfa_eco,period_ns,1.111
sunshine_dfa_eco,power_mw,78.6054
sunshine_dfa_eco,setup_slack_ns,0.154457
sunshine_dfa_eco,synth_cells,59507
sunshine_dfa_eco,timed_endpoints,76506
sunshine_dfa_eco,wire_length_um,666152
