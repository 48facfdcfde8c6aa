name,figure,value
rcu,bench_drain_beats_per_cycle,5.061
rcu,bench_drain_latency_cycles,8
rcu,bench_intake_beats_per_cycle,5.106
rcu,cell_area_um2,17493.2
rcu,core_area_um2,67100.7
rcu,die_area_um2,68291.3
rcu,excepted_endpoints,290
rcu,exceptions,11
rcu,hold_slack_ns,0.004685
rcu,max_delays_ns,0.7
rcu,period_ns,0.714
rcu,power_mw,168.495
rcu,setup_slack_ns,0.01427
rcu,synth_cells,77761
rcu,timed_endpoints,103867
rcu,wire_length_um,1.64404e+06
