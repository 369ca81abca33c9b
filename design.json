{
  "top": "psync",
  "files": [
    "rtl/psync_accumulator_bank.sv",
    "rtl/psync_clock_forward.sv",
    "rtl/psync_clock_gate.sv",
    "rtl/psync_clock_mux.sv",
    "rtl/psync_cordic_rotate.sv",
    "rtl/psync_cordic_vector.sv",
    "rtl/psync_correlator.sv",
    "rtl/psync_crc8.sv",
    "rtl/psync_dump_scheduler.sv",
    "rtl/psync_estimator.sv",
    "rtl/psync_history_writer.sv",
    "rtl/psync_host.sv",
    "rtl/psync_host_window.sv",
    "rtl/psync_link.sv",
    "rtl/psync_link_measure.sv",
    "rtl/psync_link_receive.sv",
    "rtl/psync_link_transmit.sv",
    "rtl/psync_loop_filter.sv",
    "rtl/psync_loop_window.sv",
    "rtl/psync_mixer.sv",
    "rtl/psync_nco.sv",
    "rtl/psync_normalise.sv",
    "rtl/psync_record_fifo.sv",
    "rtl/psync_record_fifo_read.sv",
    "rtl/psync_record_fifo_write.sv",
    "rtl/psync_record_writer.sv",
    "rtl/psync_reset_sync.sv",
    "rtl/psync_sincos.sv",
    "rtl/psync_sine_table.sv",
    "rtl/psync_smp_bridge.sv",
    "rtl/psync_sram_1p_512x32.sv",
    "rtl/psync_sram_1p_64x64.sv",
    "rtl/psync_sram_2p_256x32.sv",
    "rtl/psync_sync.sv",
    "rtl/psync_timestamp.sv",
    "rtl/psync_weight_line.sv",
    "rtl/psync_weight_output.sv",
    "rtl/psync_weight_window.sv",
    "rtl/psync_weights.sv",
    "rtl/psync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "ctl_clk",
      "period_ns": 17.02,
      "target_ns": 17.02
    },
    {
      "port": "smp_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "lrx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lrx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "psync_tb",
    "files": [
      "tb/psync_tb_pkg.sv",
      "tb/psync_link_peer.sv",
      "tb/psync_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=reset_host",
      "+test=reset_record",
      "+test=loop_update",
      "+test=stall",
      "+test=overflow",
      "+test=link",
      "+test=sample_gaps",
      "+test=history_reads",
      "+test=loop_writes",
      "+test=loop_epochs"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": [
    "model/correlator.py",
    "model/link.py",
    "model/estimator.py",
    "model/rotation.py"
  ],
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/psync_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_weights_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
