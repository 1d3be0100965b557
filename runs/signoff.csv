name,figure,value
rdc,bench_cycles,38095
rdc,bench_decisions_per_cycle,2
rdc,bench_loop_latency_cycles,12
rdc,bench_replay_decisions_per_cycle,2
rdc,cell_area_um2,8410.85
rdc,core_area_um2,34849.6
rdc,die_area_um2,36578.9
rdc,excepted_endpoints,0
rdc,exceptions,3
rdc,hold_slack_ns,0.007392
rdc,period_ns,1.111
rdc,power_mw,85.3826
rdc,setup_slack_ns,0.042467
rdc,synth_cells,52529
rdc,timed_endpoints,39523
rdc,wire_length_um,489322
rdc-alone,bench_cycles,38095
rdc-alone,bench_decisions_per_cycle,2
rdc-alone,bench_loop_latency_cycles,12
rdc-alone,bench_replay_decisions_per_cycle,2
rdc-alone,cell_area_um2,8382.14
rdc-alone,core_area_um2,34849.6
rdc-alone,die_area_um2,36578.9
rdc-alone,excepted_endpoints,0
rdc-alone,exceptions,3
rdc-alone,hold_slack_ns,0.004598
rdc-alone,period_ns,1.111
rdc-alone,power_mw,85.6825
rdc-alone,setup_slack_ns,0.02873
rdc-alone,synth_cells,51674
rdc-alone,timed_endpoints,39523
rdc-alone,wire_length_um,487293
rdc_929,bench_cycles,38095
rdc_929,bench_decisions_per_cycle,2
rdc_929,bench_loop_latency_cycles,12
rdc_929,bench_replay_decisions_per_cycle,2
rdc_929,cell_area_um2,8410.85
rdc_929,core_area_um2,34849.6
rdc_929,die_area_um2,36578.9
rdc_929,excepted_endpoints,0
rdc_929,exceptions,3
rdc_929,hold_slack_ns,0.007392
rdc_929,period_ns,1.076
rdc_929,power_mw,87.0812
rdc_929,setup_slack_ns,0.025532
rdc_929,synth_cells,52529
rdc_929,timed_endpoints,39523
rdc_929,wire_length_um,489322
rdc_929_eco1,bench_cycles,38095
rdc_929_eco1,bench_decisions_per_cycle,2
rdc_929_eco1,bench_loop_latency_cycles,12
rdc_929_eco1,bench_replay_decisions_per_cycle,2
rdc_929_eco1,cell_area_um2,8417.65
rdc_929_eco1,core_area_um2,34849.6
rdc_929_eco1,die_area_um2,36578.9
rdc_929_eco1,excepted_endpoints,0
rdc_929_eco1,exceptions,3
rdc_929_eco1,hold_slack_ns,0.007388
rdc_929_eco1,period_ns,1.076
rdc_929_eco1,power_mw,87.0885
rdc_929_eco1,setup_slack_ns,0.025537
rdc_929_eco1,synth_cells,55092
rdc_929_eco1,timed_endpoints,39548
rdc_929_eco1,wire_length_um,489735
rdc_eco1,bench_cycles,38095
rdc_eco1,bench_decisions_per_cycle,2
rdc_eco1,bench_loop_latency_cycles,12
rdc_eco1,bench_replay_decisions_per_cycle,2
rdc_eco1,cell_area_um2,8417.65
rdc_eco1,core_area_um2,34849.6
rdc_eco1,die_area_um2,36578.9
rdc_eco1,excepted_endpoints,0
rdc_eco1,exceptions,3
rdc_eco1,hold_slack_ns,0.007388
rdc_eco1,period_ns,1.111
rdc_eco1,power_mw,85.3897
rdc_eco1,setup_slack_ns,0.042472
rdc_eco1,synth_cells,55092
rdc_eco1,timed_endpoints,39548
rdc_eco1,wire_length_um,489735
