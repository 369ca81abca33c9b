// Sample counter and receive timestamp (T4).
// The counter runs on every smp cycle while run is set. T4 takes the counter
// value in the cycle in which the synchronized receive strobe is first seen
// high, and stays pending until the frame's content has crossed. After a reset
// the synchronizers hold their cleared value for two cycles, so a strobe that
// is already high then gives no T4, and armed tells the receive crossing when
// it may start capturing (three cycles after release).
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

  logic [2:0] arm;
  logic       strobe;
  logic       strobe_prev;
  logic       strobe_rise;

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

  // T4 capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_time <= '0;
    end else if (strobe_rise) begin
      rx_time <= sample_time;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_time_pending <= 1'b0;
    end else if (strobe_rise) begin
      rx_time_pending <= 1'b1;
    end else if (rx_time_taken) begin
      rx_time_pending <= 1'b0;
    end
  end

endmodule
