name,figure,value
sunshine_dfa,bench_accept_bytes_per_cycle,3.921
sunshine_dfa,bench_accept_rate_percent,2.51
sunshine_dfa,bench_bank_max_percent,12.93
sunshine_dfa,bench_bytes_per_cycle,3.804
sunshine_dfa,bench_loop_cycles,7
sunshine_dfa,bench_whole_accept_bytes_per_cycle,3.483
sunshine_dfa,bench_whole_bytes_per_cycle,3.364
sunshine_dfa,cell_area_um2,12474
sunshine_dfa,core_area_um2,92387.5
sunshine_dfa,die_area_um2,93710.8
sunshine_dfa,excepted_endpoints,404
sunshine_dfa,exceptions,14
sunshine_dfa,hold_slack_ns,0.007987
sunshine_dfa,max_delays_ns,1
sunshine_dfa,period_ns,1.111
sunshine_dfa,power_mw,78.5692
sunshine_dfa,setup_slack_ns,0.156997
sunshine_dfa,synth_cells,59626
sunshine_dfa,timed_endpoints,76488
sunshine_dfa,wire_length_um,696598
