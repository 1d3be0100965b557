name,figure,value
rdc,bench_cycles,38095
rdc,bench_decisions_per_cycle,2
rdc,bench_loop_latency_cycles,12
rdc,bench_replay_decisions_per_cycle,2
rdc,cell_area_um2,8388.76
rdc,core_area_um2,34849.6
rdc,die_area_um2,36578.9
rdc,excepted_endpoints,0
rdc,exceptions,4
rdc,hold_slack_ns,0.013266
rdc,period_ns,1.111
rdc,power_mw,83.5802
rdc,setup_slack_ns,0.031815
rdc,synth_cells,53488
rdc,timed_endpoints,32106
rdc,wire_length_um,400668
