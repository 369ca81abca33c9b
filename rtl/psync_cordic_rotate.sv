// Rotation CORDIC that turns a nominal weight by minus the residual angle.
// The angle is first reduced to the nearest quarter turn, applied by swapping and inverting I and Q,
// which leaves a remainder within +-pi/4. Seven stages of two iterations each (shifts 1 to 14) then
// rotate by that remainder. Every stage holds its word while the next one is full, so bubbles close
// up during an output stall.
module psync_cordic_rotate (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [6:0]          stage_take,
  output logic [6:0]          stage_valid,

  input  logic                in_valid,
  input  logic [31:0]         in_weight,
  input  logic [23:0]         in_angle,
  input  logic [4:0]          in_elem,
  input  logic [2:0]          in_beam,

  output logic signed [19:0]  out_x,
  output logic signed [19:0]  out_y,
  output logic [4:0]          out_elem,
  output logic [2:0]          out_beam
);

  localparam int STAGES = 7;
  localparam int WIDTH = 20;
  localparam int RESIDUAL_WIDTH [STAGES] = '{22, 21, 19, 17, 15, 13, 11};
  localparam int ATAN [15] = '{0, 1238021, 654136, 332050, 166669, 83416, 41718, 20860,
                               10430, 5215, 2608, 1304, 652, 326, 163};

  logic [1:0]              turn;
  logic signed [WIDTH-1:0] nominal_x;
  logic signed [WIDTH-1:0] nominal_y;
  logic signed [WIDTH-1:0] start_x;
  logic signed [WIDTH-1:0] start_y;

  // Quarter turn
  // Inversion stands in for negation and costs one LSB of guard bits.
  assign turn = in_angle[23:22] + {1'b0, in_angle[21]};
  assign nominal_x = {in_weight[31], in_weight[31:16], 3'b000};
  assign nominal_y = {in_weight[15], in_weight[15:0], 3'b000};

  always_comb begin
    case (turn)
      2'd1: begin
        start_x = nominal_y;
        start_y = ~nominal_x;
      end
      2'd2: begin
        start_x = ~nominal_x;
        start_y = ~nominal_y;
      end
      2'd3: begin
        start_x = ~nominal_y;
        start_y = nominal_x;
      end
      default: begin
        start_x = nominal_x;
        start_y = nominal_y;
      end
    endcase
  end

  for (genvar s = 0; s < STAGES; s++) begin : stage
    localparam int SHIFT = 2 * s + 1;
    localparam int ZW = RESIDUAL_WIDTH[s];

    logic                    valid_in;
    logic signed [WIDTH-1:0] x_in;
    logic signed [WIDTH-1:0] y_in;
    logic signed [ZW-1:0]    z_in;
    logic [4:0]              elem_in;
    logic [2:0]              beam_in;

    logic                    first_positive;
    logic                    second_positive;
    logic signed [WIDTH-1:0] x_mid;
    logic signed [WIDTH-1:0] y_mid;
    logic signed [ZW-1:0]    z_mid;
    logic signed [WIDTH-1:0] x_next;
    logic signed [WIDTH-1:0] y_next;

    logic                    valid;
    logic signed [WIDTH-1:0] x;
    logic signed [WIDTH-1:0] y;
    logic [4:0]              elem;
    logic [2:0]              beam;
    logic                    stage_clk;

    // Stage input
    if (s == 0) begin : head
      assign valid_in = in_valid;
      assign x_in = start_x;
      assign y_in = start_y;
      assign z_in = in_angle[21:0];
      assign elem_in = in_elem;
      assign beam_in = in_beam;
    end else begin : chain
      assign valid_in = stage[s-1].valid;
      assign x_in = stage[s-1].x;
      assign y_in = stage[s-1].y;
      assign z_in = stage[s-1].residual.z;
      assign elem_in = stage[s-1].elem;
      assign beam_in = stage[s-1].beam;
    end

    // Two iterations
    assign first_positive = !z_in[ZW-1];
    assign x_mid = first_positive ? x_in + (y_in >>> SHIFT) : x_in - (y_in >>> SHIFT);
    assign y_mid = first_positive ? y_in - (x_in >>> SHIFT) : y_in + (x_in >>> SHIFT);
    assign z_mid = first_positive ? z_in - ZW'(ATAN[SHIFT]) : z_in + ZW'(ATAN[SHIFT]);

    assign second_positive = !z_mid[ZW-1];
    assign x_next = second_positive ? x_mid + (y_mid >>> (SHIFT + 1)) : x_mid - (y_mid >>> (SHIFT + 1));
    assign y_next = second_positive ? y_mid - (x_mid >>> (SHIFT + 1)) : y_mid + (x_mid >>> (SHIFT + 1));

    // Stage registers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else if (stage_take[s]) begin
        valid <= valid_in;
      end
    end

    psync_clock_gate u_clock_gate (
      .clk(clk),
      .enable(stage_take[s] && valid_in),
      .test_enable(scan_en),
      .gclk(stage_clk)
    );

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        x <= '0;
        y <= '0;
        elem <= '0;
        beam <= '0;
      end else begin
        x <= x_next;
        y <= y_next;
        elem <= elem_in;
        beam <= beam_in;
      end
    end

    // Residual angle for the next stage
    if (s < STAGES - 1) begin : residual
      localparam int ZN = RESIDUAL_WIDTH[s+1];

      logic signed [ZN-1:0] z_next;
      logic signed [ZN-1:0] z;

      assign z_next = ZN'(second_positive ? z_mid - ZW'(ATAN[SHIFT+1]) : z_mid + ZW'(ATAN[SHIFT+1]));

      always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
          z <= '0;
        end else begin
          z <= z_next;
        end
      end
    end

    assign stage_valid[s] = valid;
  end

  assign out_x = stage[STAGES-1].x;
  assign out_y = stage[STAGES-1].y;
  assign out_elem = stage[STAGES-1].elem;
  assign out_beam = stage[STAGES-1].beam;

endmodule
