// Forwarded transmit clock. The delay cells ahead of the port buffer
// stand in for the transmit flops' clock-to-output, so that data and
// clock leave the pins inside the link's window at every corner. The pair
// sg13g2_dlygate4sd2_1 and sg13g2_dlygate4sd1_1 centres the data in the
// window: sg13g2_dlygate4sd3_1 alone left 0.03 ns of hold at the slow
// corner, and sg13g2_dlygate4sd2_1 alone missed setup there.
module psync_clock_forward (
  input  logic clk,
  output logic clk_out
);

  logic delayed;
  logic trimmed;

  sg13g2_dlygate4sd2_1 u_delay (
    .A (clk),
    .X (delayed)
  );

  sg13g2_dlygate4sd1_1 u_trim (
    .A (delayed),
    .X (trimmed)
  );

  sg13g2_buf_4 u_buffer (
    .A (trimmed),
    .X (clk_out)
  );

endmodule
