// Port arbiter of u_loop and the host loop-state window
//
// The datapath read of a record is issued in the cycle it is taken, unless the
// previous record's write-back needs the port then, in which case the read
// goes one cycle later. Host accesses take the remaining cycles, and a host
// commit to an element whose update is in flight (from its take to its
// write-back) waits. Every read lands in one output register, and the owner of
// the read (datapath or host) copies it out in the next cycle.
module psync_loop_window #(
  parameter int ELEMENTS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        quiesce,
  input  logic        scan_en,
  // datapath
  input  logic        record_take,
  input  logic [4:0]  take_elem,
  input  logic [4:0]  record_elem,
  input  logic        update_valid,
  input  logic        update_write,
  input  logic [4:0]  update_elem,
  input  logic [23:0] phase_next,
  input  logic [23:0] freq_next,
  output logic        state_capture,
  output logic        record_pending,
  output logic [63:0] loop_state,
  // host window
  input  logic        loop_req,
  input  logic        loop_write,
  input  logic [10:0] loop_addr,
  input  logic [31:0] loop_wdata,
  output logic        loop_ack,
  output logic        loop_err,
  output logic [31:0] loop_rdata,
  // u_loop pins
  output logic        loop_mem_men,
  output logic        loop_mem_wen,
  output logic        loop_mem_ren,
  output logic [5:0]  loop_mem_addr,
  output logic [63:0] loop_mem_din,
  output logic [63:0] loop_mem_bm,
  input  logic [63:0] loop_mem_dout
);

  logic        read_deferred_q;
  logic        datapath_read;
  logic [4:0]  datapath_elem;
  logic        port_busy;
  logic        take_pending_q;
  logic        update_pending_q;
  logic [9:0]  host_elem;
  logic        host_high;
  logic        host_start;
  logic        host_range_error;
  logic        host_elem_busy;
  logic        start_error;
  logic        start_read_high;
  logic        start_write_low;
  logic        issue_host_read;
  logic        issue_commit;
  logic        host_wait_q;
  logic [2:0]  datapath_tag_q;
  logic [2:0]  host_tag_q;
  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [5:0]  addr_q;
  logic [63:0] din_q;
  logic        mask_all_q;
  logic        state_gclk;
  logic [63:0] state_q;
  logic        low_gclk;
  logic        high_gclk;
  logic [31:0] staging_low_q;
  logic [31:0] staging_high_q;
  logic        ack_q;
  logic        err_q;
  logic        rdata_high_q;

  // datapath requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_deferred_q <= 1'b0;
    end else begin
      read_deferred_q <= record_take & update_write;
    end
  end

  assign datapath_read = (record_take & ~update_write) | read_deferred_q;
  assign datapath_elem = read_deferred_q ? record_elem : take_elem;
  assign port_busy = record_take | read_deferred_q | update_write;

  // elements in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_pending_q <= 1'b0;
      update_pending_q <= 1'b0;
    end else begin
      take_pending_q <= record_take | (take_pending_q & ~state_capture);
      update_pending_q <= state_capture | (update_pending_q & ~update_valid);
    end
  end

  // host decode
  assign host_elem = loop_addr[10:1];
  assign host_high = loop_addr[0];
  assign host_range_error = host_elem >= 10'(ELEMENTS);
  assign host_start = loop_req & ~ack_q & ~host_wait_q & ~quiesce;
  assign host_elem_busy = (take_pending_q & (record_elem == host_elem[4:0]))
                        | (update_pending_q & (update_elem == host_elem[4:0]));

  assign start_error = host_start & host_range_error;
  assign start_read_high = host_start & ~host_range_error & ~loop_write & host_high;
  assign start_write_low = host_start & ~host_range_error & loop_write & ~host_high;
  assign issue_host_read = host_start & ~host_range_error & ~loop_write & ~host_high & ~port_busy;
  assign issue_commit = host_start & ~host_range_error & loop_write & host_high & ~port_busy
                      & ~host_elem_busy;

  // read owners
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      datapath_tag_q <= '0;
      host_tag_q <= '0;
      host_wait_q <= 1'b0;
    end else begin
      datapath_tag_q <= {datapath_tag_q[1:0], datapath_read};
      host_tag_q <= {host_tag_q[1:0], issue_host_read};
      host_wait_q <= issue_host_read | (host_wait_q & ~host_tag_q[2]);
    end
  end

  assign state_capture = datapath_tag_q[2];
  assign record_pending = take_pending_q;

  // pin registers; address and data matter only with MEN high
  always_ff @(posedge clk) begin
    if (quiesce) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      men_q <= update_write | datapath_read | issue_host_read | issue_commit;
      wen_q <= update_write | issue_commit;
      ren_q <= datapath_read | issue_host_read;
    end
  end

  always_ff @(posedge clk) begin
    if (update_write) begin
      addr_q <= {1'b0, update_elem};
      din_q[47:0] <= {freq_next, phase_next};
      mask_all_q <= 1'b0;
    end else if (datapath_read) begin
      addr_q <= {1'b0, datapath_elem};
    end else if (issue_host_read) begin
      addr_q <= {1'b0, host_elem[4:0]};
    end else if (issue_commit) begin
      addr_q <= {1'b0, host_elem[4:0]};
      din_q <= {loop_wdata, staging_low_q};
      mask_all_q <= 1'b1;
    end
  end

  assign loop_mem_men = men_q;
  assign loop_mem_wen = wen_q;
  assign loop_mem_ren = ren_q;
  assign loop_mem_addr = addr_q;
  assign loop_mem_din = din_q;
  assign loop_mem_bm = {{16{mask_all_q}}, {48{1'b1}}};

  // output register
  psync_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (datapath_tag_q[1] | host_tag_q[1]),
    .test_enable (scan_en),
    .gclk        (state_gclk)
  );

  always_ff @(posedge state_gclk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= '0;
    end else begin
      state_q <= loop_mem_dout;
    end
  end

  assign loop_state = state_q;

  // staging register
  psync_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (start_write_low | host_tag_q[2]),
    .test_enable (scan_en),
    .gclk        (low_gclk)
  );

  psync_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (issue_commit | host_tag_q[2]),
    .test_enable (scan_en),
    .gclk        (high_gclk)
  );

  always_ff @(posedge low_gclk or negedge rst_n) begin
    if (!rst_n) begin
      staging_low_q <= '0;
    end else if (host_tag_q[2]) begin
      staging_low_q <= state_q[31:0];
    end else begin
      staging_low_q <= loop_wdata;
    end
  end

  always_ff @(posedge high_gclk or negedge rst_n) begin
    if (!rst_n) begin
      staging_high_q <= '0;
    end else if (host_tag_q[2]) begin
      staging_high_q <= state_q[63:32];
    end else begin
      staging_high_q <= loop_wdata;
    end
  end

  // host answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      err_q <= 1'b0;
      rdata_high_q <= 1'b0;
    end else begin
      ack_q <= start_error | start_read_high | start_write_low | issue_commit
             | (host_tag_q[2] & ~quiesce);
      err_q <= start_error;
      rdata_high_q <= start_read_high;
    end
  end

  assign loop_ack = ack_q;
  assign loop_err = err_q;
  assign loop_rdata = rdata_high_q ? staging_high_q : staging_low_q;

endmodule
