name,figure,value
ptt_chip,bench_candidate_latency_cycles,11
ptt_chip,bench_core_cycles_per_bc,3
ptt_chip,bench_missed_bc,0
ptt_chip,cell_area_um2,666280
ptt_chip,core_area_um2,1.978e+06
ptt_chip,die_area_um2,5.2281e+06
ptt_chip,excepted_endpoints,386
ptt_chip,exceptions,17
ptt_chip,hold_slack_ns,0.054183
ptt_chip,max_delays_ns,38
ptt_chip,period_ns,8.3166
ptt_chip,power_mw,41.0471
ptt_chip,setup_slack_ns,0.522721
ptt_chip,synth_cells,26423
ptt_chip,timed_endpoints,27882
ptt_chip,wire_length_um,2.20719e+06
ptt_chip-veto,bench_candidate_latency_cycles,11
ptt_chip-veto,bench_core_cycles_per_bc,3
ptt_chip-veto,bench_missed_bc,0
ptt_chip-veto,cell_area_um2,671346
ptt_chip-veto,core_area_um2,1.978e+06
ptt_chip-veto,die_area_um2,5.2281e+06
ptt_chip-veto,excepted_endpoints,356
ptt_chip-veto,exceptions,17
ptt_chip-veto,hold_slack_ns,0.052512
ptt_chip-veto,max_delays_ns,38
ptt_chip-veto,period_ns,8.3166
ptt_chip-veto,power_mw,42.1513
ptt_chip-veto,setup_slack_ns,0.365659
ptt_chip-veto,synth_cells,26341
ptt_chip-veto,timed_endpoints,27863
ptt_chip-veto,wire_length_um,2.77814e+06
