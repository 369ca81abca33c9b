// CRC-8 (x^8 + x^2 + x + 1) advanced by one nibble, MSB first
module psync_crc8 (
  input  logic [7:0] crc_in,
  input  logic [3:0] nibble,
  output logic [7:0] crc_out
);

  always_comb begin
    logic [7:0] crc;
    logic       feedback;
    crc = crc_in;
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      feedback = crc[7] ^ nibble[bit_index];
      crc = {crc[6:0], 1'b0} ^ {5'd0, feedback, feedback, feedback};
    end
    crc_out = crc;
  end

endmodule
