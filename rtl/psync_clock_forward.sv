// Forwarded transmit clock. The delay cell ahead of the port buffer
// matches the transmit flops' clock-to-output and pin buffer, so that data
// and clock leave the pins within the link's 0.4 ns window at every
// corner. The shorter sg13g2_dlygate4sd2_1 left the data 0.04 ns past the
// window's setup edge at the slow corner once the tree was built.
module psync_clock_forward (
  input  logic clk,
  output logic clk_out
);

  logic delayed;

  sg13g2_dlygate4sd3_1 u_delay (
    .A (clk),
    .X (delayed)
  );

  sg13g2_buf_4 u_buffer (
    .A (delayed),
    .X (clk_out)
  );

endmodule
