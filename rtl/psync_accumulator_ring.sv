// Accumulators of all elements in a ring that rotates once per counted
// sample, so the element being visited is always at the head. The head plus
// the new product goes to the tail, or zero to the tail and the sum to the
// record register when the element is dumped.
module psync_accumulator_ring #(
  parameter int ELEMENTS = 24
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               valid,
  input  logic               dump,
  input  logic signed [24:0] mixed_i,
  input  logic signed [24:0] mixed_q,
  output logic signed [27:0] sum_i,
  output logic signed [27:0] sum_q
);

  logic               ring_clk;
  logic signed [39:0] ring_i [ELEMENTS];
  logic signed [39:0] ring_q [ELEMENTS];
  logic signed [39:0] total_i;
  logic signed [39:0] total_q;

  psync_clock_gate u_ring_clock_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gclk        (ring_clk)
  );

  assign total_i = ring_i[0] + 40'(mixed_i);
  assign total_q = ring_q[0] + 40'(mixed_q);

  // Rotate
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < ELEMENTS; k++) begin
        ring_i[k] <= '0;
        ring_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < ELEMENTS - 1; k++) begin
        ring_i[k] <= ring_i[k + 1];
        ring_q[k] <= ring_q[k + 1];
      end
      ring_i[ELEMENTS - 1] <= dump ? '0 : total_i;
      ring_q[ELEMENTS - 1] <= dump ? '0 : total_q;
    end
  end

  // Record of the dumped element, down to the rounding bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= total_i[39:12];
      sum_q <= total_q[39:12];
    end
  end

endmodule
