// Link transmit framer.
// A frame is loaded every 64 cycles while enabled: the counter value (T1), the
// pending echo, the own sequence number and the echo-valid bit go into a
// payload shift register, which sends 30 nibbles MSB first, followed by the
// two CRC nibbles. ltx_data and ltx_frame come straight from registers, and the
// first nibble is on the pins two cycles after T1 was taken.
module psync_link_transmit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [47:0] sample_time,
  input  logic        echo_write,
  input  logic [10:0] echo_seq_in,
  input  logic [47:0] echo_time_in,
  output logic        frame_load,
  output logic [10:0] tx_seq,
  output logic [3:0]  ltx_data,
  output logic        ltx_frame
);

  logic [5:0]   slot;
  logic         payload_slot;
  logic         frame_slot;
  logic         echo_pending;
  logic [10:0]  echo_seq;
  logic [47:0]  echo_time;
  logic [119:0] payload;
  logic [7:0]   crc;
  logic [7:0]   crc_next;

  assign frame_load = (slot == 6'd0) && enable;
  assign payload_slot = (slot != 6'd0) && (slot <= 6'd30);
  assign frame_slot = (slot != 6'd0) && (slot <= 6'd32);

  // frame timer, runs out the current frame when disabled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (frame_load || (slot != 6'd0)) begin
      slot <= slot + 6'd1;
    end
  end

  // own sequence number
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_seq <= '0;
    end else if (frame_load) begin
      tx_seq <= tx_seq + 11'd1;
    end
  end

  // Pending echo. A frame that arrives in the load cycle is kept for the next
  // frame, so every good frame is echoed by exactly the next frame loaded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      echo_pending <= 1'b0;
      echo_seq <= '0;
      echo_time <= '0;
    end else if (echo_write) begin
      echo_pending <= 1'b1;
      echo_seq <= echo_seq_in;
      echo_time <= echo_time_in;
    end else if (frame_load) begin
      echo_pending <= 1'b0;
    end
  end

  // payload
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload <= '0;
    end else if (frame_load) begin
      payload <= {sample_time,
                  echo_time & {48{echo_pending}},
                  tx_seq,
                  echo_seq & {11{echo_pending}},
                  echo_pending,
                  1'b0};
    end else begin
      payload <= {payload[115:0], 4'd0};
    end
  end

  psync_crc8 u_crc (
    .crc_in  (crc),
    .nibble  (payload[119:116]),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= '0;
    end else if (frame_load) begin
      crc <= 8'hFF;
    end else if (payload_slot) begin
      crc <= crc_next;
    end
  end

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ltx_frame <= 1'b0;
      ltx_data <= '0;
    end else begin
      ltx_frame <= frame_slot;
      if (payload_slot) begin
        ltx_data <= payload[119:116];
      end else if (slot == 6'd31) begin
        ltx_data <= crc[7:4];
      end else if (slot == 6'd32) begin
        ltx_data <= crc[3:0];
      end else begin
        ltx_data <= 4'd0;
      end
    end
  end

endmodule
