// Link receive deframer (lrx_clk).
// Nibbles are registered at the pins and counted while lrx_frame is high; a
// frame is good when the strobe was high for exactly 32 nibbles and the CRC
// over all of them leaves zero. The fields shift into the held word, which
// stays frozen from a good frame's toggle on rx_req until the smp side has
// answered on rx_ack, and any frame that meets the handshake busy is dropped.
module psync_link_receive (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   lrx_data,
  input  logic         lrx_frame,
  input  logic         rx_ack,
  output logic         rx_frame_pin,
  output logic         rx_req,
  output logic         rx_valid,
  output logic [31:0]  rx_tx_time,
  output logic [31:0]  rx_echo_time,
  output logic [10:0]  rx_seq,
  output logic [10:0]  rx_echo_seq,
  output logic         rx_echo_valid
);

  logic [3:0]   rx_data_pin;
  logic [5:0]   count;
  logic         first;
  logic [7:0]   crc;
  logic [7:0]   crc_start;
  logic [7:0]   crc_next;
  logic         clean;
  logic [103:0] held;
  logic         ack;
  logic         busy;
  logic         frame_good;

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_data_pin <= '0;
      rx_frame_pin <= 1'b0;
    end else begin
      rx_data_pin <= lrx_data;
      rx_frame_pin <= lrx_frame;
    end
  end

  // nibble count, saturating above a whole frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (!rx_frame_pin) begin
      count <= '0;
    end else if (count != 6'd33) begin
      count <= count + 6'd1;
    end
  end

  assign first = rx_frame_pin && (count == 6'd0);

  // running CRC over all 32 nibbles
  assign crc_start = first ? 8'hFF : crc;

  psync_crc8 u_crc (
    .crc_in  (crc_start),
    .nibble  (rx_data_pin),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= '0;
    end else if (rx_frame_pin) begin
      crc <= crc_next;
    end
  end

  // handshake
  psync_sync #(.STAGES(2)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rx_ack),
    .q     (ack)
  );

  assign busy = rx_req != ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clean <= 1'b0;
    end else if (rx_frame_pin) begin
      clean <= (first || clean) && !busy;
    end
  end

  // held word, payload nibbles only
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else if (rx_frame_pin && !busy && (count < 6'd30)) begin
      held <= {held[99:0], rx_data_pin};
    end
  end

  assign frame_good = !rx_frame_pin && (count == 6'd32) && (crc == 8'd0) && clean;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_req <= 1'b0;
      rx_valid <= 1'b0;
    end else if (frame_good) begin
      rx_req <= !rx_req;
      rx_valid <= 1'b1;
    end
  end

  // fields, payload bit j = held[j]
  assign rx_tx_time = held[103:72];
  assign rx_echo_time = held[55:24];
  assign rx_seq = held[23:13];
  assign rx_echo_seq = held[12:2];
  assign rx_echo_valid = held[1];

endmodule
