name,figure,value
psync,bench_loop_status_reads,912
psync,bench_loop_write_offsets,1714
psync,bench_loop_write_records,1792
psync,bench_receive_latency_cycles,3
psync,bench_record_to_weight_cycles,32
psync,bench_transmit_latency_cycles,2
psync,bench_weights_per_cycle,1
