// Core side of the host window bridge.
//
// A change of the ctl request toggle is taken as one new request: the
// decoder raises the owner's request and copies the toggle into
// taken_toggle. The owner's acknowledge captures the read data and error,
// and copies taken_toggle into done_toggle. Both copies sit on the combined
// ctl/core reset; the owner request sits on the core reset alone, so a
// request caught by a ctl reset still runs to its acknowledge and is then
// dropped (taken and done are equal again after the reset, so done stays).
module psync_host_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bridge_rst_n,
  input  logic        quiesce,
  input  logic        request_toggle,
  input  logic [2:0]  request_window,
  output logic        taken_toggle,
  output logic        done_toggle,
  output logic        busy,
  output logic        read_error,
  output logic [31:0] read_data,
  output logic        loop_req,
  input  logic        loop_ack,
  input  logic        loop_err,
  input  logic [31:0] loop_rdata,
  output logic        wgt_req,
  input  logic        wgt_ack,
  input  logic [31:0] wgt_rdata,
  output logic        hist_req,
  input  logic        hist_ack,
  input  logic        hist_err,
  input  logic [31:0] hist_rdata
);

  logic take;
  logic ack;

  assign take = (request_toggle != taken_toggle) && !quiesce;
  assign ack = loop_ack || wgt_ack || hist_ack;

  // Handshake copies
  always_ff @(posedge clk or negedge bridge_rst_n) begin
    if (!bridge_rst_n) begin
      taken_toggle <= 1'b0;
      done_toggle <= 1'b0;
    end else begin
      if (take) begin
        taken_toggle <= request_toggle;
      end
      if (ack) begin
        done_toggle <= taken_toggle;
      end
    end
  end

  // Owner requests and read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_req <= 1'b0;
      wgt_req <= 1'b0;
      hist_req <= 1'b0;
      read_error <= 1'b0;
      read_data <= 32'd0;
    end else begin
      if (take) begin
        loop_req <= request_window[0];
        wgt_req <= request_window[1];
        hist_req <= request_window[2];
      end else if (ack) begin
        loop_req <= 1'b0;
        wgt_req <= 1'b0;
        hist_req <= 1'b0;
      end
      if (ack) begin
        read_error <= (loop_ack && loop_err) || (hist_ack && hist_err);
        read_data <= ({32{loop_ack}} & loop_rdata) | ({32{wgt_ack}} & wgt_rdata) | ({32{hist_ack}} & hist_rdata);
      end
    end
  end

  assign busy = loop_req || wgt_req || hist_req;

endmodule
