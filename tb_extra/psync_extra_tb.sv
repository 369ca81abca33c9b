// Second testbench of psync: strobes after a good frame, an smp reset inside a frame, and one element taken twice in a drain
module psync_extra_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import psync_tb_pkg::*;

  // register map
  localparam bit [15:0] RegId = 16'h0000;
  localparam bit [15:0] RegCtrl = 16'h0004;
  localparam bit [15:0] RegStatus = 16'h0008;
  localparam bit [15:0] RegNcoStep = 16'h0014;
  localparam bit [15:0] RegLoopGain = 16'h0018;
  localparam bit [15:0] RegDropCount = 16'h001C;
  localparam bit [15:0] RegLinkRtt = 16'h0020;
  localparam bit [15:0] RegLinkOffset = 16'h0024;
  localparam bit [15:0] RegLinkCount = 16'h0028;
  localparam bit [15:0] LoopBase = 16'h1000;
  localparam bit [15:0] WeightBase = 16'h2000;

  localparam bit [1:0] Okay = 2'b00;

  // ports
  logic        core_clk;
  logic        ctl_clk;
  logic        smp_clk;
  logic        lrx_clk;
  logic        scan_clk;
  logic        core_rst_n;
  logic        ctl_rst_n;
  logic        smp_rst_n;
  logic        lrx_rst_n;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [11:0] tone_i;
  logic [11:0] tone_q;
  logic        tone_valid;
  logic        tone_first;
  logic [3:0]  lrx_data;
  logic        lrx_frame;
  logic [3:0]  ltx_data;
  logic        ltx_frame;
  logic        ltx_clk;
  logic [31:0] wgt_data;
  logic [4:0]  wgt_elem;
  logic [2:0]  wgt_beam;
  logic        wgt_last;
  logic        wgt_valid;
  logic        wgt_ready;
  logic        host_awvalid;
  logic        host_awready;
  logic [15:0] host_awaddr;
  logic        host_wvalid;
  logic        host_wready;
  logic [31:0] host_wdata;
  logic [3:0]  host_wstrb;
  logic        host_bvalid;
  logic        host_bready;
  logic [1:0]  host_bresp;
  logic        host_arvalid;
  logic        host_arready;
  logic [15:0] host_araddr;
  logic        host_rvalid;
  logic        host_rready;
  logic [31:0] host_rdata;
  logic [1:0]  host_rresp;
  logic        host_irq;

  psync dut (
    .core_clk     (core_clk),
    .ctl_clk      (ctl_clk),
    .smp_clk      (smp_clk),
    .lrx_clk      (lrx_clk),
    .scan_clk     (scan_clk),
    .core_rst_n   (core_rst_n),
    .ctl_rst_n    (ctl_rst_n),
    .smp_rst_n    (smp_rst_n),
    .lrx_rst_n    (lrx_rst_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .tone_i       (tone_i),
    .tone_q       (tone_q),
    .tone_valid   (tone_valid),
    .tone_first   (tone_first),
    .lrx_data     (lrx_data),
    .lrx_frame    (lrx_frame),
    .ltx_data     (ltx_data),
    .ltx_frame    (ltx_frame),
    .ltx_clk      (ltx_clk),
    .wgt_data     (wgt_data),
    .wgt_elem     (wgt_elem),
    .wgt_beam     (wgt_beam),
    .wgt_last     (wgt_last),
    .wgt_valid    (wgt_valid),
    .wgt_ready    (wgt_ready),
    .host_awvalid (host_awvalid),
    .host_awready (host_awready),
    .host_awaddr  (host_awaddr),
    .host_wvalid  (host_wvalid),
    .host_wready  (host_wready),
    .host_wdata   (host_wdata),
    .host_wstrb   (host_wstrb),
    .host_bvalid  (host_bvalid),
    .host_bready  (host_bready),
    .host_bresp   (host_bresp),
    .host_arvalid (host_arvalid),
    .host_arready (host_arready),
    .host_araddr  (host_araddr),
    .host_rvalid  (host_rvalid),
    .host_rready  (host_rready),
    .host_rdata   (host_rdata),
    .host_rresp   (host_rresp),
    .host_irq     (host_irq)
  );

  // run options
  string  test_name = "";
  int     seed = 1;
  real    core_period_ns = 8.51;
  longint core_period_ps;
  // The sample clocks run a few hundred ppm off 10.0 ns, as in the locked testbench, so that the
  // lrx edges slide across the smp edges during a run.
  longint smp_period_ps = 9995;
  longint lrx_period_ps = 10003;
  longint smp_first_ps;
  longint lrx_first_ps;
  localparam longint DrivePs = 1500;

  int    elements = 24;
  int    dump_stride = 9;

  // failures
  int    error_count = 0;
  string first_error = "";

  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'($floor(now * 1000.0 + 0.5));
  endfunction

  function automatic void fail(input string text);
    error_count++;
    if (error_count == 1) begin
      first_error = text;
    end
    if (error_count <= 40) begin
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    end
    $finish;
  endtask

  // ctl_clk rises with every other core edge
  initial begin
    core_clk = 1'b0;
    ctl_clk = 1'b0;
    wait (core_period_ps > 0);
    forever begin
      #((core_period_ps / 2) * 1ps);
      core_clk = 1'b1;
      ctl_clk = !ctl_clk;
      #((core_period_ps - core_period_ps / 2) * 1ps);
      core_clk = 1'b0;
    end
  end

  // edge k at the first edge plus k periods
  initial begin
    smp_clk = 1'b0;
    wait (smp_first_ps > 0);
    #((smp_first_ps - smp_period_ps / 2) * 1ps);
    forever begin
      #((smp_period_ps / 2) * 1ps);
      smp_clk = 1'b1;
      #((smp_period_ps - smp_period_ps / 2) * 1ps);
      smp_clk = 1'b0;
    end
  end

  initial begin
    lrx_clk = 1'b0;
    wait (lrx_first_ps > 0);
    #((lrx_first_ps - lrx_period_ps / 2) * 1ps);
    forever begin
      #((lrx_period_ps / 2) * 1ps);
      lrx_clk = 1'b1;
      #((lrx_period_ps - lrx_period_ps / 2) * 1ps);
      lrx_clk = 1'b0;
    end
  end

  function automatic longint smp_edge_time(input longint index);
    return smp_first_ps + index * smp_period_ps;
  endfunction

  function automatic longint lrx_edge_time(input longint index);
    return lrx_first_ps + index * lrx_period_ps;
  endfunction

  // last smp edge at or before a time
  function automatic longint smp_edge_at(input longint time_ps);
    return (time_ps - smp_first_ps) / smp_period_ps;
  endfunction

  longint core_cycles = 0;

  always @(posedge core_clk) begin
    core_cycles++;
  end

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic ctl_wait(input int cycles);
    repeat (cycles) @(posedge ctl_clk);
  endtask

  task automatic smp_wait(input int cycles);
    repeat (cycles) @(posedge smp_clk);
  endtask

  // AXI4-Lite master, one access at a time
  localparam int HostTimeout = 4000;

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

  task automatic reg_write(input bit [15:0] address, input bit [31:0] data);
    bit address_done;
    bit data_done;
    @(posedge ctl_clk);
    #(DrivePs * 1ps);
    host_awvalid = 1'b1;
    host_awaddr = address;
    host_wvalid = 1'b1;
    host_wdata = data;
    host_wstrb = 4'hF;
    host_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    for (int cycle = 0; cycle <= HostTimeout; cycle++) begin
      @(posedge ctl_clk);
      address_done |= host_awready;
      data_done |= host_wready;
      if (host_bvalid) begin
        if (host_bresp != Okay) begin
          fail($sformatf("write 0x%08h to 0x%04h answered %0d", data, address, host_bresp));
        end
        break;
      end
      if (cycle == HostTimeout) begin
        fail($sformatf("write to 0x%04h not answered in %0d ctl cycles", address, HostTimeout));
      end
      #(DrivePs * 1ps);
      host_awvalid = !address_done;
      host_wvalid = !data_done;
    end
    #(DrivePs * 1ps);
    host_awvalid = 1'b0;
    host_wvalid = 1'b0;
    host_bready = 1'b0;
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] data);
    bit address_done;
    data = '0;
    @(posedge ctl_clk);
    #(DrivePs * 1ps);
    host_arvalid = 1'b1;
    host_araddr = address;
    host_rready = 1'b1;
    address_done = 1'b0;
    for (int cycle = 0; cycle <= HostTimeout; cycle++) begin
      @(posedge ctl_clk);
      address_done |= host_arready;
      if (host_rvalid) begin
        data = host_rdata;
        if (host_rresp != Okay) begin
          fail($sformatf("read of 0x%04h answered %0d", address, host_rresp));
        end
        break;
      end
      if (cycle == HostTimeout) begin
        fail($sformatf("read of 0x%04h not answered in %0d ctl cycles", address, HostTimeout));
      end
      #(DrivePs * 1ps);
      host_arvalid = !address_done;
    end
    #(DrivePs * 1ps);
    host_arvalid = 1'b0;
    host_rready = 1'b0;
  endtask

  function automatic bit [31:0] ctrl_value(input bit run, input bit loop_on, input bit link_on, input int code);
    return {20'h0, 4'(code), 4'h0, link_on, 1'b0, loop_on, run};
  endfunction

  // STATUS bit 3 falls once smp holds the configuration
  task automatic wait_smp_config();
    bit [31:0] status;
    for (int tries = 0; tries < 200; tries++) begin
      reg_read(RegStatus, status);
      if (!status[3]) begin
        smp_wait(8);
        return;
      end
    end
    fail("STATUS keeps the smp configuration pending");
  endtask

  task automatic ctrl_write(input bit run, input bit loop_on, input bit link_on, input int code);
    reg_write(RegCtrl, ctrl_value(run, loop_on, link_on, code));
    wait_smp_config();
  endtask

  // all resets together, well past each minimum
  // The resets start high and fall only after a while. Flops whose gated clock stops during the
  // reset are cleared by that falling edge alone, and would keep their start value without it.
  task automatic bring_up();
    bit [31:0] id;
    #(200ns);
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    lrx_rst_n = 1'b0;
    #(300ns);
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    lrx_rst_n = 1'b1;
    #(300ns);
    reg_read(RegId, id);
    if (id[31:8] != IdCodeVersion) begin
      fail($sformatf("ID reads %08h", id));
    end
    elements = int'(id[7:0]);
    if (elements < 16 || elements > 32) begin
      fail($sformatf("ID gives %0d elements", elements));
      elements = 24;
    end
    dump_stride = stride(elements);
  endtask

`include "psync_extra_link.svh"
`include "psync_extra_loop.svh"

  // run selection
  initial begin
    int limit_us;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    seed_random(longint'(seed) * 104729 + longint'(test_name.len()));
    init_tables();
    core_period_ps = longint'($floor(core_period_ns * 1000.0 + 0.5));
    smp_first_ps = 20000 + longint'(random_range(0, 9999));
    lrx_first_ps = 20000 + longint'(random_range(0, 9999));
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    lrx_rst_n = 1'b1;
    limit_us = 1500;
    void'($value$plusargs("limit_us=%d", limit_us));
    fork
      begin
        #(limit_us * 1us);
        fail($sformatf("watchdog: %s still running after %0d us", test_name, limit_us));
        finish_run();
      end
    join_none
    $display("psync extra testbench: test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period_ns);
    case (test_name)
      "link_strobes": run_link_strobes();
      "same_element_takes": run_same_element_takes();
      "smp_reset_in_frame": run_smp_reset_in_frame();
      default: fail($sformatf("no test named '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
