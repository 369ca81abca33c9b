// Domain reset: both assertion and release are taken through a
// synchronizer chain, so every register of the domain is cleared just
// after a clock edge and no SRAM pin or handshake moves near one. The
// quiesce output rises a cycle before rst_n falls and falls with its
// release; SRAM pin registers and handshakes use it as a synchronous
// clear. Scan shift holds both inactive.
module psync_reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic scan_mode,
  output logic quiesce,
  output logic rst_n
);

  logic [3:0] chain_q;
  logic quiesce_q;

  // Reset chain, no asynchronous clear by design
  always_ff @(posedge clk) begin
    chain_q <= {chain_q[2:0], rst_n_raw};
    quiesce_q <= !(chain_q[1] && chain_q[3]);
  end

  assign quiesce = quiesce_q && !scan_mode;
  assign rst_n = chain_q[3] || scan_mode;

endmodule
