// Complex mixer (I + jQ)(cos - j sin), products and sums in separate stages
module psync_mixer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic signed [11:0] sine,
  input  logic signed [11:0] cosine,
  output logic signed [24:0] mixed_i,
  output logic signed [24:0] mixed_q
);

  logic signed [23:0] product_ic;
  logic signed [23:0] product_qs;
  logic signed [23:0] product_qc;
  logic signed [23:0] product_is;

  // Products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ic <= '0;
      product_qs <= '0;
      product_qc <= '0;
      product_is <= '0;
    end else begin
      product_ic <= sample_i * cosine;
      product_qs <= sample_q * sine;
      product_qc <= sample_q * cosine;
      product_is <= sample_i * sine;
    end
  end

  // Sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mixed_i <= '0;
      mixed_q <= '0;
    end else begin
      mixed_i <= 25'(product_ic) + 25'(product_qs);
      mixed_q <= 25'(product_qc) - 25'(product_is);
    end
  end

endmodule
