// AXI4-Lite master on ctl_clk, with a protocol monitor

  typedef struct {
    bit        completed;
    bit [1:0]  response;
    bit [31:0] data;
    longint    issue_ps;
    longint    accept_ps;
    longint    done_ps;
  } host_result_t;

  bit host_write_busy = 1'b0;
  bit host_read_busy = 1'b0;
  bit host_jitter = 1'b1;
  int host_timeout = 6000;

  initial begin
    host_awvalid = 1'b0;
    host_awaddr = '0;
    host_wvalid = 1'b0;
    host_wdata = '0;
    host_wstrb = '0;
    host_bready = 1'b0;
    host_arvalid = 1'b0;
    host_araddr = '0;
    host_rready = 1'b0;
  end

  function automatic int host_delay();
    if (!host_jitter) begin
      return 0;
    end
    return (random_range(0, 3) == 0) ? random_range(1, 3) : 0;
  endfunction

  // A write. With start_now the valids go up at once, else just after the next ctl edge.
  // A ctl reset drops the access, as a master in reset would.
  task automatic host_write_access(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe,
                                   input bit start_now, output host_result_t result);
    int aw_wait;
    int w_wait;
    int b_wait;
    int cycle;
    bit aw_done;
    bit w_done;
    while (host_write_busy) begin
      @(posedge ctl_clk);
    end
    host_write_busy = 1'b1;
    result = '{default: 0};
    aw_wait = host_delay();
    w_wait = host_delay();
    b_wait = host_delay();
    aw_done = 1'b0;
    w_done = 1'b0;
    cycle = 0;
    if (!start_now) begin
      @(posedge ctl_clk);
      #(drive_ps * 1ps);
    end
    result.issue_ps = now_ps();
    forever begin
      host_awvalid = !aw_done && cycle >= aw_wait;
      host_awaddr = address;
      host_wvalid = !w_done && cycle >= w_wait;
      host_wdata = data;
      host_wstrb = strobe;
      host_bready = cycle >= b_wait;
      @(posedge ctl_clk);
      if (reset_raw[Ctl]) begin
        break;
      end
      if (host_awvalid && host_awready) begin
        aw_done = 1'b1;
        result.accept_ps = now_ps();
      end
      if (host_wvalid && host_wready) begin
        w_done = 1'b1;
      end
      if (host_bready && host_bvalid) begin
        result.completed = 1'b1;
        result.response = host_bresp;
        result.done_ps = now_ps();
        if (!aw_done || !w_done) begin
          fail($sformatf("write response to 0x%04h before its address and data were taken", address));
        end
      end
      #(drive_ps * 1ps);
      if (result.completed) begin
        break;
      end
      cycle++;
      if (cycle > host_timeout) begin
        fail($sformatf("write to 0x%04h not answered in %0d ctl cycles", address, host_timeout));
        break;
      end
    end
    host_awvalid = 1'b0;
    host_wvalid = 1'b0;
    host_bready = 1'b0;
    if (reset_raw[Ctl]) begin
      while (reset_raw[Ctl]) begin
        @(posedge ctl_clk);
      end
    end
    host_write_busy = 1'b0;
  endtask

  task automatic host_read_access(input bit [15:0] address, input bit start_now, output host_result_t result);
    int ar_wait;
    int r_wait;
    int cycle;
    bit ar_done;
    while (host_read_busy) begin
      @(posedge ctl_clk);
    end
    host_read_busy = 1'b1;
    result = '{default: 0};
    ar_wait = host_delay();
    r_wait = host_delay();
    ar_done = 1'b0;
    cycle = 0;
    if (!start_now) begin
      @(posedge ctl_clk);
      #(drive_ps * 1ps);
    end
    result.issue_ps = now_ps();
    forever begin
      host_arvalid = !ar_done && cycle >= ar_wait;
      host_araddr = address;
      host_rready = cycle >= r_wait;
      @(posedge ctl_clk);
      if (reset_raw[Ctl]) begin
        break;
      end
      if (host_arvalid && host_arready) begin
        ar_done = 1'b1;
        result.accept_ps = now_ps();
      end
      if (host_rready && host_rvalid) begin
        result.completed = 1'b1;
        result.response = host_rresp;
        result.data = host_rdata;
        result.done_ps = now_ps();
        if (!ar_done) begin
          fail($sformatf("read data for 0x%04h before its address was taken", address));
        end
      end
      #(drive_ps * 1ps);
      if (result.completed) begin
        break;
      end
      cycle++;
      if (cycle > host_timeout) begin
        fail($sformatf("read of 0x%04h not answered in %0d ctl cycles", address, host_timeout));
        break;
      end
    end
    host_arvalid = 1'b0;
    host_rready = 1'b0;
    if (reset_raw[Ctl]) begin
      while (reset_raw[Ctl]) begin
        @(posedge ctl_clk);
      end
    end
    host_read_busy = 1'b0;
  endtask

  task automatic reg_write(input bit [15:0] address, input bit [31:0] data);
    host_result_t result;
    host_write_access(address, data, 4'hF, 1'b0, result);
    if ((!result.completed || result.response != Okay) && !reset_overlaps(Ctl, result.issue_ps, now_ps())) begin
      fail($sformatf("write 0x%08h to 0x%04h: completed %0d response %0d", data, address,
                     result.completed, result.response));
    end
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] data);
    host_result_t result;
    host_read_access(address, 1'b0, result);
    data = result.data;
    if ((!result.completed || result.response != Okay) && !reset_overlaps(Ctl, result.issue_ps, now_ps())) begin
      fail($sformatf("read of 0x%04h: completed %0d response %0d", address, result.completed, result.response));
    end
  endtask

  task automatic reg_expect(input bit [15:0] address, input bit [31:0] expected, input bit [31:0] mask,
                            input string what);
    bit [31:0] data;
    longint start;
    start = now_ps();
    reg_read(address, data);
    if ((data & mask) !== (expected & mask) && !reset_overlaps(Ctl, start, now_ps())) begin
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, data, expected, mask));
    end
  endtask

  task automatic expect_response(input bit [15:0] address, input bit write, input bit [1:0] expected,
                                 input string what);
    host_result_t result;
    if (write) begin
      host_write_access(address, 32'h0, 4'hF, 1'b0, result);
    end else begin
      host_read_access(address, 1'b0, result);
    end
    if (!result.completed || result.response != expected) begin
      fail($sformatf("%s: %s of 0x%04h answered %0d (completed %0d), expected %0d", what,
                     write ? "write" : "read", address, result.response, result.completed, expected));
    end
  endtask

  // protocol monitor
  int  host_writes_open = 0;
  int  host_write_data_open = 0;
  int  host_reads_open = 0;
  bit  host_b_offered = 1'b0;
  bit  host_r_offered = 1'b0;
  bit [1:0]  host_b_last;
  bit [1:0]  host_r_resp_last;
  bit [31:0] host_r_data_last;

  always @(posedge ctl_clk) begin
    if (!monitors_on || reset_raw[Ctl] || reset_settling[Ctl] || logic_reset[Ctl]) begin
      if (monitors_on && in_reset_window(Ctl)
          && (host_awready || host_wready || host_arready || host_bvalid || host_rvalid)) begin
        fail("host port offers or takes a transfer while ctl is in reset");
      end
      host_writes_open = 0;
      host_write_data_open = 0;
      host_reads_open = 0;
      host_b_offered = 1'b0;
      host_r_offered = 1'b0;
    end else begin
      if ($isunknown({host_awready, host_wready, host_arready, host_bvalid, host_rvalid, host_irq})) begin
        fail("host port control output unknown");
      end
      if (host_b_offered && (!host_bvalid || host_bresp != host_b_last)) begin
        fail("write response withdrawn or changed before it was taken");
      end
      if (host_r_offered && (!host_rvalid || host_rresp != host_r_resp_last || host_rdata != host_r_data_last)) begin
        fail("read response withdrawn or changed before it was taken");
      end
      if (host_awvalid && host_awready) begin
        host_writes_open++;
      end
      if (host_wvalid && host_wready) begin
        host_write_data_open++;
      end
      if (host_arvalid && host_arready) begin
        host_reads_open++;
      end
      if (host_bvalid && (host_writes_open == 0 || host_write_data_open == 0)) begin
        fail("write response with no write outstanding");
      end
      if (host_rvalid && host_reads_open == 0) begin
        fail("read response with no read outstanding");
      end
      if ((host_rvalid && $isunknown(host_rresp)) || (host_bvalid && $isunknown(host_bresp))) begin
        fail("response code with unknown bits");
      end
      if (host_bvalid && host_bready) begin
        host_writes_open--;
        host_write_data_open--;
      end
      if (host_rvalid && host_rready) begin
        host_reads_open--;
      end
      host_b_offered = host_bvalid && !host_bready;
      host_r_offered = host_rvalid && !host_rready;
      host_b_last = host_bresp;
      host_r_resp_last = host_rresp;
      host_r_data_last = host_rdata;
    end
  end
