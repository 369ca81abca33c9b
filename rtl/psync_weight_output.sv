// Gain compensation, saturation and the weight port register.
module psync_weight_output (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               gain_take,
  input  logic               output_take,
  output logic               gain_valid,

  input  logic               in_valid,
  input  logic signed [19:0] in_x,
  input  logic signed [19:0] in_y,
  input  logic [4:0]         in_elem,
  input  logic [2:0]         in_beam,

  output logic               wgt_valid,
  output logic [31:0]        wgt_data,
  output logic [4:0]         wgt_elem,
  output logic [2:0]         wgt_beam,
  output logic               wgt_last
);

  // 1/K in 15 fractional bits; the shift also drops the 3 guard bits
  localparam logic signed [34:0] INV_GAIN = 35'sd28141;
  localparam logic signed [34:0] HALF = 35'sd131072;
  localparam int SHIFT = 18;

  logic signed [16:0] gain_x_next;
  logic signed [16:0] gain_y_next;
  logic signed [16:0] gain_x;
  logic signed [16:0] gain_y;
  logic [4:0]         gain_elem;
  logic [2:0]         gain_beam;
  logic               gain_clk;
  logic               output_clk;

  function automatic logic [15:0] saturate(input logic signed [16:0] value);
    if (value[16] != value[15]) begin
      return value[16] ? 16'h8000 : 16'h7FFF;
    end
    return value[15:0];
  endfunction

  // Gain stage
  assign gain_x_next = 17'((in_x * INV_GAIN + HALF) >>> SHIFT);
  assign gain_y_next = 17'((in_y * INV_GAIN + HALF) >>> SHIFT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_valid <= 1'b0;
    end else if (gain_take) begin
      gain_valid <= in_valid;
    end
  end

  psync_clock_gate u_gain_clock_gate (
    .clk(clk),
    .enable(gain_take && in_valid),
    .test_enable(scan_en),
    .gclk(gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_x <= '0;
      gain_y <= '0;
      gain_elem <= '0;
      gain_beam <= '0;
    end else begin
      gain_x <= gain_x_next;
      gain_y <= gain_y_next;
      gain_elem <= in_elem;
      gain_beam <= in_beam;
    end
  end

  // Port register
  // Held while wgt_valid is high and wgt_ready low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wgt_valid <= 1'b0;
    end else if (output_take) begin
      wgt_valid <= gain_valid;
    end
  end

  psync_clock_gate u_output_clock_gate (
    .clk(clk),
    .enable(output_take && gain_valid),
    .test_enable(scan_en),
    .gclk(output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      wgt_data <= '0;
      wgt_elem <= '0;
      wgt_beam <= '0;
      wgt_last <= 1'b0;
    end else begin
      wgt_data <= {saturate(gain_x), saturate(gain_y)};
      wgt_elem <= gain_elem;
      wgt_beam <= gain_beam;
      wgt_last <= &gain_beam;
    end
  end

endmodule
