// Weight rotation unit: reads each record's 8 nominal weights from u_wgt, rotates them by the
// record's residual angle and streams them out on the weight port.
// The 18-word buffer decouples the fixed-time SRAM burst and angle from the stallable pipeline
// (7 CORDIC stages, gain, port register). A stage loads whenever it or any stage after it is empty
// or wgt_ready is high, so a backlog leaves at one weight per cycle.
module psync_weights #(
  parameter int ELEMENTS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        quiesce,
  input  logic        scan_en,

  input  logic        wburst_start,
  input  logic [4:0]  wburst_elem,
  input  logic        wburst_epoch_start,
  input  logic        est_valid,
  input  logic [4:0]  est_elem,
  input  logic [23:0] est_angle,
  output logic        rot_can_accept,

  output logic [31:0] wgt_data,
  output logic [4:0]  wgt_elem,
  output logic [2:0]  wgt_beam,
  output logic        wgt_last,
  output logic        wgt_valid,
  input  logic        wgt_ready,

  input  logic        wgt_req,
  input  logic        wgt_write,
  input  logic [8:0]  wgt_addr,
  input  logic [31:0] wgt_wdata,
  output logic        wgt_ack,
  output logic [31:0] wgt_rdata,

  input  logic        cfg_set_select,
  output logic        active_set,
  output logic        set_change_pending,
  output logic        wgt_buffer_busy,

  output logic        wgt_sram_men,
  output logic        wgt_sram_wen,
  output logic        wgt_sram_ren,
  output logic [8:0]  wgt_sram_addr,
  output logic [31:0] wgt_sram_din,
  input  logic [31:0] wgt_sram_dout
);

  logic               burst_active;
  logic               word_valid;
  logic [31:0]        word_data;

  logic               issue_valid;
  logic [31:0]        issue_weight;
  logic [23:0]        issue_angle;
  logic [4:0]         issue_elem;
  logic [2:0]         issue_beam;

  logic [6:0]         cordic_valid;
  logic signed [19:0] cordic_x;
  logic signed [19:0] cordic_y;
  logic [4:0]         cordic_elem;
  logic [2:0]         cordic_beam;
  logic               gain_valid;

  logic [8:0]         stage_valid;
  logic [8:0]         stage_take;

  // Pipeline advance
  assign stage_valid = {wgt_valid, gain_valid, cordic_valid};

  for (genvar k = 0; k < 9; k++) begin : advance
    assign stage_take[k] = wgt_ready || !(&stage_valid[8:k]);
  end

  psync_weight_window u_window (
    .clk(clk),
    .rst_n(rst_n),
    .quiesce(quiesce),
    .scan_en(scan_en),
    .wburst_start(wburst_start),
    .wburst_elem(wburst_elem),
    .wburst_epoch_start(wburst_epoch_start),
    .burst_active(burst_active),
    .word_valid(word_valid),
    .word_data(word_data),
    .wgt_req(wgt_req),
    .wgt_write(wgt_write),
    .wgt_addr(wgt_addr),
    .wgt_wdata(wgt_wdata),
    .wgt_ack(wgt_ack),
    .wgt_rdata(wgt_rdata),
    .cfg_set_select(cfg_set_select),
    .active_set(active_set),
    .set_change_pending(set_change_pending),
    .wgt_buffer_busy(wgt_buffer_busy),
    .sram_men(wgt_sram_men),
    .sram_wen(wgt_sram_wen),
    .sram_ren(wgt_sram_ren),
    .sram_addr(wgt_sram_addr),
    .sram_din(wgt_sram_din),
    .sram_dout(wgt_sram_dout)
  );

  psync_weight_line u_line (
    .clk(clk),
    .rst_n(rst_n),
    .quiesce(quiesce),
    .scan_en(scan_en),
    .wburst_start(wburst_start),
    .burst_active(burst_active),
    .rot_can_accept(rot_can_accept),
    .word_valid(word_valid),
    .word_data(word_data),
    .est_valid(est_valid),
    .est_elem(est_elem),
    .est_angle(est_angle),
    .issue_ready(stage_take[0]),
    .issue_valid(issue_valid),
    .issue_weight(issue_weight),
    .issue_angle(issue_angle),
    .issue_elem(issue_elem),
    .issue_beam(issue_beam)
  );

  psync_cordic_rotate u_cordic (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .stage_take(stage_take[6:0]),
    .stage_valid(cordic_valid),
    .in_valid(issue_valid),
    .in_weight(issue_weight),
    .in_angle(issue_angle),
    .in_elem(issue_elem),
    .in_beam(issue_beam),
    .out_x(cordic_x),
    .out_y(cordic_y),
    .out_elem(cordic_elem),
    .out_beam(cordic_beam)
  );

  psync_weight_output u_output (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gain_take(stage_take[7]),
    .output_take(stage_take[8]),
    .gain_valid(gain_valid),
    .in_valid(cordic_valid[6]),
    .in_x(cordic_x),
    .in_y(cordic_y),
    .in_elem(cordic_elem),
    .in_beam(cordic_beam),
    .wgt_valid(wgt_valid),
    .wgt_data(wgt_data),
    .wgt_elem(wgt_elem),
    .wgt_beam(wgt_beam),
    .wgt_last(wgt_last)
  );

  // Interface checks
  // Before the first reset the registers behind these signals hold their
  // power-up values, which a four-state simulator shows as unknown. The
  // unknown test is part of the property, so it reads the sampled values:
  // a disable iff reads the values after the edge, and at the edge where
  // quiesce first rises those are already known while the sampled ones
  // are not.
  burst_taken_when_accepted: assert property (
    @(posedge clk)
    $isunknown({quiesce, wburst_start, rot_can_accept}) || quiesce || !wburst_start || rot_can_accept
  );

  burst_element_in_range: assert property (
    @(posedge clk)
    $isunknown({quiesce, wburst_start, wburst_elem}) || quiesce || !wburst_start || (int'(wburst_elem) < ELEMENTS)
  );

endmodule
