name,figure,value
vsu,bench_cycles,3216
vsu,bench_decision_latency_max,7
vsu,bench_decisions_per_kcycle,2000
vsu,bench_drains_per_kcycle,1000
vsu,cell_area_um2,7206.91
vsu,core_area_um2,21179.8
vsu,die_area_um2,22490.8
vsu,excepted_endpoints,44
vsu,exceptions,10
vsu,hold_slack_ns,0.012107
vsu,max_delays_ns,1
vsu,period_ns,1.111
vsu,power_mw,81.9384
vsu,setup_slack_ns,0.032606
vsu,synth_cells,41512
vsu,timed_endpoints,32900
vsu,wire_length_um,380565
vsu-eco1,bench_cycles,3291
vsu-eco1,bench_decision_latency_max,7
vsu-eco1,bench_decisions_per_kcycle,2000
vsu-eco1,bench_drains_per_kcycle,1000
vsu-eco1,cell_area_um2,7222.39
vsu-eco1,core_area_um2,21179.8
vsu-eco1,die_area_um2,22490.8
vsu-eco1,eco_cells_changed,152
vsu-eco1,excepted_endpoints,44
vsu-eco1,exceptions,10
vsu-eco1,hold_slack_ns,0.011999
vsu-eco1,max_delays_ns,1
vsu-eco1,period_ns,1.111
vsu-eco1,power_mw,82.0095
vsu-eco1,setup_slack_ns,0.032606
vsu-eco1,synth_cells,41686
vsu-eco1,timed_endpoints,32924
vsu-eco1,wire_length_um,381944
vsu-eco2,bench_cycles,3291
vsu-eco2,bench_decision_latency_max,7
vsu-eco2,bench_decisions_per_kcycle,2000
vsu-eco2,bench_drains_per_kcycle,1000
vsu-eco2,cell_area_um2,7261.73
vsu-eco2,core_area_um2,21179.8
vsu-eco2,die_area_um2,22490.8
vsu-eco2,eco_cells_changed,288
vsu-eco2,excepted_endpoints,44
vsu-eco2,exceptions,10
vsu-eco2,hold_slack_ns,0.012145
vsu-eco2,max_delays_ns,1
vsu-eco2,period_ns,1.111
vsu-eco2,power_mw,82.0494
vsu-eco2,setup_slack_ns,0.032567
vsu-eco2,synth_cells,41980
vsu-eco2,timed_endpoints,32948
vsu-eco2,wire_length_um,388443
vsu1g,bench_cycles,3203
vsu1g,bench_decision_latency_max,7
vsu1g,bench_decisions_per_kcycle,2000
vsu1g,bench_drains_per_kcycle,1000
vsu1g,cell_area_um2,7339.64
vsu1g,core_area_um2,21179.8
vsu1g,die_area_um2,22490.8
vsu1g,excepted_endpoints,44
vsu1g,exceptions,10
vsu1g,hold_slack_ns,0.010679
vsu1g,max_delays_ns,1
vsu1g,period_ns,1
vsu1g,power_mw,87.0629
vsu1g,setup_slack_ns,0.027685
vsu1g,synth_cells,43244
vsu1g,timed_endpoints,32822
vsu1g,wire_length_um,383252
