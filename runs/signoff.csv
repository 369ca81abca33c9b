name,figure,value
psync,bench_loop_write_offsets,1714
psync,bench_loop_write_records,1792
psync,bench_receive_latency_cycles,3
psync,bench_record_to_weight_cycles,32
psync,bench_transmit_latency_cycles,2
psync,bench_weights_per_cycle,1
psync,cell_area_um2,742512
psync,core_area_um2,3.36066e+06
psync,die_area_um2,3.38877e+06
psync,excepted_endpoints,1820
psync,exceptions,25
psync,hold_slack_ns,0.034936
psync,max_delays_ns,35.53
psync,multicycles,-1
psync,period_ns,8.51
psync,power_mw,42.2498
psync,setup_slack_ns,0.129473
psync,synth_cells,29927
psync,timed_endpoints,36466
psync,wire_length_um,2.01888e+06
psync_eco,bench_loop_status_reads,912
psync_eco,bench_loop_write_offsets,1714
psync_eco,bench_loop_write_records,1792
psync_eco,bench_receive_latency_cycles,3
psync_eco,bench_record_to_weight_cycles,32
psync_eco,bench_transmit_latency_cycles,2
psync_eco,bench_weights_per_cycle,1
psync_eco,cell_area_um2,744541
psync_eco,core_area_um2,3.36066e+06
psync_eco,die_area_um2,3.38877e+06
psync_eco,excepted_endpoints,1820
psync_eco,exceptions,25
psync_eco,hold_slack_ns,0.035125
psync_eco,max_delays_ns,35.53
psync_eco,multicycles,-1
psync_eco,period_ns,8.51
psync_eco,power_mw,42.3659
psync_eco,setup_slack_ns,0.129473
psync_eco,synth_cells,30031
psync_eco,timed_endpoints,36537
psync_eco,wire_length_um,2.03516e+06
