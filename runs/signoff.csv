name,figure,value
psync,bench_loop_status_reads,1293
psync,bench_loop_write_offsets,1714
psync,bench_loop_write_records,1760
psync,bench_receive_latency_cycles,3
psync,bench_record_to_weight_cycles,31.99
psync,bench_transmit_latency_cycles,2
psync,bench_weights_per_cycle,1
psync,cell_area_um2,831353
psync,core_area_um2,3.36066e+06
psync,die_area_um2,3.38877e+06
psync,excepted_endpoints,1806
psync,exceptions,25
psync,hold_slack_ns,0.048267
psync,max_delays_ns,35.53
psync,multicycles,-1
psync,period_ns,8.51
psync,power_mw,26.8974
psync,setup_slack_ns,0.126074
psync,synth_cells,31987
psync,timed_endpoints,37449
psync,wire_length_um,2.37134e+06
psync_125,bench_loop_status_reads,1419
psync_125,bench_loop_write_offsets,1790
psync_125,bench_loop_write_records,1824
psync_125,bench_receive_latency_cycles,3
psync_125,bench_record_to_weight_cycles,32
psync_125,bench_transmit_latency_cycles,2
psync_125,bench_weights_per_cycle,1
psync_125,cell_area_um2,831353
psync_125,core_area_um2,3.36066e+06
psync_125,die_area_um2,3.38877e+06
psync_125,excepted_endpoints,1806
psync_125,exceptions,25
psync_125,hold_slack_ns,0.048267
psync_125,max_delays_ns,34
psync_125,multicycles,-1
psync_125,period_ns,8
psync_125,power_mw,27.4598
psync_125,setup_slack_ns,0.126074
psync_125,synth_cells,31987
psync_125,timed_endpoints,37449
psync_125,wire_length_um,2.37134e+06
psync_metal,bench_loop_status_reads,1293
psync_metal,bench_loop_write_offsets,1714
psync_metal,bench_loop_write_records,1760
psync_metal,bench_receive_latency_cycles,3
psync_metal,bench_record_to_weight_cycles,31.99
psync_metal,bench_transmit_latency_cycles,2
psync_metal,bench_weights_per_cycle,1
psync_metal,cell_area_um2,820648
psync_metal,core_area_um2,3.36066e+06
psync_metal,die_area_um2,3.38877e+06
psync_metal,excepted_endpoints,1796
psync_metal,exceptions,25
psync_metal,hold_slack_ns,0.076263
psync_metal,max_delays_ns,35.53
psync_metal,multicycles,-1
psync_metal,period_ns,8.51
psync_metal,power_mw,26.1202
psync_metal,setup_slack_ns,0.129423
psync_metal,synth_cells,32010
psync_metal,timed_endpoints,37171
psync_metal,wire_length_um,2.3662e+06
psync_metal_125,bench_loop_status_reads,1419
psync_metal_125,bench_loop_write_offsets,1790
psync_metal_125,bench_loop_write_records,1824
psync_metal_125,bench_receive_latency_cycles,3
psync_metal_125,bench_record_to_weight_cycles,32
psync_metal_125,bench_transmit_latency_cycles,2
psync_metal_125,bench_weights_per_cycle,1
psync_metal_125,cell_area_um2,820648
psync_metal_125,core_area_um2,3.36066e+06
psync_metal_125,die_area_um2,3.38877e+06
psync_metal_125,excepted_endpoints,1796
psync_metal_125,exceptions,25
psync_metal_125,hold_slack_ns,0.076263
psync_metal_125,max_delays_ns,34
psync_metal_125,multicycles,-1
psync_metal_125,period_ns,8
psync_metal_125,power_mw,26.6601
psync_metal_125,setup_slack_ns,0.129423
psync_metal_125,synth_cells,32010
psync_metal_125,timed_endpoints,37171
psync_metal_125,wire_length_um,2.3662e+06
