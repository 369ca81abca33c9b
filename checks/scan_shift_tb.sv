`timescale 1ns/1ps

// Scan shift through every chain of the stitched netlist
module scan_shift_tb;

  localparam int Chains = 8;
  localparam int Window = 256;
  localparam real ScanPeriod = 40.0;

  int shift_cycles = 3000;

  logic core_clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic lrx_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic smp_rst_n = 1'b0;
  logic lrx_rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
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
    .scan_clk     (scan_clk),
    .core_rst_n   (core_rst_n),
    .ctl_rst_n    (ctl_rst_n),
    .smp_rst_n    (smp_rst_n),
    .lrx_rst_n    (lrx_rst_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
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
    .wgt_ready    (1'b0),
    .host_awvalid (1'b0),
    .host_awready (host_awready),
    .host_awaddr  (16'd0),
    .host_wvalid  (1'b0),
    .host_wready  (host_wready),
    .host_wdata   (32'd0),
    .host_wstrb   (4'd0),
    .host_bvalid  (host_bvalid),
    .host_bready  (1'b0),
    .host_bresp   (host_bresp),
    .host_arvalid (1'b0),
    .host_arready (host_arready),
    .host_araddr  (16'd0),
    .host_rvalid  (host_rvalid),
    .host_rready  (1'b0),
    .host_rdata   (host_rdata),
    .host_rresp   (host_rresp),
    .host_irq     (host_irq)
  );

  // Functional clocks
  // They keep running through the shift, so that a root mux that lets
  // one through shows as a broken pattern.
  real core_period = 0.0;
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0) begin
      $fatal(1, "no +period_ns for core_clk");
    end
    $display("core_clk period %0.3f ns", core_period);
    forever #(core_period / 2) core_clk = !core_clk;
  end
  always @(posedge core_clk) ctl_clk <= !ctl_clk;
  always #5.0 smp_clk = !smp_clk;
  initial begin
    #1.7;
    forever #5.0 lrx_clk = !lrx_clk;
  end

  // Bits driven before each shift edge and seen after it
  bit [Chains-1:0] driven [];
  logic [Chains-1:0] seen [];

  function automatic bit [30:0] lfsr_step(input bit [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // Shift length of one chain: the delay at which the bits seen repeat
  // the bits driven over the last window, then checked over the whole run
  task automatic measure(input int chain);
    int delay;
    int found;
    int wrong;
    int unknown;
    int last;
    int first_known;
    found = -1;
    last = shift_cycles - Window;
    for (delay = 0; delay <= last && found < 0; delay++) begin
      bit same;
      same = 1'b1;
      for (int k = last; k < shift_cycles && same; k++) begin
        same = (seen[k][chain] === driven[k - delay][chain]);
      end
      if (same) begin
        found = delay;
      end
    end
    if (found < 0) begin
      $display("chain %0d length none: no shift of the driven pattern appears at scan_out", chain);
      return;
    end
    wrong = 0;
    unknown = 0;
    first_known = -1;
    for (int k = found; k < shift_cycles; k++) begin
      if ($isunknown(seen[k][chain])) begin
        unknown++;
      end else if (seen[k][chain] !== driven[k - found][chain]) begin
        wrong++;
      end
    end
    $display("chain %0d length %0d bits %0d wrong %0d unknown %0d", chain, found + 1, shift_cycles - found,
      wrong, unknown);
  endtask

  initial begin
    bit [30:0] state [Chains];
    void'($value$plusargs("shift_cycles=%d", shift_cycles));
    driven = new[shift_cycles];
    seen = new[shift_cycles];
    for (int i = 0; i < Chains; i++) begin
      state[i] = 31'h1234567 * (i + 1) + 31'h55;
    end

    // Every domain in reset with its clock running, then shift mode
    // is entered while the resets are still low.
    #100;
    scan_mode = 1'b1;
    #20;
    scan_en = 1'b1;
    #20;
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    lrx_rst_n = 1'b1;
    #(ScanPeriod);

    // Shift: inputs change mid-cycle, outputs are read before the falling edge
    for (int k = 0; k < shift_cycles; k++) begin
      for (int i = 0; i < Chains; i++) begin
        driven[k][i] = state[i][0];
        state[i] = lfsr_step(state[i]);
      end
      scan_in = driven[k];
      #(ScanPeriod / 4);
      scan_clk = 1'b1;
      #(ScanPeriod / 4);
      seen[k] = scan_out;
      #(ScanPeriod / 4);
      scan_clk = 1'b0;
      #(ScanPeriod / 4);
    end

    for (int i = 0; i < Chains; i++) begin
      measure(i);
    end
    $display("shift cycles %0d", shift_cycles);
    $finish;
  end

endmodule
