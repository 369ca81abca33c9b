`timescale 1ns/1ps

// Control outputs after the minimum-length resets, from an unknown start
module reset_known_tb;

  real core_period = 0.0;
  localparam real SmpPeriod = 10.0;
  localparam real LrxPeriod = 10.0;

  // Minimum reset lengths in edges of each domain's own clock
  localparam int CoreResetEdges = 8;
  localparam int CtlResetEdges = 4;
  localparam int SmpResetEdges = 4;
  localparam int LrxResetEdges = 4;

  int settle_cycles = 0;
  int run_cycles = 600;
  int seed = 1;
  int watchdog_ns = 50000;

  logic core_clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic lrx_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic smp_rst_n = 1'b0;
  logic lrx_rst_n = 1'b0;

  logic        host_awvalid = 1'b0;
  logic [15:0] host_awaddr = '0;
  logic        host_wvalid = 1'b0;
  logic [31:0] host_wdata = '0;
  logic  [3:0] host_wstrb = '0;
  logic        host_bready = 1'b0;
  logic        host_arvalid = 1'b0;
  logic [15:0] host_araddr = '0;
  logic        host_rready = 1'b0;

  wire  [7:0] scan_out;
  wire  [3:0] ltx_data;
  wire        ltx_frame;
  wire        ltx_clk;
  wire [31:0] wgt_data;
  wire  [4:0] wgt_elem;
  wire  [2:0] wgt_beam;
  wire        wgt_last;
  wire        wgt_valid;
  wire        host_awready;
  wire        host_wready;
  wire        host_bvalid;
  wire  [1:0] host_bresp;
  wire        host_arready;
  wire        host_rvalid;
  wire [31:0] host_rdata;
  wire  [1:0] host_rresp;
  wire        host_irq;

  psync dut (
    .core_clk     (core_clk),
    .ctl_clk      (ctl_clk),
    .smp_clk      (smp_clk),
    .lrx_clk      (lrx_clk),
    .scan_clk     (1'b0),
    .core_rst_n   (core_rst_n),
    .ctl_rst_n    (ctl_rst_n),
    .smp_rst_n    (smp_rst_n),
    .lrx_rst_n    (lrx_rst_n),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out),
    .tone_i       (12'd0),
    .tone_q       (12'd0),
    .tone_valid   (1'b0),
    .tone_first   (1'b0),
    .lrx_data     (4'd0),
    .lrx_frame    (1'b0),
    .ltx_data     (ltx_data),
    .ltx_frame    (ltx_frame),
    .ltx_clk      (ltx_clk),
    .wgt_data     (wgt_data),
    .wgt_elem     (wgt_elem),
    .wgt_beam     (wgt_beam),
    .wgt_last     (wgt_last),
    .wgt_valid    (wgt_valid),
    .wgt_ready    (1'b1),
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

  // Clocks
  // core_clk and ctl_clk start together, so ctl rises with every other
  // core edge. smp and lrx start at offsets drawn from the seed.
  real smp_offset;
  real lrx_offset;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("settle_cycles=%d", settle_cycles));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0) begin
      $fatal(1, "no +period_ns for core_clk");
    end
    $display("core_clk period %0.3f ns", core_period);
    smp_offset = ($urandom(seed) % 1000) / 100.0;
    lrx_offset = ($urandom % 1000) / 100.0;
    fork
      forever #(core_period / 2) core_clk = !core_clk;
      begin
        #(core_period / 2);
        forever begin
          ctl_clk = !ctl_clk;
          #(core_period);
        end
      end
      begin
        #(smp_offset);
        forever #(SmpPeriod / 2) smp_clk = !smp_clk;
      end
      begin
        #(lrx_offset);
        forever #(LrxPeriod / 2) lrx_clk = !lrx_clk;
      end
    join_none
  end

  // Resets
  // Each raw reset is released just after the last of its minimum
  // number of edges, the shortest reset that the specification allows.
  realtime released [4];

  task automatic hold_reset(input int domain, input int edges);
    repeat (edges) begin
      case (domain)
        0: @(posedge core_clk);
        1: @(posedge ctl_clk);
        2: @(posedge smp_clk);
        default: @(posedge lrx_clk);
      endcase
    end
    #1;
    case (domain)
      0: core_rst_n = 1'b1;
      1: ctl_rst_n = 1'b1;
      2: smp_rst_n = 1'b1;
      default: lrx_rst_n = 1'b1;
    endcase
    released[domain] = $realtime;
  endtask

  // Host accesses
  // Inputs change just after a ctl edge. Readies and valids are read at
  // the falling edge, and a transfer completes at the rising edge after.
  task automatic host_write(input bit [15:0] address, input bit [31:0] data);
    @(posedge ctl_clk);
    #1;
    host_awvalid = 1'b1;
    host_awaddr = address;
    host_wvalid = 1'b1;
    host_wdata = data;
    host_wstrb = 4'hf;
    host_bready = 1'b1;
    do @(negedge ctl_clk); while (!(host_awready === 1'b1 && host_wready === 1'b1));
    @(posedge ctl_clk);
    #1;
    host_awvalid = 1'b0;
    host_wvalid = 1'b0;
    do @(negedge ctl_clk); while (host_bvalid !== 1'b1);
    @(posedge ctl_clk);
    #1;
    host_bready = 1'b0;
  endtask

  task automatic host_read(input bit [15:0] address);
    @(posedge ctl_clk);
    #1;
    host_arvalid = 1'b1;
    host_araddr = address;
    host_rready = 1'b1;
    do @(negedge ctl_clk); while (host_arready !== 1'b1);
    @(posedge ctl_clk);
    #1;
    host_arvalid = 1'b0;
    do @(negedge ctl_clk); while (host_rvalid !== 1'b1);
    $display("read 0x%04h: 0x%08h, response %0d", address, host_rdata, host_rresp);
    @(posedge ctl_clk);
    #1;
    host_rready = 1'b0;
  endtask

  // Checks
  // Each output is sampled at the falling edge of its own clock once the
  // check has started. A data output counts only while its valid is high.
  bit checking = 1'b0;
  int unknown_count = 0;
  int samples = 0;
  realtime first_known [string];
  int checked [string];

  function automatic void sample(input string name, input logic [31:0] value, input bit judged);
    if (!$isunknown(value) && !first_known.exists(name)) begin
      first_known[name] = $realtime;
    end
    if (!checking || !judged) begin
      return;
    end
    samples++;
    if (checked.exists(name)) begin
      checked[name] += 1;
    end else begin
      checked[name] = 1;
    end
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 20) begin
        $display("unknown %s = %b at %0.2f ns", name, value, $realtime);
      end
    end
  endfunction

  always @(negedge core_clk) begin
    sample("wgt_valid", wgt_valid, 1'b1);
    sample("wgt_last", wgt_last, 1'b1);
    sample("wgt_data", wgt_data, wgt_valid === 1'b1);
    sample("wgt_elem", wgt_elem, wgt_valid === 1'b1);
    sample("wgt_beam", wgt_beam, wgt_valid === 1'b1);
    sample("scan_out", scan_out, 1'b1);
  end

  always @(negedge ctl_clk) begin
    sample("host_awready", host_awready, 1'b1);
    sample("host_wready", host_wready, 1'b1);
    sample("host_bvalid", host_bvalid, 1'b1);
    sample("host_arready", host_arready, 1'b1);
    sample("host_rvalid", host_rvalid, 1'b1);
    sample("host_irq", host_irq, 1'b1);
    sample("host_bresp", host_bresp, host_bvalid === 1'b1);
    sample("host_rdata", host_rdata, host_rvalid === 1'b1);
    sample("host_rresp", host_rresp, host_rvalid === 1'b1);
  end

  always @(negedge smp_clk) begin
    sample("ltx_frame", ltx_frame, 1'b1);
    sample("ltx_data", ltx_data, ltx_frame === 1'b1);
  end

  // Sequence
  // After the resets, the host reads the identity and status, enables
  // every interrupt and starts the link, so that frames and responses
  // leave the ports while they are watched.
  // Assertions inside the design are judged only once every reset has
  // acted, because before that their own inputs are still unknown.
  initial begin
    $assertoff(0, dut);
  end

  initial begin
    #(watchdog_ns * 1ns);
    $display("watchdog: no end after %0d ns", watchdog_ns);
    $fatal(1);
  end

  initial begin
    realtime last_release;
    fork
      hold_reset(0, CoreResetEdges);
      hold_reset(1, CtlResetEdges);
      hold_reset(2, SmpResetEdges);
      hold_reset(3, LrxResetEdges);
    join
    last_release = released[0];
    foreach (released[i]) begin
      if (released[i] > last_release) begin
        last_release = released[i];
      end
    end
    $asserton(0, dut);
    repeat (settle_cycles) @(posedge core_clk);
    checking = 1'b1;
    $display("checking from %0.2f ns, %0d core cycles after the last raw reset release at %0.2f ns",
      $realtime, settle_cycles, last_release);

    $display("host accesses from %0.2f ns", $realtime);
    host_read(16'h0000);
    host_read(16'h0008);
    host_write(16'h0010, 32'h7);
    host_write(16'h0004, 32'h9);
    host_read(16'h0004);
    host_read(16'h0018);
    repeat (run_cycles) @(posedge core_clk);

    foreach (first_known[name]) begin
      int count;
      count = checked.exists(name) ? checked[name] : 0;
      $display("%s known from %0.2f ns, checked %0d times", name, first_known[name], count);
    end
    $display("samples %0d unknown %0d", samples, unknown_count);
    $finish;
  end

endmodule
