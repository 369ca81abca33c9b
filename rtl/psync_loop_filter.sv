// Second-order loop filter of one element per record
//
// The element's state is taken from the u_loop output register in the cycle
// after it lands (capture), and the prediction phase + gap * freq is formed
// over that cycle and the next, well before the CORDIC result arrives. Stage 1
// forms the error against the measured phase, stage 2 the new phase and
// frequency, the residual angle and the history word. The residual angle
// uses a base (prediction minus reference) that is built alongside, so stage 2
// is one adder deep. The record's loop enable and gains are taken from the
// epoch's settings at the capture.
module psync_loop_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        state_capture,
  input  logic [63:0] loop_state,
  input  logic [4:0]  record_elem,
  input  logic [4:0]  record_gap,
  input  logic        loop_enable,
  input  logic        measured_valid,
  input  logic [23:0] measured,
  input  logic [3:0]  kp_shift,
  input  logic [3:0]  ki_shift,
  output logic        update_valid,
  output logic        update_write,
  output logic [4:0]  update_elem,
  output logic [23:0] phase_next,
  output logic [23:0] freq_next,
  output logic [31:0] history_word,
  output logic        est_valid,
  output logic [4:0]  est_elem,
  output logic [23:0] est_angle
);

  localparam logic [4:0] GAP_RELOAD = 5'd31;

  logic               capture_gclk;
  logic               predict_gclk;
  logic               error_gclk;
  logic               output_gclk;
  logic               advance_q;
  logic [23:0]        freq_q;
  logic [23:0]        drift_q;
  logic [23:0]        predicted_q;
  logic [23:0]        base_q;
  logic [4:0]         elem_q;
  logic               enable_q;
  logic [3:0]         kp_shift_q;
  logic [3:0]         ki_shift_q;
  logic               reload_q;
  logic signed [23:0] err_q;
  logic               stage1_q;
  logic signed [23:0] err_kp;
  logic signed [23:0] err_ki;
  logic signed [23:0] phase_step;
  logic signed [23:0] freq_step;
  logic [23:0]        angle;
  logic [23:0]        est_angle_q;
  logic [4:0]         est_elem_q;
  logic               est_valid_q;

  // state capture
  psync_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (state_capture),
    .test_enable (scan_en),
    .gclk        (capture_gclk)
  );

  always_ff @(posedge capture_gclk or negedge rst_n) begin
    if (!rst_n) begin
      freq_q <= '0;
      drift_q <= '0;
      elem_q <= '0;
      enable_q <= 1'b0;
      reload_q <= 1'b0;
    end else begin
      freq_q <= loop_state[47:24];
      drift_q <= 24'(loop_state[47:24] * record_gap);
      elem_q <= record_elem;
      enable_q <= loop_enable;
      reload_q <= record_gap == GAP_RELOAD;
    end
  end

  // record's gains
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kp_shift_q <= '0;
      ki_shift_q <= '0;
    end else if (state_capture) begin
      kp_shift_q <= kp_shift;
      ki_shift_q <= ki_shift;
    end
  end

  // prediction, then advance by gap * freq
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_q <= 1'b0;
    end else begin
      advance_q <= state_capture & loop_enable;
    end
  end

  psync_clock_gate u_predict_gate (
    .clk         (clk),
    .enable      (state_capture | advance_q),
    .test_enable (scan_en),
    .gclk        (predict_gclk)
  );

  always_ff @(posedge predict_gclk or negedge rst_n) begin
    if (!rst_n) begin
      predicted_q <= '0;
      base_q <= '0;
    end else if (advance_q) begin
      predicted_q <= predicted_q + drift_q;
      base_q <= base_q + drift_q;
    end else begin
      predicted_q <= loop_state[23:0];
      base_q <= loop_state[23:0] - {loop_state[63:48], 8'd0};
    end
  end

  // stage 1: phase error
  psync_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (measured_valid),
    .test_enable (scan_en),
    .gclk        (error_gclk)
  );

  always_ff @(posedge error_gclk or negedge rst_n) begin
    if (!rst_n) begin
      err_q <= '0;
    end else begin
      err_q <= measured - predicted_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
    end else begin
      stage1_q <= measured_valid;
    end
  end

  // stage 2: new state, angle, history
  assign err_kp = err_q >>> kp_shift_q;
  assign err_ki = err_q >>> ki_shift_q;

  always_comb begin
    if (!enable_q) begin
      phase_step = '0;
    end else if (reload_q) begin
      phase_step = err_q;
    end else begin
      phase_step = err_kp;
    end
  end

  assign freq_step = reload_q ? '0 : err_ki;

  assign phase_next = predicted_q + phase_step;
  assign freq_next = freq_q + freq_step;
  assign angle = base_q + phase_step;
  assign history_word = {err_q[23:8], phase_next[23:8]};

  assign update_valid = stage1_q;
  assign update_write = stage1_q & enable_q;
  assign update_elem = elem_q;

  // output registers
  psync_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (stage1_q),
    .test_enable (scan_en),
    .gclk        (output_gclk)
  );

  always_ff @(posedge output_gclk or negedge rst_n) begin
    if (!rst_n) begin
      est_angle_q <= '0;
      est_elem_q <= '0;
    end else begin
      est_angle_q <= angle;
      est_elem_q <= elem_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_valid_q <= 1'b0;
    end else begin
      est_valid_q <= stage1_q;
    end
  end

  assign est_valid = est_valid_q;
  assign est_elem = est_elem_q;
  assign est_angle = est_angle_q;

endmodule
