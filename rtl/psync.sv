// Genil-PSYNC panel phase synchronizer. Samples are correlated against
// the reference tone per element in the sample domain, the records cross
// to the core clock through the record FIFO, and the core turns each into
// a loop update and eight corrected beam weights. The host reaches
// registers, loop state, weights and history over AXI4-Lite on ctl_clk.
module psync #(
  parameter int ELEMENTS = 32
) (
  input  logic        core_clk,
  input  logic        ctl_clk,
  input  logic        smp_clk,
  input  logic        lrx_clk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        ctl_rst_n,
  input  logic        smp_rst_n,
  input  logic        lrx_rst_n,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [11:0] tone_i,
  input  logic [11:0] tone_q,
  input  logic        tone_valid,
  input  logic        tone_first,

  input  logic [3:0]  lrx_data,
  input  logic        lrx_frame,
  output logic [3:0]  ltx_data,
  output logic        ltx_frame,
  output logic        ltx_clk,

  output logic [31:0] wgt_data,
  output logic [4:0]  wgt_elem,
  output logic [2:0]  wgt_beam,
  output logic        wgt_last,
  output logic        wgt_valid,
  input  logic        wgt_ready,

  input  logic        host_awvalid,
  output logic        host_awready,
  input  logic [15:0] host_awaddr,
  input  logic        host_wvalid,
  output logic        host_wready,
  input  logic [31:0] host_wdata,
  input  logic [3:0]  host_wstrb,
  output logic        host_bvalid,
  input  logic        host_bready,
  output logic [1:0]  host_bresp,
  input  logic        host_arvalid,
  output logic        host_arready,
  input  logic [15:0] host_araddr,
  output logic        host_rvalid,
  input  logic        host_rready,
  output logic [31:0] host_rdata,
  output logic [1:0]  host_rresp,
  output logic        host_irq
);

  // Clock roots
  logic core_clk_root;
  logic ctl_clk_root;
  logic smp_clk_root;
  logic lrx_clk_root;

  psync_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (core_clk_root)
  );

  psync_clock_mux u_ctl_clock_mux (
    .func_clk  (ctl_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (ctl_clk_root)
  );

  psync_clock_mux u_smp_clock_mux (
    .func_clk  (smp_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (smp_clk_root)
  );

  psync_clock_mux u_lrx_clock_mux (
    .func_clk  (lrx_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk       (lrx_clk_root)
  );

  psync_clock_forward u_ltx_clock_forward (
    .clk     (smp_clk_root),
    .clk_out (ltx_clk)
  );

  // Domain resets
  logic core_quiesce;
  logic core_reset_n;
  logic ctl_quiesce;
  logic ctl_reset_n;
  logic smp_quiesce;
  logic smp_reset_n;
  logic lrx_quiesce_unused;
  logic lrx_reset_n;

  psync_reset_sync u_core_reset_sync (
    .clk       (core_clk_root),
    .rst_n_raw (core_rst_n),
    .scan_mode (scan_mode),
    .quiesce   (core_quiesce),
    .rst_n     (core_reset_n)
  );

  psync_reset_sync u_ctl_reset_sync (
    .clk       (ctl_clk_root),
    .rst_n_raw (ctl_rst_n),
    .scan_mode (scan_mode),
    .quiesce   (ctl_quiesce),
    .rst_n     (ctl_reset_n)
  );

  psync_reset_sync u_smp_reset_sync (
    .clk       (smp_clk_root),
    .rst_n_raw (smp_rst_n),
    .scan_mode (scan_mode),
    .quiesce   (smp_quiesce),
    .rst_n     (smp_reset_n)
  );

  psync_reset_sync u_lrx_reset_sync (
    .clk       (lrx_clk_root),
    .rst_n_raw (lrx_rst_n),
    .scan_mode (scan_mode),
    .quiesce   (lrx_quiesce_unused),
    .rst_n     (lrx_reset_n)
  );

  // Scan chains are stitched by the layout flow
  assign scan_out = 8'd0;

  // Configuration and status between ctl and smp
  logic        cfg_run;
  logic        cfg_link_enable;
  logic [3:0]  cfg_epoch_code;
  logic [31:0] cfg_nco_step;
  logic [15:0] drop_count;
  logic        epoch_dropped;
  logic [31:0] link_rtt;
  logic [31:0] link_offset;
  logic [15:0] link_count;
  logic        link_meas;
  logic        link_echo_seen;
  logic [47:0] sample_time;

  logic        ctl_run;
  logic        ctl_link_enable;
  logic [3:0]  ctl_epoch_code;
  logic [31:0] ctl_nco_step;
  logic        ctl_cfg_write;
  logic        ctl_cfg_pending;
  logic [15:0] ctl_drop_count;
  logic [31:0] ctl_link_rtt;
  logic [31:0] ctl_link_offset;
  logic [15:0] ctl_link_count;
  logic        ctl_link_echo_seen;
  logic [47:0] ctl_time;
  logic        ctl_epoch_dropped;
  logic        ctl_link_meas;

  psync_smp_bridge u_smp_bridge (
    .ctl_clk            (ctl_clk_root),
    .ctl_rst_n          (ctl_reset_n),
    .smp_clk            (smp_clk_root),
    .smp_rst_n          (smp_reset_n),
    .scan_en            (scan_en),
    .ctl_run            (ctl_run),
    .ctl_link_enable    (ctl_link_enable),
    .ctl_epoch_code     (ctl_epoch_code),
    .ctl_nco_step       (ctl_nco_step),
    .ctl_cfg_write      (ctl_cfg_write),
    .ctl_cfg_pending    (ctl_cfg_pending),
    .ctl_drop_count     (ctl_drop_count),
    .ctl_link_rtt       (ctl_link_rtt),
    .ctl_link_offset    (ctl_link_offset),
    .ctl_link_count     (ctl_link_count),
    .ctl_link_echo_seen (ctl_link_echo_seen),
    .ctl_time           (ctl_time),
    .ctl_epoch_dropped  (ctl_epoch_dropped),
    .ctl_link_meas      (ctl_link_meas),
    .cfg_run            (cfg_run),
    .cfg_link_enable    (cfg_link_enable),
    .cfg_epoch_code     (cfg_epoch_code),
    .cfg_nco_step       (cfg_nco_step),
    .drop_count         (drop_count),
    .epoch_dropped      (epoch_dropped),
    .link_rtt           (link_rtt),
    .link_offset        (link_offset),
    .link_count         (link_count),
    .link_meas          (link_meas),
    .link_echo_seen     (link_echo_seen),
    .sample_time        (sample_time)
  );

  // Correlator and record FIFO
  logic        rec_wr_valid;
  logic [31:0] rec_wr_i;
  logic [31:0] rec_wr_q;
  logic [8:0]  fifo_free;
  logic        fifo_ready;

  psync_correlator #(
    .ELEMENTS (ELEMENTS)
  ) u_correlator (
    .clk            (smp_clk_root),
    .rst_n          (smp_reset_n),
    .scan_en        (scan_en),
    .tone_i         (tone_i),
    .tone_q         (tone_q),
    .tone_valid     (tone_valid),
    .tone_first     (tone_first),
    .cfg_run        (cfg_run),
    .cfg_epoch_code (cfg_epoch_code),
    .cfg_nco_step   (cfg_nco_step),
    .fifo_free      (fifo_free),
    .fifo_ready     (fifo_ready),
    .rec_wr_valid   (rec_wr_valid),
    .rec_wr_i       (rec_wr_i),
    .rec_wr_q       (rec_wr_q),
    .drop_count     (drop_count),
    .epoch_dropped  (epoch_dropped)
  );

  logic        rec_a_men;
  logic        rec_a_wen;
  logic [7:0]  rec_a_addr;
  logic [31:0] rec_i_a_din;
  logic [31:0] rec_q_a_din;
  logic        rec_b_men;
  logic        rec_b_ren;
  logic [7:0]  rec_b_addr;
  logic [31:0] rec_i_b_dout;
  logic [31:0] rec_q_b_dout;

  logic        rec_valid;
  logic        writer_down;
  logic        read_idle;
  logic        block_stopped;
  logic        rec_ready;
  logic [4:0]  rec_elem;
  logic [26:0] rec_i;
  logic [26:0] rec_q;
  logic [4:0]  rec_gap;

  psync_record_fifo u_record_fifo (
    .smp_clk      (smp_clk_root),
    .smp_rst_n    (smp_reset_n),
    .smp_quiesce  (smp_quiesce),
    .rec_wr_valid (rec_wr_valid),
    .rec_wr_i     (rec_wr_i),
    .rec_wr_q     (rec_wr_q),
    .fifo_free    (fifo_free),
    .fifo_ready   (fifo_ready),
    .rec_a_men    (rec_a_men),
    .rec_a_wen    (rec_a_wen),
    .rec_a_addr   (rec_a_addr),
    .rec_i_a_din  (rec_i_a_din),
    .rec_q_a_din  (rec_q_a_din),
    .core_clk     (core_clk_root),
    .core_rst_n   (core_reset_n),
    .core_quiesce (core_quiesce),
    .rec_valid    (rec_valid),
    .writer_down  (writer_down),
    .read_idle    (read_idle),
    .rec_ready    (rec_ready),
    .rec_elem     (rec_elem),
    .rec_i        (rec_i),
    .rec_q        (rec_q),
    .rec_gap      (rec_gap),
    .rec_b_men    (rec_b_men),
    .rec_b_ren    (rec_b_ren),
    .rec_b_addr   (rec_b_addr),
    .rec_i_b_dout (rec_i_b_dout),
    .rec_q_b_dout (rec_q_b_dout)
  );

  psync_sram_2p_256x32 u_rec_i (
    .a_clk  (smp_clk_root),
    .a_men  (rec_a_men),
    .a_wen  (rec_a_wen),
    .a_addr (rec_a_addr),
    .a_din  (rec_i_a_din),
    .b_clk  (core_clk_root),
    .b_men  (rec_b_men),
    .b_ren  (rec_b_ren),
    .b_addr (rec_b_addr),
    .b_dout (rec_i_b_dout)
  );

  psync_sram_2p_256x32 u_rec_q (
    .a_clk  (smp_clk_root),
    .a_men  (rec_a_men),
    .a_wen  (rec_a_wen),
    .a_addr (rec_a_addr),
    .a_din  (rec_q_a_din),
    .b_clk  (core_clk_root),
    .b_men  (rec_b_men),
    .b_ren  (rec_b_ren),
    .b_addr (rec_b_addr),
    .b_dout (rec_q_b_dout)
  );

  // Timestamp and link
  psync_link u_link (
    .smp_clk         (smp_clk_root),
    .smp_rst_n       (smp_reset_n),
    .lrx_clk         (lrx_clk_root),
    .lrx_rst_n       (lrx_reset_n),
    .scan_en         (scan_en),
    .cfg_run         (cfg_run),
    .cfg_link_enable (cfg_link_enable),
    .lrx_data        (lrx_data),
    .lrx_frame       (lrx_frame),
    .ltx_data        (ltx_data),
    .ltx_frame       (ltx_frame),
    .sample_time     (sample_time),
    .link_rtt        (link_rtt),
    .link_offset     (link_offset),
    .link_count      (link_count),
    .link_meas       (link_meas),
    .link_echo_seen  (link_echo_seen)
  );

  // Host interface
  logic        cfg_loop_enable;
  logic        cfg_set_select;
  logic [3:0]  cfg_kp_shift;
  logic [3:0]  cfg_ki_shift;
  logic        epoch_loop_enable;
  logic [3:0]  epoch_kp_shift;
  logic [3:0]  epoch_ki_shift;
  logic        active_set;
  logic        set_change_pending;
  logic        wgt_buffer_busy;
  logic [10:0] hist_ptr;
  logic        hist_epoch_done;

  logic        loop_req;
  logic        loop_write;
  logic [10:0] loop_addr;
  logic [31:0] loop_wdata;
  logic        loop_ack;
  logic        loop_err;
  logic [31:0] loop_rdata;
  logic        wgt_req;
  logic        wgt_write;
  logic [10:0] wgt_addr;
  logic [31:0] wgt_wdata;
  logic        wgt_ack;
  logic [31:0] wgt_rdata;
  logic        hist_req;
  logic        hist_write;
  logic [10:0] hist_addr;
  logic        hist_ack;
  logic        hist_err;
  logic [31:0] hist_rdata;

  psync_host #(
    .ELEMENTS (ELEMENTS)
  ) u_host (
    .ctl_clk            (ctl_clk_root),
    .ctl_rst_n          (ctl_reset_n),
    .ctl_quiesce        (ctl_quiesce),
    .core_clk           (core_clk_root),
    .core_rst_n         (core_reset_n),
    .core_quiesce       (core_quiesce),
    .host_awvalid       (host_awvalid),
    .host_awready       (host_awready),
    .host_awaddr        (host_awaddr),
    .host_wvalid        (host_wvalid),
    .host_wready        (host_wready),
    .host_wdata         (host_wdata),
    .host_wstrb         (host_wstrb),
    .host_bvalid        (host_bvalid),
    .host_bready        (host_bready),
    .host_bresp         (host_bresp),
    .host_arvalid       (host_arvalid),
    .host_arready       (host_arready),
    .host_araddr        (host_araddr),
    .host_rvalid        (host_rvalid),
    .host_rready        (host_rready),
    .host_rdata         (host_rdata),
    .host_rresp         (host_rresp),
    .host_irq           (host_irq),
    .cfg_loop_enable    (cfg_loop_enable),
    .cfg_set_select     (cfg_set_select),
    .cfg_kp_shift       (cfg_kp_shift),
    .cfg_ki_shift       (cfg_ki_shift),
    .epoch_loop_enable  (epoch_loop_enable),
    .epoch_kp_shift     (epoch_kp_shift),
    .epoch_ki_shift     (epoch_ki_shift),
    .active_set         (active_set),
    .set_change_pending (set_change_pending),
    .wgt_buffer_busy    (wgt_buffer_busy),
    .hist_ptr           (hist_ptr),
    .hist_epoch_done    (hist_epoch_done),
    .ctl_run            (ctl_run),
    .ctl_link_enable    (ctl_link_enable),
    .ctl_epoch_code     (ctl_epoch_code),
    .ctl_nco_step       (ctl_nco_step),
    .ctl_cfg_write      (ctl_cfg_write),
    .ctl_cfg_pending    (ctl_cfg_pending),
    .ctl_drop_count     (ctl_drop_count),
    .ctl_link_rtt       (ctl_link_rtt),
    .ctl_link_offset    (ctl_link_offset),
    .ctl_link_count     (ctl_link_count),
    .ctl_link_echo_seen (ctl_link_echo_seen),
    .ctl_time           (ctl_time),
    .ctl_epoch_dropped  (ctl_epoch_dropped),
    .ctl_link_meas      (ctl_link_meas),
    .loop_req           (loop_req),
    .loop_write         (loop_write),
    .loop_addr          (loop_addr),
    .loop_wdata         (loop_wdata),
    .loop_ack           (loop_ack),
    .loop_err           (loop_err),
    .loop_rdata         (loop_rdata),
    .wgt_req            (wgt_req),
    .wgt_write          (wgt_write),
    .wgt_addr           (wgt_addr),
    .wgt_wdata          (wgt_wdata),
    .wgt_ack            (wgt_ack),
    .wgt_rdata          (wgt_rdata),
    .hist_req           (hist_req),
    .hist_write         (hist_write),
    .hist_addr          (hist_addr),
    .hist_ack           (hist_ack),
    .hist_err           (hist_err),
    .hist_rdata         (hist_rdata)
  );

  // Estimator, loop state and history
  logic        rot_can_accept;
  logic        wburst_start;
  logic [4:0]  wburst_elem;
  logic        wburst_epoch_start;
  logic        est_valid;
  logic [4:0]  est_elem;
  logic [23:0] est_angle;

  logic        loop_mem_men;
  logic        loop_mem_wen;
  logic        loop_mem_ren;
  logic [5:0]  loop_mem_addr;
  logic [63:0] loop_mem_din;
  logic [63:0] loop_mem_bm;
  logic [63:0] loop_mem_dout;
  logic [3:0]  hist_mem_men;
  logic        hist_mem_wen;
  logic        hist_mem_ren;
  logic [8:0]  hist_mem_addr;
  logic [31:0] hist_mem_din;
  logic [31:0] hist_mem_dout0;
  logic [31:0] hist_mem_dout1;
  logic [31:0] hist_mem_dout2;
  logic [31:0] hist_mem_dout3;

  // Stopped: the smp side has taken run = 0, or the record writer is down.
  // Both terms are ctl registers or a core synchronizer output.
  assign block_stopped = (!ctl_cfg_pending && !ctl_run) || writer_down;

  psync_estimator #(
    .ELEMENTS (ELEMENTS)
  ) u_estimator (
    .clk                (core_clk_root),
    .rst_n              (core_reset_n),
    .quiesce            (core_quiesce),
    .scan_en            (scan_en),
    .rec_valid          (rec_valid),
    .rec_ready          (rec_ready),
    .rec_elem           (rec_elem),
    .rec_i              (rec_i),
    .rec_q              (rec_q),
    .rec_gap            (rec_gap),
    .rot_can_accept     (rot_can_accept),
    .wburst_start       (wburst_start),
    .wburst_elem        (wburst_elem),
    .wburst_epoch_start (wburst_epoch_start),
    .est_valid          (est_valid),
    .est_elem           (est_elem),
    .est_angle          (est_angle),
    .cfg_loop_enable    (cfg_loop_enable),
    .cfg_kp_shift       (cfg_kp_shift),
    .cfg_ki_shift       (cfg_ki_shift),
    .block_stopped      (block_stopped),
    .read_idle          (read_idle),
    .epoch_loop_enable  (epoch_loop_enable),
    .epoch_kp_shift     (epoch_kp_shift),
    .epoch_ki_shift     (epoch_ki_shift),
    .hist_ptr           (hist_ptr),
    .hist_epoch_done    (hist_epoch_done),
    .loop_req           (loop_req),
    .loop_write         (loop_write),
    .loop_addr          (loop_addr),
    .loop_wdata         (loop_wdata),
    .loop_ack           (loop_ack),
    .loop_err           (loop_err),
    .loop_rdata         (loop_rdata),
    .hist_req           (hist_req),
    .hist_write         (hist_write),
    .hist_addr          (hist_addr),
    .hist_ack           (hist_ack),
    .hist_err           (hist_err),
    .hist_rdata         (hist_rdata),
    .loop_mem_men       (loop_mem_men),
    .loop_mem_wen       (loop_mem_wen),
    .loop_mem_ren       (loop_mem_ren),
    .loop_mem_addr      (loop_mem_addr),
    .loop_mem_din       (loop_mem_din),
    .loop_mem_bm        (loop_mem_bm),
    .loop_mem_dout      (loop_mem_dout),
    .hist_mem_men       (hist_mem_men),
    .hist_mem_wen       (hist_mem_wen),
    .hist_mem_ren       (hist_mem_ren),
    .hist_mem_addr      (hist_mem_addr),
    .hist_mem_din       (hist_mem_din),
    .hist_mem_dout0     (hist_mem_dout0),
    .hist_mem_dout1     (hist_mem_dout1),
    .hist_mem_dout2     (hist_mem_dout2),
    .hist_mem_dout3     (hist_mem_dout3)
  );

  psync_sram_1p_64x64 u_loop (
    .clk  (core_clk_root),
    .men  (loop_mem_men),
    .wen  (loop_mem_wen),
    .ren  (loop_mem_ren),
    .addr (loop_mem_addr),
    .din  (loop_mem_din),
    .bm   (loop_mem_bm),
    .dout (loop_mem_dout)
  );

  psync_sram_1p_512x32 u_hist0 (
    .clk  (core_clk_root),
    .men  (hist_mem_men[0]),
    .wen  (hist_mem_wen),
    .ren  (hist_mem_ren),
    .addr (hist_mem_addr),
    .din  (hist_mem_din),
    .dout (hist_mem_dout0)
  );

  psync_sram_1p_512x32 u_hist1 (
    .clk  (core_clk_root),
    .men  (hist_mem_men[1]),
    .wen  (hist_mem_wen),
    .ren  (hist_mem_ren),
    .addr (hist_mem_addr),
    .din  (hist_mem_din),
    .dout (hist_mem_dout1)
  );

  psync_sram_1p_512x32 u_hist2 (
    .clk  (core_clk_root),
    .men  (hist_mem_men[2]),
    .wen  (hist_mem_wen),
    .ren  (hist_mem_ren),
    .addr (hist_mem_addr),
    .din  (hist_mem_din),
    .dout (hist_mem_dout2)
  );

  psync_sram_1p_512x32 u_hist3 (
    .clk  (core_clk_root),
    .men  (hist_mem_men[3]),
    .wen  (hist_mem_wen),
    .ren  (hist_mem_ren),
    .addr (hist_mem_addr),
    .din  (hist_mem_din),
    .dout (hist_mem_dout3)
  );

  // Weight rotation and output
  logic        wgt_sram_men;
  logic        wgt_sram_wen;
  logic        wgt_sram_ren;
  logic [8:0]  wgt_sram_addr;
  logic [31:0] wgt_sram_din;
  logic [31:0] wgt_sram_dout;

  psync_weights #(
    .ELEMENTS (ELEMENTS)
  ) u_weights (
    .clk                (core_clk_root),
    .rst_n              (core_reset_n),
    .quiesce            (core_quiesce),
    .scan_en            (scan_en),
    .wburst_start       (wburst_start),
    .wburst_elem        (wburst_elem),
    .wburst_epoch_start (wburst_epoch_start),
    .est_valid          (est_valid),
    .est_elem           (est_elem),
    .est_angle          (est_angle),
    .rot_can_accept     (rot_can_accept),
    .wgt_data           (wgt_data),
    .wgt_elem           (wgt_elem),
    .wgt_beam           (wgt_beam),
    .wgt_last           (wgt_last),
    .wgt_valid          (wgt_valid),
    .wgt_ready          (wgt_ready),
    .wgt_req            (wgt_req),
    .wgt_write          (wgt_write),
    .wgt_addr           (wgt_addr[8:0]),
    .wgt_wdata          (wgt_wdata),
    .wgt_ack            (wgt_ack),
    .wgt_rdata          (wgt_rdata),
    .cfg_set_select     (cfg_set_select),
    .active_set         (active_set),
    .set_change_pending (set_change_pending),
    .wgt_buffer_busy    (wgt_buffer_busy),
    .wgt_sram_men       (wgt_sram_men),
    .wgt_sram_wen       (wgt_sram_wen),
    .wgt_sram_ren       (wgt_sram_ren),
    .wgt_sram_addr      (wgt_sram_addr),
    .wgt_sram_din       (wgt_sram_din),
    .wgt_sram_dout      (wgt_sram_dout)
  );

  psync_sram_1p_512x32 u_wgt (
    .clk  (core_clk_root),
    .men  (wgt_sram_men),
    .wen  (wgt_sram_wen),
    .ren  (wgt_sram_ren),
    .addr (wgt_sram_addr),
    .din  (wgt_sram_din),
    .dout (wgt_sram_dout)
  );

endmodule
