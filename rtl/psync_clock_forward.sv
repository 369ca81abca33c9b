// Forwarded transmit clock
module psync_clock_forward (
  input  logic clk,
  output logic clk_out
);

  sg13g2_buf_4 u_buffer (
    .A (clk),
    .X (clk_out)
  );

endmodule
