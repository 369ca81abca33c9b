// Forwarded transmit clock. The delay cell ahead of the port buffer
// matches the transmit flops' clock-to-output, so that data and clock
// leave the pins within the link's 0.4 ns window at every corner.
module psync_clock_forward (
  input  logic clk,
  output logic clk_out
);

  logic delayed;

  sg13g2_dlygate4sd2_1 u_delay (
    .A (clk),
    .X (delayed)
  );

  sg13g2_buf_4 u_buffer (
    .A (delayed),
    .X (clk_out)
  );

endmodule
