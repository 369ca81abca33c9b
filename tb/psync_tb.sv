// Self-checking top-level testbench of psync
module psync_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import psync_tb_pkg::*;

  // Figures stated by the units
  localparam int RecordWriteDelay = 8;
  localparam int WriterDelay = 6;
  localparam int RecordsAhead = 6;
  localparam int LinkT1Lead = 2;
  localparam int LinkEchoDepth = 4;
  localparam int LinkStrobeEdges = 1;
  localparam int LatencyLimit = 32;
  localparam int TxLatencyLimit = 4;
  localparam int RxLatencyLimit = 6;
  localparam int CoreResetCycles = 8;
  localparam int CtlResetCycles = 4;
  localparam int SmpResetCycles = 4;
  localparam int LrxResetCycles = 4;
  localparam int TimeSnapshotAge = 30;
  localparam int LineRecords = 5;
  localparam int SyncStages = 4;

  // a time later than any run, with room to add to it
  localparam longint Never = 64'h0100_0000_0000_0000;

  localparam int Core = 0;
  localparam int Ctl = 1;
  localparam int Smp = 2;
  localparam int Lrx = 3;

  // register map
  localparam bit [15:0] RegId = 16'h0000;
  localparam bit [15:0] RegCtrl = 16'h0004;
  localparam bit [15:0] RegStatus = 16'h0008;
  localparam bit [15:0] RegIrqStatus = 16'h000C;
  localparam bit [15:0] RegIrqEnable = 16'h0010;
  localparam bit [15:0] RegNcoStep = 16'h0014;
  localparam bit [15:0] RegLoopGain = 16'h0018;
  localparam bit [15:0] RegDropCount = 16'h001C;
  localparam bit [15:0] RegLinkRtt = 16'h0020;
  localparam bit [15:0] RegLinkOffset = 16'h0024;
  localparam bit [15:0] RegLinkCount = 16'h0028;
  localparam bit [15:0] RegTimeLo = 16'h002C;
  localparam bit [15:0] RegTimeHi = 16'h0030;
  localparam bit [15:0] RegHistPtr = 16'h0034;
  localparam bit [15:0] LoopBase = 16'h1000;
  localparam bit [15:0] WeightBase = 16'h2000;
  localparam bit [15:0] HistoryBase = 16'h4000;

  localparam bit [1:0] Okay = 2'b00;
  localparam bit [1:0] SlvErr = 2'b10;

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

  psync_link_peer peer (
    .clk       (lrx_clk),
    .lrx_data  (lrx_data),
    .lrx_frame (lrx_frame),
    .ltx_clk   (ltx_clk),
    .ltx_data  (ltx_data),
    .ltx_frame (ltx_frame)
  );

  // run options
  string  test_name = "workload";
  int     seed = 1;
  bit     verbose = 1'b0;
  real    core_period_ns = 8.51;
  longint core_period_ps;
  longint ctl_period_ps;
  // The converter and the neighbour's clock are asynchronous to the core and to each other, so
  // both run a few hundred ppm off 10.0 ns. This also walks the element-0 take across both ctl_clk
  // phases at any core period.
  longint smp_period_ps = 9995;
  longint lrx_period_ps = 10003;
  longint smp_first_ps;
  longint lrx_first_ps;
  longint drive_ps = 1500;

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

  function automatic void trace(input string text);
    if (verbose) begin
      $display("%0.3f ns: %s", $realtime, text);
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

  // clocks: ctl_clk rises with every other core_clk edge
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

  longint core_cycles = 0;
  longint ctl_cycles = 0;
  longint smp_cycles = 0;
  longint lrx_cycles = 0;

  longint ctl_first_rise_ps = -1;

  always @(posedge ctl_clk) begin
    ctl_cycles++;
    if (ctl_first_rise_ps < 0) begin
      ctl_first_rise_ps = now_ps();
    end
  end

  always @(posedge lrx_clk) begin
    lrx_cycles++;
  end

  // smp edge index of a time: the last edge at or before it
  function automatic longint smp_edge_at(input longint time_ps);
    if (time_ps < smp_first_ps) begin
      return -1;
    end
    return (time_ps - smp_first_ps) / smp_period_ps;
  endfunction

  function automatic longint smp_edge_time(input longint index);
    return smp_first_ps + index * smp_period_ps;
  endfunction

  function automatic longint lrx_edge_time(input longint index);
    return lrx_first_ps + index * lrx_period_ps;
  endfunction

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic ctl_wait(input int cycles);
    repeat (cycles) @(posedge ctl_clk);
  endtask

  task automatic smp_wait(input int cycles);
    repeat (cycles) @(posedge smp_clk);
  endtask

  task automatic wait_ns(input real delay);
    #(delay * 1ns);
  endtask

`include "psync_tb_resets.svh"
`include "psync_tb_host.svh"
`include "psync_tb_settings.svh"
`include "psync_tb_records.svh"
`include "psync_tb_link.svh"
`include "psync_tb_tests.svh"
`include "psync_tb_stop.svh"

endmodule
