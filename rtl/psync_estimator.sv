// Phase estimator of the panel synchronizer
//
// A record is taken from the record FIFO at most once every 8 cycles, or 9
// after a record of the same element, and only while the weight unit can
// accept a burst. Its phase is measured by the normaliser and a 7-stage
// vectoring CORDIC, the element's loop state is read from u_loop in the same
// cycle, and the loop filter returns the residual angle exactly 10 cycles
// after the take. The loop settings apply to whole epochs: a copy of them is
// loaded at each element-0 take, and each record takes its own settings from
// that copy at its state capture. While the block is stopped and drained the
// copy follows the registers in every cycle. The unit also writes the history
// ring and serves the host windows on loop state and history.
module psync_estimator #(
  parameter int ELEMENTS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        quiesce,
  input  logic        scan_en,
  // record FIFO
  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [4:0]  rec_elem,
  input  logic [26:0] rec_i,
  input  logic [26:0] rec_q,
  input  logic [4:0]  rec_gap,
  // weight rotation
  input  logic        rot_can_accept,
  output logic        wburst_start,
  output logic [4:0]  wburst_elem,
  output logic        wburst_epoch_start,
  output logic        est_valid,
  output logic [4:0]  est_elem,
  output logic [23:0] est_angle,
  // configuration and status
  input  logic        cfg_loop_enable,
  input  logic [3:0]  cfg_kp_shift,
  input  logic [3:0]  cfg_ki_shift,
  input  logic        block_stopped,
  input  logic        read_idle,
  output logic        epoch_loop_enable,
  output logic [3:0]  epoch_kp_shift,
  output logic [3:0]  epoch_ki_shift,
  output logic [10:0] hist_ptr,
  output logic        hist_epoch_done,
  // host loop window
  input  logic        loop_req,
  input  logic        loop_write,
  input  logic [10:0] loop_addr,
  input  logic [31:0] loop_wdata,
  output logic        loop_ack,
  output logic        loop_err,
  output logic [31:0] loop_rdata,
  // host history window
  input  logic        hist_req,
  input  logic        hist_write,
  input  logic [10:0] hist_addr,
  output logic        hist_ack,
  output logic        hist_err,
  output logic [31:0] hist_rdata,
  // u_loop pins
  output logic        loop_mem_men,
  output logic        loop_mem_wen,
  output logic        loop_mem_ren,
  output logic [5:0]  loop_mem_addr,
  output logic [63:0] loop_mem_din,
  output logic [63:0] loop_mem_bm,
  input  logic [63:0] loop_mem_dout,
  // u_hist0..u_hist3 pins
  output logic [3:0]  hist_mem_men,
  output logic        hist_mem_wen,
  output logic        hist_mem_ren,
  output logic [8:0]  hist_mem_addr,
  output logic [31:0] hist_mem_din,
  input  logic [31:0] hist_mem_dout0,
  input  logic [31:0] hist_mem_dout1,
  input  logic [31:0] hist_mem_dout2,
  input  logic [31:0] hist_mem_dout3
);

  logic [3:0]         spacing_q;
  logic               take;
  logic [4:0]         record_elem_q;
  logic [4:0]         record_gap_q;
  logic               epoch_loop_enable_q;
  logic [3:0]         epoch_kp_shift_q;
  logic [3:0]         epoch_ki_shift_q;
  logic               norm_valid;
  logic [18:0]        norm_x;
  logic signed [19:0] norm_y;
  logic [23:0]        norm_z;
  logic               measured_valid;
  logic [23:0]        measured;
  logic               state_capture;
  logic               record_pending;
  logic [3:0]         stop_count_q;
  logic               stop_waited;
  logic               settings_follow;
  logic [63:0]        loop_state;
  logic               update_valid;
  logic               update_write;
  logic [4:0]         update_elem;
  logic [23:0]        phase_next;
  logic [23:0]        freq_next;
  logic [31:0]        history_word;

  // record take, once per 8 cycles at most
  // The previous record writes its loop state back 9 cycles after its take,
  // after the read of a take 8 cycles later. A record of the same element
  // therefore waits one more cycle, so that its read is deferred behind the
  // write-back.
  assign rec_ready = rot_can_accept & ~quiesce
                   & ((spacing_q == 4'd0) | ((spacing_q == 4'd1) & (rec_elem != record_elem_q)));
  assign take = rec_valid & rec_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing_q <= '0;
    end else if (take) begin
      spacing_q <= 4'd8;
    end else if (spacing_q != 4'd0) begin
      spacing_q <= spacing_q - 4'd1;
    end
  end

  assign wburst_start = take;
  assign wburst_elem = rec_elem;
  assign wburst_epoch_start = take & (rec_elem == 5'd0);

  // record fields kept until the state capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_elem_q <= '0;
      record_gap_q <= '0;
    end else if (take) begin
      record_elem_q <= rec_elem;
      record_gap_q <= rec_gap;
    end
  end

  // wait after the block is seen stopped
  // A record dumped at the smp edge that took run = 0 reaches the read
  // side's write pointer up to 10 core cycles after the core first sees the
  // block stopped, so the copy waits 12 before it follows (interface
  // document, section Loop settings while stopped).
  localparam logic [3:0] STOP_WAIT = 4'd12;

  always_ff @(posedge clk) begin
    if (!block_stopped) begin
      stop_count_q <= '0;
    end else if (!stop_waited) begin
      stop_count_q <= stop_count_q + 4'd1;
    end
  end

  assign stop_waited = stop_count_q >= STOP_WAIT;
  assign settings_follow = block_stopped && stop_waited && read_idle && !record_pending;

  // loop settings of the epoch
  // The copy has no reset. It loads in every cycle of a core reset, so that
  // it leaves the reset holding the registers as they stand, at each
  // element-0 take, and in every cycle while the block is stopped and
  // drained.
  always_ff @(posedge clk) begin
    if (!rst_n || wburst_epoch_start || settings_follow) begin
      epoch_loop_enable_q <= cfg_loop_enable;
      epoch_kp_shift_q <= cfg_kp_shift;
      epoch_ki_shift_q <= cfg_ki_shift;
    end
  end

  assign epoch_loop_enable = epoch_loop_enable_q;
  assign epoch_kp_shift = epoch_kp_shift_q;
  assign epoch_ki_shift = epoch_ki_shift_q;

  // measured phase
  psync_normalise u_normalise (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .load      (take),
    .rec_i     (rec_i),
    .rec_q     (rec_q),
    .out_valid (norm_valid),
    .out_x     (norm_x),
    .out_y     (norm_y),
    .out_z     (norm_z)
  );

  psync_cordic_vector u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (norm_valid),
    .in_x      (norm_x),
    .in_y      (norm_y),
    .in_z      (norm_z),
    .out_valid (measured_valid),
    .out_z     (measured)
  );

  // loop state
  psync_loop_window #(
    .ELEMENTS (ELEMENTS)
  ) u_loop_window (
    .clk           (clk),
    .rst_n         (rst_n),
    .quiesce       (quiesce),
    .scan_en       (scan_en),
    .record_take   (take),
    .take_elem     (rec_elem),
    .record_elem   (record_elem_q),
    .update_valid  (update_valid),
    .update_write  (update_write),
    .update_elem   (update_elem),
    .phase_next    (phase_next),
    .freq_next     (freq_next),
    .state_capture (state_capture),
    .record_pending (record_pending),
    .loop_state    (loop_state),
    .loop_req      (loop_req),
    .loop_write    (loop_write),
    .loop_addr     (loop_addr),
    .loop_wdata    (loop_wdata),
    .loop_ack      (loop_ack),
    .loop_err      (loop_err),
    .loop_rdata    (loop_rdata),
    .loop_mem_men  (loop_mem_men),
    .loop_mem_wen  (loop_mem_wen),
    .loop_mem_ren  (loop_mem_ren),
    .loop_mem_addr (loop_mem_addr),
    .loop_mem_din  (loop_mem_din),
    .loop_mem_bm   (loop_mem_bm),
    .loop_mem_dout (loop_mem_dout)
  );

  psync_loop_filter u_loop_filter (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .state_capture  (state_capture),
    .loop_state     (loop_state),
    .record_elem    (record_elem_q),
    .record_gap     (record_gap_q),
    .loop_enable    (epoch_loop_enable_q),
    .measured_valid (measured_valid),
    .measured       (measured),
    .kp_shift       (epoch_kp_shift_q),
    .ki_shift       (epoch_ki_shift_q),
    .update_valid   (update_valid),
    .update_write   (update_write),
    .update_elem    (update_elem),
    .phase_next     (phase_next),
    .freq_next      (freq_next),
    .history_word   (history_word),
    .est_valid      (est_valid),
    .est_elem       (est_elem),
    .est_angle      (est_angle)
  );

  // history
  psync_history_writer #(
    .ELEMENTS (ELEMENTS)
  ) u_history_writer (
    .clk             (clk),
    .rst_n           (rst_n),
    .quiesce         (quiesce),
    .scan_en         (scan_en),
    .update_valid    (update_valid),
    .update_elem     (update_elem),
    .history_word    (history_word),
    .hist_ptr        (hist_ptr),
    .hist_epoch_done (hist_epoch_done),
    .hist_req        (hist_req),
    .hist_write      (hist_write),
    .hist_addr       (hist_addr),
    .hist_ack        (hist_ack),
    .hist_err        (hist_err),
    .hist_rdata      (hist_rdata),
    .hist_mem_men    (hist_mem_men),
    .hist_mem_wen    (hist_mem_wen),
    .hist_mem_ren    (hist_mem_ren),
    .hist_mem_addr   (hist_mem_addr),
    .hist_mem_din    (hist_mem_din),
    .hist_mem_dout0  (hist_mem_dout0),
    .hist_mem_dout1  (hist_mem_dout1),
    .hist_mem_dout2  (hist_mem_dout2),
    .hist_mem_dout3  (hist_mem_dout3)
  );

endmodule
