// Received frames into smp, echo bookkeeping and the delay arithmetic.
// A toggle on rx_req is captured with its held word, and the word is used
// three cycles later only if the lrx side still shows a valid word, which
// rules out a word torn by an lrx reset. A good frame with a T4 pending is
// handed to the transmitter for echo; if it echoes one of our last four
// frames, T1 comes from the table and RTT and offset follow a cycle later.
module psync_link_measure (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        armed,
  input  logic        rx_req,
  input  logic        rx_valid,
  input  logic [31:0] rx_tx_time,
  input  logic [31:0] rx_echo_time,
  input  logic [10:0] rx_seq,
  input  logic [10:0] rx_echo_seq,
  input  logic        rx_echo_valid,
  input  logic [31:0] sample_time_low,
  input  logic [31:0] rx_time_low,
  input  logic        rx_time_pending,
  input  logic        frame_load,
  input  logic [10:0] tx_seq,
  output logic        rx_ack,
  output logic        rx_time_taken,
  output logic        echo_write,
  output logic [10:0] echo_seq,
  output logic [31:0] link_rtt,
  output logic [31:0] link_offset,
  output logic [15:0] link_count,
  output logic        link_meas,
  output logic        link_echo_seen
);

  logic        request;
  logic        valid;
  logic        capture;
  logic [2:0]  commit;
  logic        accept;
  logic [31:0] frame_tx_time;
  logic [31:0] frame_echo_time;
  logic [10:0] frame_seq;
  logic [10:0] frame_echo_seq;
  logic        frame_echo_valid;
  logic [31:0] t1_table [4];
  logic [31:0] t1;
  logic        primed;
  logic [10:0] distance;
  logic        in_window;
  logic        measure;
  logic        stage_valid;
  logic [31:0] forward;
  logic [31:0] backward;
  logic [3:0]  table_clk;
  logic        measure_clk;
  logic        result_clk;

  // crossing from lrx
  psync_sync #(.STAGES(2)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rx_req),
    .q     (request)
  );

  psync_sync #(.STAGES(2)) u_valid_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rx_valid),
    .q     (valid)
  );

  // Until armed, rx_ack follows the synchronized request without a capture,
  // so after an smp reset we start from the lrx side's toggle state.
  assign capture = armed && (request != rx_ack);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_ack <= 1'b0;
    end else begin
      rx_ack <= request;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_tx_time <= '0;
      frame_echo_time <= '0;
      frame_seq <= '0;
      frame_echo_seq <= '0;
      frame_echo_valid <= 1'b0;
    end else if (capture) begin
      frame_tx_time <= rx_tx_time;
      frame_echo_time <= rx_echo_time;
      frame_seq <= rx_seq;
      frame_echo_seq <= rx_echo_seq;
      frame_echo_valid <= rx_echo_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit <= '0;
    end else begin
      commit <= {commit[1:0], capture};
    end
  end

  assign accept = commit[2] && valid && rx_time_pending;
  assign rx_time_taken = accept;
  assign echo_write = accept;
  assign echo_seq = frame_seq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_echo_seen <= 1'b0;
    end else if (accept && frame_echo_valid) begin
      link_echo_seen <= 1'b1;
    end
  end

  // T1 of the last four frames sent, one gate per entry
  for (genvar entry = 0; entry < 4; entry++) begin : g_table
    psync_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (frame_load && (tx_seq[1:0] == 2'(entry))),
      .test_enable (scan_en),
      .gclk        (table_clk[entry])
    );

    always_ff @(posedge table_clk[entry] or negedge rst_n) begin
      if (!rst_n) begin
        t1_table[entry] <= '0;
      end else begin
        t1_table[entry] <= sample_time_low;
      end
    end
  end

  // Echoes count only once four frames have been sent since reset, so an
  // echo of a frame sent before an smp reset cannot match a new one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed <= 1'b0;
    end else if (frame_load && (tx_seq[1:0] == 2'd3)) begin
      primed <= 1'b1;
    end
  end

  assign t1 = t1_table[frame_echo_seq[1:0]];
  assign distance = tx_seq - frame_echo_seq;
  assign in_window = (distance != 11'd0) && (distance <= 11'd4);
  assign measure = accept && frame_echo_valid && primed && in_window;

  // RTT = forward + backward, offset = forward - backward
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= measure;
    end
  end

  psync_clock_gate u_measure_clock_gate (
    .clk         (clk),
    .enable      (measure),
    .test_enable (scan_en),
    .gclk        (measure_clk)
  );

  always_ff @(posedge measure_clk or negedge rst_n) begin
    if (!rst_n) begin
      forward <= '0;
      backward <= '0;
    end else begin
      forward <= frame_echo_time - t1;
      backward <= rx_time_low - frame_tx_time;
    end
  end

  psync_clock_gate u_result_clock_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_rtt <= '0;
      link_offset <= '0;
      link_count <= '0;
      link_meas <= 1'b0;
    end else begin
      link_rtt <= forward + backward;
      link_offset <= forward - backward;
      link_count <= link_count + 16'd1;
      link_meas <= !link_meas;
    end
  end

endmodule
