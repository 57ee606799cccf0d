name,figure,value
rpq,bench_activity_end_ns,3671
rpq,bench_activity_start_ns,457
rpq,bench_cancel_latency_cycles,3
rpq,bench_capture_ops_per_cycle,6
rpq,bench_cycles,6403
rpq,bench_fill_to_replay_cycles,5
rpq,bench_replay_ops_per_cycle,6
rpq,cell_area_um2,10650
rpq,core_area_um2,24894.1
rpq,die_area_um2,25594.7
rpq,excepted_endpoints,16
rpq,exceptions,9
rpq,hold_slack_ns,0.012125
rpq,max_delays_ns,3.2139
rpq,period_ns,1.0713
rpq,power_mw,96.522
rpq,setup_slack_ns,0.069402
rpq,synth_cells,53449
rpq,timed_endpoints,59620
rpq,wire_length_um,726208
rpq_1ghz,bench_activity_end_ns,3427
rpq_1ghz,bench_activity_start_ns,427
rpq_1ghz,bench_cancel_latency_cycles,3
rpq_1ghz,bench_capture_ops_per_cycle,6
rpq_1ghz,bench_cycles,6403
rpq_1ghz,bench_fill_to_replay_cycles,5
rpq_1ghz,bench_replay_ops_per_cycle,6
rpq_1ghz,cell_area_um2,11355.1
rpq_1ghz,core_area_um2,24894.1
rpq_1ghz,die_area_um2,25594.7
rpq_1ghz,excepted_endpoints,16
rpq_1ghz,exceptions,9
rpq_1ghz,hold_slack_ns,0.007498
rpq_1ghz,max_delays_ns,3
rpq_1ghz,period_ns,1
rpq_1ghz,power_mw,103.624
rpq_1ghz,setup_slack_ns,0.053108
rpq_1ghz,synth_cells,53449
rpq_1ghz,timed_endpoints,59740
rpq_1ghz,wire_length_um,708085
rpq_1ghz_m1,bench_activity_end_ns,3427
rpq_1ghz_m1,bench_activity_start_ns,427
rpq_1ghz_m1,bench_cancel_latency_cycles,3
rpq_1ghz_m1,bench_capture_ops_per_cycle,6
rpq_1ghz_m1,bench_cycles,6403
rpq_1ghz_m1,bench_fill_to_replay_cycles,5
rpq_1ghz_m1,bench_replay_ops_per_cycle,6
rpq_1ghz_m1,cell_area_um2,11355.1
rpq_1ghz_m1,core_area_um2,24894.1
rpq_1ghz_m1,die_area_um2,25594.7
rpq_1ghz_m1,excepted_endpoints,16
rpq_1ghz_m1,exceptions,9
rpq_1ghz_m1,hold_slack_ns,0.00742
rpq_1ghz_m1,max_delays_ns,3
rpq_1ghz_m1,period_ns,1
rpq_1ghz_m1,power_mw,103.635
rpq_1ghz_m1,setup_slack_ns,0.053136
rpq_1ghz_m1,synth_cells,53351
rpq_1ghz_m1,timed_endpoints,59740
rpq_1ghz_m1,wire_length_um,710492
rpq_b0,bench_activity_end_ns,3671
rpq_b0,bench_activity_start_ns,457
rpq_b0,bench_cancel_latency_cycles,3
rpq_b0,bench_capture_ops_per_cycle,6
rpq_b0,bench_cycles,6403
rpq_b0,bench_fill_to_replay_cycles,5
rpq_b0,bench_replay_ops_per_cycle,6
rpq_b0,cell_area_um2,10658.2
rpq_b0,core_area_um2,24894.1
rpq_b0,die_area_um2,25594.7
rpq_b0,excepted_endpoints,16
rpq_b0,exceptions,9
rpq_b0,hold_slack_ns,0.006448
rpq_b0,max_delays_ns,3.2139
rpq_b0,period_ns,1.0713
rpq_b0,power_mw,96.5325
rpq_b0,setup_slack_ns,0.069388
rpq_b0,synth_cells,53449
rpq_b0,timed_endpoints,59620
rpq_b0,wire_length_um,726349
rpq_c0,bench_activity_end_ns,3671
rpq_c0,bench_activity_start_ns,457
rpq_c0,bench_cancel_latency_cycles,3
rpq_c0,bench_capture_ops_per_cycle,6
rpq_c0,bench_cycles,6403
rpq_c0,bench_fill_to_replay_cycles,5
rpq_c0,bench_replay_ops_per_cycle,6
rpq_c0,cell_area_um2,10603.6
rpq_c0,core_area_um2,24894.1
rpq_c0,die_area_um2,25594.7
rpq_c0,excepted_endpoints,16
rpq_c0,exceptions,9
rpq_c0,hold_slack_ns,0.008662
rpq_c0,max_delays_ns,3.2139
rpq_c0,period_ns,1.0713
rpq_c0,power_mw,36.8113
rpq_c0,setup_slack_ns,0.05002
rpq_c0,synth_cells,53096
rpq_c0,timed_endpoints,59786
rpq_c0,wire_length_um,705402
