name,figure,value
rpq,bench_activity_end_ns,3671
rpq,bench_activity_start_ns,457
rpq,bench_cancel_latency_cycles,3
rpq,bench_capture_ops_per_cycle,6
rpq,bench_cycles,6403
rpq,bench_fill_to_replay_cycles,5
rpq,bench_replay_ops_per_cycle,6
rpq,cell_area_um2,10866.1
rpq,core_area_um2,24894.1
rpq,die_area_um2,25594.7
rpq,excepted_endpoints,16
rpq,exceptions,9
rpq,hold_slack_ns,0.012009
rpq,max_delays_ns,3.2139
rpq,period_ns,1.0713
rpq,power_mw,96.5212
rpq,setup_slack_ns,0.061913
rpq,synth_cells,55457
rpq,timed_endpoints,60915
rpq,wire_length_um,698320
rpq_1ghz,bench_activity_end_ns,3427
rpq_1ghz,bench_activity_start_ns,427
rpq_1ghz,bench_cancel_latency_cycles,3
rpq_1ghz,bench_capture_ops_per_cycle,6
rpq_1ghz,bench_cycles,6403
rpq_1ghz,bench_fill_to_replay_cycles,5
rpq_1ghz,bench_replay_ops_per_cycle,6
rpq_1ghz,cell_area_um2,11684
rpq_1ghz,core_area_um2,24894.1
rpq_1ghz,die_area_um2,25594.7
rpq_1ghz,excepted_endpoints,16
rpq_1ghz,exceptions,9
rpq_1ghz,hold_slack_ns,0.008809
rpq_1ghz,max_delays_ns,3
rpq_1ghz,period_ns,1
rpq_1ghz,power_mw,103.917
rpq_1ghz,setup_slack_ns,0.038308
rpq_1ghz,synth_cells,55457
rpq_1ghz,timed_endpoints,61035
rpq_1ghz,wire_length_um,688784
rpq_1ghz_m1,bench_activity_end_ns,3427
rpq_1ghz_m1,bench_activity_start_ns,427
rpq_1ghz_m1,bench_cancel_latency_cycles,3
rpq_1ghz_m1,bench_capture_ops_per_cycle,6
rpq_1ghz_m1,bench_cycles,6403
rpq_1ghz_m1,bench_fill_to_replay_cycles,5
rpq_1ghz_m1,bench_replay_ops_per_cycle,6
rpq_1ghz_m1,cell_area_um2,11684
rpq_1ghz_m1,core_area_um2,24894.1
rpq_1ghz_m1,die_area_um2,25594.7
rpq_1ghz_m1,excepted_endpoints,16
rpq_1ghz_m1,exceptions,9
rpq_1ghz_m1,hold_slack_ns,0.008572
rpq_1ghz_m1,max_delays_ns,3
rpq_1ghz_m1,period_ns,1
rpq_1ghz_m1,power_mw,103.924
rpq_1ghz_m1,setup_slack_ns,0.038753
rpq_1ghz_m1,synth_cells,54717
rpq_1ghz_m1,timed_endpoints,61035
rpq_1ghz_m1,wire_length_um,690963
rpq_b0,bench_activity_end_ns,3671
rpq_b0,bench_activity_start_ns,457
rpq_b0,bench_cancel_latency_cycles,3
rpq_b0,bench_capture_ops_per_cycle,6
rpq_b0,bench_cycles,6403
rpq_b0,bench_fill_to_replay_cycles,5
rpq_b0,bench_replay_ops_per_cycle,6
rpq_b0,cell_area_um2,10869.5
rpq_b0,core_area_um2,24894.1
rpq_b0,die_area_um2,25594.7
rpq_b0,excepted_endpoints,16
rpq_b0,exceptions,9
rpq_b0,hold_slack_ns,0.006848
rpq_b0,max_delays_ns,3.2139
rpq_b0,period_ns,1.0713
rpq_b0,power_mw,96.5259
rpq_b0,setup_slack_ns,0.060808
rpq_b0,synth_cells,55457
rpq_b0,timed_endpoints,60915
rpq_b0,wire_length_um,698355
rpq_c0,bench_activity_end_ns,3671
rpq_c0,bench_activity_start_ns,457
rpq_c0,bench_cancel_latency_cycles,3
rpq_c0,bench_capture_ops_per_cycle,6
rpq_c0,bench_cycles,6403
rpq_c0,bench_fill_to_replay_cycles,5
rpq_c0,bench_replay_ops_per_cycle,6
rpq_c0,cell_area_um2,10851.4
rpq_c0,core_area_um2,24894.1
rpq_c0,die_area_um2,25594.7
rpq_c0,excepted_endpoints,16
rpq_c0,exceptions,9
rpq_c0,hold_slack_ns,0.008589
rpq_c0,max_delays_ns,3.2139
rpq_c0,period_ns,1.0713
rpq_c0,power_mw,37.3892
rpq_c0,setup_slack_ns,0.050505
rpq_c0,synth_cells,54554
rpq_c0,timed_endpoints,61081
rpq_c0,wire_length_um,715930
