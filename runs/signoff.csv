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
