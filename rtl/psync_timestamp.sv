// Sample counter and receive timestamp (T4).
// The counter runs on every smp cycle while run is set. A strobe's time is the
// counter value in the cycle in which the synchronized receive strobe is first
// seen high, and it becomes T4 only once that strobe has been high for 15
// cycles, so a short strobe never replaces the T4 of a frame still crossing.
// T4 stays pending until the frame's content has crossed. After a reset the
// synchronizers hold their cleared value for two cycles, so a strobe that is
// already high then gives no T4, and armed tells the receive crossing when it
// may start capturing (three cycles after release).
module psync_timestamp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        rx_frame_pin,
  input  logic        rx_time_taken,
  output logic        armed,
  output logic [47:0] sample_time,
  output logic [47:0] rx_time,
  output logic        rx_time_pending
);

  logic [2:0]  arm;
  logic        strobe;
  logic        strobe_prev;
  logic        strobe_rise;
  logic [3:0]  strobe_length;
  logic        strobe_long;
  logic [47:0] strobe_time;

  // sample counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_time <= '0;
    end else if (run) begin
      sample_time <= sample_time + 48'd1;
    end
  end

  // synchronizer settling
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm <= '0;
    end else begin
      arm <= {arm[1:0], 1'b1};
    end
  end

  assign armed = arm[2];

  // receive strobe
  psync_sync #(.STAGES(2)) u_strobe_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rx_frame_pin),
    .q     (strobe)
  );

  // Starting high, a strobe already high when the synchronizer settles is
  // not taken for an edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_prev <= 1'b1;
    end else if (arm[1]) begin
      strobe_prev <= strobe;
    end
  end

  assign strobe_rise = arm[1] && strobe && !strobe_prev;

  // strobe length
  // A good frame's strobe is high for 31 to 33 cycles here, and its word is
  // accepted at most 9 cycles after the strobe falls. Any later strobe rises
  // after that fall and needs 15 cycles to count, so it cannot replace the
  // frame's T4 before the accept.
  localparam logic [3:0] FRAME_LENGTH = 4'd14;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_length <= '0;
    end else if (strobe_rise) begin
      strobe_length <= 4'd1;
    end else if (!strobe) begin
      strobe_length <= '0;
    end else if ((strobe_length != '0) && (strobe_length != 4'hF)) begin
      strobe_length <= strobe_length + 4'd1;
    end
  end

  assign strobe_long = strobe && (strobe_length == FRAME_LENGTH);

  // T4 capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_time <= '0;
    end else if (strobe_rise) begin
      strobe_time <= sample_time;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_time <= '0;
    end else if (strobe_long) begin
      rx_time <= strobe_time;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_time_pending <= 1'b0;
    end else if (strobe_long) begin
      rx_time_pending <= 1'b1;
    end else if (rx_time_taken) begin
      rx_time_pending <= 1'b0;
    end
  end

endmodule
