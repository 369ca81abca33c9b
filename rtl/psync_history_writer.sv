// History ring writer and the host history window
//
// Every record writes {err[23:8], phase[23:8]} at slot * ELEMENTS + elem of
// the 2,048-word ring in u_hist0..u_hist3. The slot moves on with each record
// of element 0, and hist_ptr holds the start of the slot that the next epoch
// will use. Host reads take the cycles without a history write. The four
// macros share their address, data and read/write enables, and only MEN
// selects one.
module psync_history_writer #(
  parameter int ELEMENTS = 24
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             quiesce,
  input  logic             scan_en,
  // datapath
  input  logic             update_valid,
  input  logic [4:0]       update_elem,
  input  logic [31:0]      history_word,
  output logic [10:0]      hist_ptr,
  output logic             hist_epoch_done,
  // host window
  input  logic             hist_req,
  input  logic             hist_write,
  input  logic [10:0]      hist_addr,
  output logic             hist_ack,
  output logic             hist_err,
  output logic [31:0]      hist_rdata,
  // u_hist0..u_hist3 pins
  output logic [3:0]       hist_mem_men,
  output logic             hist_mem_wen,
  output logic             hist_mem_ren,
  output logic [8:0]       hist_mem_addr,
  output logic [31:0]      hist_mem_din,
  input  logic [31:0]      hist_mem_dout0,
  input  logic [31:0]      hist_mem_dout1,
  input  logic [31:0]      hist_mem_dout2,
  input  logic [31:0]      hist_mem_dout3
);

  localparam int STRIDE = (ELEMENTS % 3 == 0) ? 11 : 9;
  localparam int SLOTS = 2048 / ELEMENTS;
  localparam logic [10:0] LAST_BASE = 11'((SLOTS - 1) * ELEMENTS);
  localparam logic [4:0] LAST_ELEM = 5'(((ELEMENTS - 1) * STRIDE) % ELEMENTS);

  logic        epoch_start;
  logic [10:0] write_addr;
  logic [10:0] base_q;
  logic [10:0] pointer_q;
  logic        last_written_q;
  logic        epoch_done_q;
  logic        host_start;
  logic        start_error;
  logic        issue_read;
  logic [1:0]  read_tag_q;
  logic [1:0]  bank_q;
  logic        host_wait_q;
  logic [3:0]  men_q;
  logic        wen_q;
  logic        ren_q;
  logic [8:0]  addr_q;
  logic [31:0] din_q;
  logic [3:0]  out_gclk;
  wire  [31:0] bank_out [4];
  wire  [31:0] dout [4];
  logic        ack_q;
  logic        err_q;

  // ring address
  assign epoch_start = update_elem == 5'd0;
  assign write_addr = epoch_start ? pointer_q : base_q + 11'(update_elem);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_q <= '0;
      pointer_q <= '0;
    end else if (update_valid & epoch_start) begin
      base_q <= pointer_q;
      pointer_q <= (pointer_q == LAST_BASE) ? 11'd0 : pointer_q + 11'(ELEMENTS);
    end
  end

  // epoch complete, toggled as the last word is written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_written_q <= 1'b0;
      epoch_done_q <= 1'b0;
    end else begin
      last_written_q <= update_valid & (update_elem == LAST_ELEM) & ~quiesce;
      epoch_done_q <= epoch_done_q ^ last_written_q;
    end
  end

  assign hist_ptr = pointer_q;
  assign hist_epoch_done = epoch_done_q;

  // host requests
  assign host_start = hist_req & ~ack_q & ~host_wait_q & ~quiesce;
  assign start_error = host_start & hist_write;
  assign issue_read = host_start & ~hist_write & ~update_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_tag_q <= '0;
      host_wait_q <= 1'b0;
    end else begin
      read_tag_q <= {read_tag_q[0], issue_read};
      host_wait_q <= issue_read | (host_wait_q & ~read_tag_q[1]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_q <= '0;
    end else if (issue_read) begin
      bank_q <= hist_addr[10:9];
    end
  end

  // pin registers; address and data matter only with MEN high
  always_ff @(posedge clk) begin
    if (quiesce) begin
      men_q <= '0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else if (update_valid) begin
      men_q <= 4'd1 << write_addr[10:9];
      wen_q <= 1'b1;
      ren_q <= 1'b0;
    end else begin
      men_q <= {4{issue_read}} & (4'd1 << hist_addr[10:9]);
      wen_q <= 1'b0;
      ren_q <= issue_read;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      addr_q <= write_addr[8:0];
      din_q <= history_word;
    end else if (issue_read) begin
      addr_q <= hist_addr[8:0];
    end
  end

  assign hist_mem_men = men_q;
  assign hist_mem_wen = wen_q;
  assign hist_mem_ren = ren_q;
  assign hist_mem_addr = addr_q;
  assign hist_mem_din = din_q;

  // output registers, one per macro
  assign dout[0] = hist_mem_dout0;
  assign dout[1] = hist_mem_dout1;
  assign dout[2] = hist_mem_dout2;
  assign dout[3] = hist_mem_dout3;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [31:0] out_q;

    psync_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_tag_q[1] & (bank_q == 2'(b))),
      .test_enable (scan_en),
      .gclk        (out_gclk[b])
    );

    always_ff @(posedge out_gclk[b] or negedge rst_n) begin
      if (!rst_n) begin
        out_q <= '0;
      end else begin
        out_q <= dout[b];
      end
    end

    assign bank_out[b] = out_q;
  end

  // host answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      err_q <= 1'b0;
    end else begin
      ack_q <= start_error | (read_tag_q[1] & ~quiesce);
      err_q <= start_error;
    end
  end

  assign hist_ack = ack_q;
  assign hist_err = err_q;
  assign hist_rdata = bank_out[bank_q];

endmodule
