name,figure,value
psync,bench_loop_status_reads,911
psync,bench_loop_write_offsets,1714
psync,bench_loop_write_records,1760
psync,bench_receive_latency_cycles,3
psync,bench_record_to_weight_cycles,31.99
psync,bench_transmit_latency_cycles,2
psync,bench_weights_per_cycle,1
psync,cell_area_um2,779519
psync,core_area_um2,3.36066e+06
psync,die_area_um2,3.38877e+06
psync,excepted_endpoints,1784
psync,exceptions,25
psync,hold_slack_ns,0.061068
psync,max_delays_ns,35.53
psync,multicycles,-1
psync,period_ns,8.51
psync,power_mw,26.4537
psync,setup_slack_ns,0.126578
psync,synth_cells,31650
psync,timed_endpoints,37157
psync,wire_length_um,2.3558e+06
