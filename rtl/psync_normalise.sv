// Record normalisation and quarter turn into the right half-plane
//
// Both components of a record are shifted left by their common count of
// redundant sign bits and cut to 20 bits. A vector in the left half-plane is
// then turned by a quarter, with ~v standing in for -v so that no carry chain
// is needed. The start angle of the CORDIC is kept as two bits.
module psync_normalise (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               load,
  input  logic signed [26:0] rec_i,
  input  logic signed [26:0] rec_q,
  output logic               out_valid,
  output logic [18:0]        out_x,
  output logic signed [19:0] out_y,
  output logic [23:0]        out_z
);

  logic [25:0]        sign_change;
  logic [4:0]         shift;
  logic [26:0]        i_shifted;
  logic [26:0]        q_shifted;
  logic signed [19:0] x_norm;
  logic signed [19:0] y_norm;
  logic               left;
  logic               below;
  logic [18:0]        x_turned;
  logic signed [19:0] y_turned;
  logic               gclk;
  logic [18:0]        x_q;
  logic signed [19:0] y_q;
  logic [1:0]         turn_q;
  logic               valid_q;

  // common redundant sign bits
  assign sign_change = (rec_i[26:1] ^ rec_i[25:0]) | (rec_q[26:1] ^ rec_q[25:0]);

  always_comb begin
    shift = 5'd26;
    for (int k = 0; k < 26; k++) begin
      if (sign_change[k]) begin
        shift = 5'(25 - k);
      end
    end
  end

  assign i_shifted = rec_i <<< shift;
  assign q_shifted = rec_q <<< shift;
  assign x_norm = 20'(i_shifted >> 7);
  assign y_norm = 20'(q_shifted >> 7);

  // quarter turn
  assign left = x_norm[19];
  assign below = y_norm[19];

  always_comb begin
    if (!left) begin
      x_turned = x_norm[18:0];
      y_turned = y_norm;
    end else if (!below) begin
      x_turned = y_norm[18:0];
      y_turned = ~x_norm;
    end else begin
      x_turned = ~y_norm[18:0];
      y_turned = x_norm;
    end
  end

  // stage registers
  psync_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      x_q <= '0;
      y_q <= '0;
      turn_q <= '0;
    end else begin
      x_q <= x_turned;
      y_q <= y_turned;
      turn_q <= {left & below, left};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= load;
    end
  end

  assign out_valid = valid_q;
  assign out_x = x_q;
  assign out_y = y_q;
  assign out_z = {turn_q, 22'd0};

endmodule
