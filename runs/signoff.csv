name,figure,value
sunshine_dfa,bench_accept_bytes_per_cycle,3.93
sunshine_dfa,bench_accept_rate_percent,2.51
sunshine_dfa,bench_bank_max_percent,12.93
sunshine_dfa,bench_bytes_per_cycle,3.818
sunshine_dfa,bench_loop_cycles,7
sunshine_dfa,bench_whole_accept_bytes_per_cycle,3.481
sunshine_dfa,bench_whole_bytes_per_cycle,3.378
sunshine_dfa,cell_area_um2,11838.3
sunshine_dfa,core_area_um2,92387.5
sunshine_dfa,die_area_um2,93710.8
sunshine_dfa,excepted_endpoints,59726
sunshine_dfa,exceptions,15
sunshine_dfa,hold_slack_ns,0.008783
sunshine_dfa,max_delays_ns,11
sunshine_dfa,period_ns,1.111
sunshine_dfa,power_mw,78.3382
sunshine_dfa,setup_slack_ns,0.146242
sunshine_dfa,synth_cells,59816
sunshine_dfa,timed_endpoints,96280
sunshine_dfa,wire_length_um,647244
sunshine_dfa_1ghz,bench_accept_bytes_per_cycle,3.928
sunshine_dfa_1ghz,bench_accept_rate_percent,2.51
sunshine_dfa_1ghz,bench_bank_max_percent,12.93
sunshine_dfa_1ghz,bench_bytes_per_cycle,3.83
sunshine_dfa_1ghz,bench_loop_cycles,7
sunshine_dfa_1ghz,bench_whole_accept_bytes_per_cycle,3.47
sunshine_dfa_1ghz,bench_whole_bytes_per_cycle,3.391
sunshine_dfa_1ghz,cell_area_um2,12215.8
sunshine_dfa_1ghz,core_area_um2,92387.5
sunshine_dfa_1ghz,die_area_um2,93710.8
sunshine_dfa_1ghz,excepted_endpoints,59726
sunshine_dfa_1ghz,exceptions,15
sunshine_dfa_1ghz,hold_slack_ns,0.008718
sunshine_dfa_1ghz,max_delays_ns,10.9
sunshine_dfa_1ghz,period_ns,1
sunshine_dfa_1ghz,power_mw,83.1778
sunshine_dfa_1ghz,setup_slack_ns,0.138352
sunshine_dfa_1ghz,synth_cells,60755
sunshine_dfa_1ghz,timed_endpoints,96280
sunshine_dfa_1ghz,wire_length_um,713659
sunshine_dfa_eco,bench_accept_bytes_per_cycle,3.93
sunshine_dfa_eco,bench_accept_rate_percent,2.51
sunshine_dfa_eco,bench_bank_max_percent,12.93
sunshine_dfa_eco,bench_bytes_per_cycle,3.818
sunshine_dfa_eco,bench_loop_cycles,7
sunshine_dfa_eco,bench_whole_accept_bytes_per_cycle,3.481
sunshine_dfa_eco,bench_whole_bytes_per_cycle,3.378
sunshine_dfa_eco,cell_area_um2,11871.6
sunshine_dfa_eco,core_area_um2,92387.5
sunshine_dfa_eco,die_area_um2,93710.8
sunshine_dfa_eco,excepted_endpoints,59726
sunshine_dfa_eco,exceptions,15
sunshine_dfa_eco,hold_slack_ns,0.00906
sunshine_dfa_eco,max_delays_ns,11
sunshine_dfa_eco,period_ns,1.111
sunshine_dfa_eco,power_mw,78.4836
sunshine_dfa_eco,setup_slack_ns,0.152032
sunshine_dfa_eco,synth_cells,59816
sunshine_dfa_eco,timed_endpoints,96280
sunshine_dfa_eco,wire_length_um,648166
