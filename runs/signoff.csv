name,figure,value
ptt_chip,bench_candidate_latency_cycles,11
ptt_chip,bench_core_cycles_per_bc,3
ptt_chip,bench_missed_bc,0
ptt_chip,cell_area_um2,679803
ptt_chip,core_area_um2,1.978e+06
ptt_chip,die_area_um2,5.2281e+06
ptt_chip,excepted_endpoints,396
ptt_chip,exceptions,17
ptt_chip,hold_slack_ns,0.051429
ptt_chip,max_delays_ns,38
ptt_chip,period_ns,8.3166
ptt_chip,power_mw,73.5053
ptt_chip,setup_slack_ns,0.096111
ptt_chip,synth_cells,26532
ptt_chip,timed_endpoints,32810
ptt_chip,wire_length_um,2.78985e+06
ptt_chip-parity,bench_candidate_latency_cycles,11
ptt_chip-parity,bench_core_cycles_per_bc,3
ptt_chip-parity,bench_missed_bc,0
ptt_chip-parity,cell_area_um2,684589
ptt_chip-parity,core_area_um2,1.978e+06
ptt_chip-parity,die_area_um2,5.2281e+06
ptt_chip-parity,excepted_endpoints,396
ptt_chip-parity,exceptions,17
ptt_chip-parity,hold_slack_ns,0.051221
ptt_chip-parity,max_delays_ns,38
ptt_chip-parity,period_ns,8.3166
ptt_chip-parity,power_mw,73.8333
ptt_chip-parity,setup_slack_ns,0.084985
ptt_chip-parity,synth_cells,26859
ptt_chip-parity,timed_endpoints,32926
ptt_chip-parity,wire_length_um,2.82561e+06
