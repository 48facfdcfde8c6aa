name,figure,value
rcu,bench_drain_beats_per_cycle,5.061
rcu,bench_drain_latency_cycles,8
rcu,bench_intake_beats_per_cycle,5.106
rcu,cell_area_um2,16582.2
rcu,core_area_um2,67100.7
rcu,die_area_um2,68291.3
rcu,excepted_endpoints,290
rcu,exceptions,11
rcu,hold_slack_ns,0.006148
rcu,max_delays_ns,0.7
rcu,period_ns,0.714
rcu,power_mw,159.218
rcu,setup_slack_ns,0.014349
rcu,synth_cells,76877
rcu,timed_endpoints,103947
rcu,wire_length_um,1.61049e+06
rcu_eco,bench_drain_beats_per_cycle,5.061
rcu_eco,bench_drain_latency_cycles,8
rcu_eco,bench_intake_beats_per_cycle,5.106
rcu_eco,cell_area_um2,16614.8
rcu_eco,core_area_um2,67100.7
rcu_eco,die_area_um2,68291.3
rcu_eco,excepted_endpoints,320
rcu_eco,exceptions,11
rcu_eco,hold_slack_ns,0.006145
rcu_eco,max_delays_ns,0.7
rcu_eco,period_ns,0.714
rcu_eco,power_mw,158.849
rcu_eco,setup_slack_ns,0.01259
rcu_eco,synth_cells,76648
rcu_eco,timed_endpoints,103976
rcu_eco,wire_length_um,1.61834e+06
