// Sine and cosine of the NCO angle from one quarter-wave table pair
module psync_sincos (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  angle,
  output logic [11:0] sine,
  output logic [11:0] cosine
);

  logic [1:0]  quadrant;
  logic [7:0]  sine_index;
  logic [10:0] sine_magnitude;
  logic [10:0] cosine_magnitude;
  logic [11:0] sine_value;
  logic [11:0] cosine_value;

  // Mirror the index in quadrants 1 and 3
  assign quadrant = angle[9:8];
  assign sine_index = quadrant[0] ? ~angle[7:0] : angle[7:0];

  psync_sine_table u_sine_table (
    .index (sine_index),
    .value (sine_magnitude)
  );

  psync_sine_table u_cosine_table (
    .index (~sine_index),
    .value (cosine_magnitude)
  );

  // Signs: sine negative in quadrants 2 and 3, cosine in 1 and 2
  assign sine_value = quadrant[1] ? -{1'b0, sine_magnitude} : {1'b0, sine_magnitude};
  assign cosine_value = (quadrant[1] ^ quadrant[0]) ? -{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine <= '0;
      cosine <= '0;
    end else begin
      sine <= sine_value;
      cosine <= cosine_value;
    end
  end

endmodule
