name,figure,value
vsu,bench_cycles,3364
vsu,bench_decision_latency_max,7
vsu,bench_decisions_per_kcycle,2000
vsu,bench_drains_per_kcycle,1000
vsu,cell_area_um2,7682.96
vsu,core_area_um2,21179.8
vsu,die_area_um2,22490.8
vsu,excepted_endpoints,44
vsu,exceptions,10
vsu,hold_slack_ns,0.005035
vsu,max_delays_ns,1.8
vsu,period_ns,1.111
vsu,power_mw,82.1965
vsu,setup_slack_ns,0.022553
vsu,synth_cells,41814
vsu,timed_endpoints,32892
vsu,wire_length_um,378092
vsu-eco1,bench_cycles,3235
vsu-eco1,bench_decision_latency_max,7
vsu-eco1,bench_decisions_per_kcycle,2000
vsu-eco1,bench_drains_per_kcycle,1000
vsu-eco1,cell_area_um2,7698.4
vsu-eco1,core_area_um2,21179.8
vsu-eco1,die_area_um2,22490.8
vsu-eco1,eco_cells_changed,151
vsu-eco1,excepted_endpoints,44
vsu-eco1,exceptions,10
vsu-eco1,hold_slack_ns,0.004488
vsu-eco1,max_delays_ns,1.8
vsu-eco1,period_ns,1.111
vsu-eco1,power_mw,82.275
vsu-eco1,setup_slack_ns,0.022559
vsu-eco1,synth_cells,41693
vsu-eco1,timed_endpoints,32916
vsu-eco1,wire_length_um,379278
vsu-eco2,bench_cycles,3235
vsu-eco2,bench_decision_latency_max,7
vsu-eco2,bench_decisions_per_kcycle,2000
vsu-eco2,bench_drains_per_kcycle,1000
vsu-eco2,cell_area_um2,7738.99
vsu-eco2,core_area_um2,21179.8
vsu-eco2,die_area_um2,22490.8
vsu-eco2,eco_cells_changed,297
vsu-eco2,excepted_endpoints,44
vsu-eco2,exceptions,10
vsu-eco2,hold_slack_ns,0.005129
vsu-eco2,max_delays_ns,1.8
vsu-eco2,period_ns,1.111
vsu-eco2,power_mw,82.3195
vsu-eco2,setup_slack_ns,0.006054
vsu-eco2,synth_cells,42193
vsu-eco2,timed_endpoints,32940
vsu-eco2,wire_length_um,386353
vsu1g,bench_cycles,3234
vsu1g,bench_decision_latency_max,7
vsu1g,bench_decisions_per_kcycle,2000
vsu1g,bench_drains_per_kcycle,1000
vsu1g,cell_area_um2,7661.86
vsu1g,core_area_um2,21179.8
vsu1g,die_area_um2,22490.8
vsu1g,excepted_endpoints,44
vsu1g,exceptions,10
vsu1g,hold_slack_ns,0.02045
vsu1g,max_delays_ns,1.7
vsu1g,period_ns,1
vsu1g,power_mw,87.0307
vsu1g,setup_slack_ns,0.043677
vsu1g,synth_cells,43092
vsu1g,timed_endpoints,32814
vsu1g,wire_length_um,385574
