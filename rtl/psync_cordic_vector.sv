// Vectoring CORDIC, 14 iterations at two per stage
//
// Each stage turns (x, y) towards the positive x axis twice and adds the
// turned angles to z, so z ends at the phase of the record. x never goes
// negative after the quarter turn and stays below 2^21, and |y| stays within
// 2^19, so both run at 21 bits. The last stage keeps z only.
module psync_cordic_vector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [18:0]        in_x,
  input  logic signed [19:0] in_y,
  input  logic [23:0]        in_z,
  output logic               out_valid,
  output logic [23:0]        out_z
);

  localparam int STAGES = 7;

  // round(atan(2^-i) * 2^24 / (2 pi))
  localparam logic [23:0] ATAN [14] = '{
    24'd2097152, 24'd1238021, 24'd654136, 24'd332050, 24'd166669, 24'd83416, 24'd41718,
    24'd20860, 24'd10430, 24'd5215, 24'd2608, 24'd1304, 24'd652, 24'd326
  };

  logic [STAGES-1:0] valid_q;
  wire  [STAGES:0]   stage_valid;
  wire  [20:0]       stage_x [STAGES];
  wire  [20:0]       stage_y [STAGES];
  wire  [23:0]       stage_z [STAGES+1];

  assign stage_x[0] = {2'b00, in_x};
  assign stage_y[0] = {in_y[19], in_y};
  assign stage_z[0] = in_z;
  assign stage_valid = {valid_q, in_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= stage_valid[STAGES-1:0];
    end
  end

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int FIRST = 2 * s;
    localparam int SECOND = 2 * s + 1;

    logic               gclk;
    logic signed [20:0] y_in;
    logic [20:0]        x_step;
    logic signed [20:0] y_mid;
    logic               y_mid_negative;
    logic [23:0]        z_mid;
    logic [23:0]        z_out;
    logic [23:0]        z_q;

    psync_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[s]),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    assign y_in = stage_y[s];

    // first iteration
    assign x_step = stage_x[s] >> FIRST;
    assign y_mid = y_in[20] ? y_in + x_step : y_in - x_step;
    assign z_mid = y_in[20] ? stage_z[s] - ATAN[FIRST] : stage_z[s] + ATAN[FIRST];

    // second iteration
    assign y_mid_negative = y_mid < 0;
    assign z_out = y_mid_negative ? z_mid - ATAN[SECOND] : z_mid + ATAN[SECOND];

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        z_q <= '0;
      end else begin
        z_q <= z_out;
      end
    end

    assign stage_z[s+1] = z_q;

    if (s < STAGES - 1) begin : g_xy
      logic signed [20:0] y_step;
      logic [20:0]        x_mid;
      logic [20:0]        x_step_mid;
      logic signed [20:0] y_step_mid;
      logic [20:0]        x_q;
      logic signed [20:0] y_q;

      assign y_step = y_in >>> FIRST;
      assign x_mid = y_in[20] ? stage_x[s] - y_step : stage_x[s] + y_step;

      assign x_step_mid = x_mid >> SECOND;
      assign y_step_mid = y_mid >>> SECOND;

      always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
          x_q <= '0;
          y_q <= '0;
        end else if (y_mid_negative) begin
          x_q <= x_mid - y_step_mid;
          y_q <= y_mid + x_step_mid;
        end else begin
          x_q <= x_mid + y_step_mid;
          y_q <= y_mid - x_step_mid;
        end
      end

      assign stage_x[s+1] = x_q;
      assign stage_y[s+1] = y_q;
    end
  end

  assign out_valid = stage_valid[STAGES];
  assign out_z = stage_z[STAGES];

endmodule
