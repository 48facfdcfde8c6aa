name,figure,value
rcu,bench_drain_beats_per_cycle,5.061
rcu,bench_drain_latency_cycles,8
rcu,bench_intake_beats_per_cycle,5.106
rcu,cell_area_um2,16805.8
rcu,core_area_um2,67100.7
rcu,die_area_um2,68291.3
rcu,excepted_endpoints,318
rcu,exceptions,11
rcu,hold_slack_ns,0.006144
rcu,max_delays_ns,0.7
rcu,period_ns,0.714
rcu,power_mw,159.739
rcu,setup_slack_ns,0.011852
rcu,synth_cells,76598
rcu,timed_endpoints,104323
rcu,wire_length_um,1.61906e+06
