name,figure,value
rcu,bench_drain_beats_per_cycle,5.061
rcu,bench_drain_latency_cycles,8
rcu,bench_intake_beats_per_cycle,5.106
rcu,cell_area_um2,16753.1
rcu,core_area_um2,67100.7
rcu,die_area_um2,68291.3
rcu,excepted_endpoints,318
rcu,exceptions,11
rcu,hold_slack_ns,0.006001
rcu,max_delays_ns,0.7
rcu,period_ns,0.714
rcu,power_mw,159.888
rcu,setup_slack_ns,0.012025
rcu,synth_cells,76684
rcu,timed_endpoints,104319
rcu,wire_length_um,1.61818e+06
