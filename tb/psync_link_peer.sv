// Neighbouring panel: frames to psync on its own clock, frames from psync on the forwarded clock
module psync_link_peer (
  input  logic       clk,
  output logic [3:0] lrx_data,
  output logic       lrx_frame,
  input  logic       ltx_clk,
  input  logic [3:0] ltx_data,
  input  logic       ltx_frame
);
  timeunit 1ns;
  timeprecision 1ps;

  import psync_tb_pkg::*;

  localparam int FramePeriod = 64;
  localparam int FrameNibbles = 32;

  // Field positions in the 128-bit frame, bit 127 leaves first
  localparam int TxTimeLsb = 80;
  localparam int EchoTimeLsb = 32;
  localparam int SequenceLsb = 21;
  localparam int EchoSequenceLsb = 10;
  localparam int EchoValidBit = 9;

  typedef struct {
    int          number;
    longint      tx_time;
    bit          echo_valid;
    int          echo_sequence;
    longint      echo_time;
    longint      launch_ps;
    longint      peer_stamp;
    bit          crc_good;
    bit          heard;
  } dut_frame_t;

  typedef struct {
    int          number;
    longint      tx_time;
    bit          echo_valid;
    int          echo_sequence;
    longint      echo_time;
    longint      pin_ps;
    bit          corrupted;
    bit          muted;
  } peer_frame_t;

  // controls set by the testbench
  bit     enabled = 1'b0;
  bit     mute = 1'b0;
  bit     deaf = 1'b0;
  bit     corrupt_next = 1'b0;
  longint drive_delay_ps = 2000;
  longint first_edge_ps = 0;
  longint period_ps = 10000;
  longint counter_base = 0;
  longint edge_count = 0;
  int     frame_phase = 0;

  // logs read by the testbench
  dut_frame_t  dut_frames[$];
  peer_frame_t peer_frames[$];
  string       errors[$];
  longint      short_frames[$];

  int     next_number = 0;
  bit     echo_pending = 1'b0;
  int     echo_sequence = 0;
  longint echo_time = 0;

  bit [127:0] tx_shift;
  int         tx_left = 0;

  bit [127:0] rx_shift;
  int         rx_count = 0;
  longint     rx_launch_ps = 0;
  bit         rx_frame_last = 1'b0;

  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'($floor(now * 1000.0 + 0.5));
  endfunction

  function automatic longint counter_at(input longint edge_index);
    return counter_base + edge_index;
  endfunction

  // peer restart: new time base, sequence and echo state
  function automatic void restart(input longint base);
    counter_base = base - edge_count;
    next_number = 0;
    echo_pending = 1'b0;
    tx_left = 0;
  endfunction

  function automatic bit [127:0] build_frame(input longint tx_time, input int frame_sequence, input bit valid,
                                             input int echoed_sequence, input longint echoed_time);
    bit [127:0] frame;
    frame = '0;
    frame[TxTimeLsb +: 48] = tx_time[47:0];
    frame[EchoTimeLsb +: 48] = echoed_time[47:0];
    frame[SequenceLsb +: 11] = frame_sequence[10:0];
    frame[EchoSequenceLsb +: 11] = echoed_sequence[10:0];
    frame[EchoValidBit] = valid;
    frame[7:0] = link_crc(frame);
    return frame;
  endfunction

  // transmit
  initial begin
    lrx_data = 4'h0;
    lrx_frame = 1'b0;
  end

  always @(posedge clk) begin
    peer_frame_t sent;
    bit [127:0] frame;
    longint this_edge;
    this_edge = edge_count;
    edge_count++;
    if (tx_left == 0 && enabled && ((this_edge % FramePeriod) == frame_phase)) begin
      sent.number = next_number;
      sent.tx_time = counter_at(this_edge);
      sent.echo_valid = echo_pending;
      sent.echo_sequence = echo_pending ? echo_sequence : 0;
      sent.echo_time = echo_pending ? echo_time : 0;
      sent.pin_ps = now_ps() + drive_delay_ps;
      sent.muted = mute;
      sent.corrupted = corrupt_next;
      frame = build_frame(sent.tx_time, sent.number, sent.echo_valid, sent.echo_sequence, sent.echo_time);
      if (corrupt_next) begin
        frame[64] = !frame[64];
        corrupt_next = 1'b0;
      end
      echo_pending = 1'b0;
      next_number = (next_number + 1) % 2048;
      peer_frames.push_back(sent);
      if (!mute) begin
        tx_shift = frame;
        tx_left = FrameNibbles;
      end
    end
    if (tx_left > 0) begin
      lrx_frame <= #(drive_delay_ps * 1ps) 1'b1;
      lrx_data <= #(drive_delay_ps * 1ps) tx_shift[127:124];
      tx_shift = tx_shift << 4;
      tx_left--;
    end else begin
      lrx_frame <= #(drive_delay_ps * 1ps) 1'b0;
      lrx_data <= #(drive_delay_ps * 1ps) 4'(random32());
    end
  end

  // receive, in the middle of the forwarded clock's cycle
  always @(negedge ltx_clk) begin
    dut_frame_t heard;
    longint edge_index;
    if (ltx_frame) begin
      if (rx_count == 0) begin
        rx_launch_ps = now_ps() - period_ps / 2;
      end
      if (rx_count < FrameNibbles) begin
        rx_shift = {rx_shift[123:0], ltx_data};
      end
      rx_count++;
      if (rx_count == FrameNibbles + 1) begin
        errors.push_back($sformatf("psync frame strobe high for more than %0d nibbles at %0t", FrameNibbles, $realtime));
      end
    end else if (rx_frame_last) begin
      if (rx_count != FrameNibbles) begin
        short_frames.push_back(now_ps());
      end else begin
        heard.number = int'(rx_shift[SequenceLsb +: 11]);
        heard.tx_time = longint'(rx_shift[TxTimeLsb +: 48]);
        heard.echo_valid = rx_shift[EchoValidBit];
        heard.echo_sequence = int'(rx_shift[EchoSequenceLsb +: 11]);
        heard.echo_time = longint'(rx_shift[EchoTimeLsb +: 48]);
        heard.launch_ps = rx_launch_ps;
        heard.crc_good = (link_crc(rx_shift) == rx_shift[7:0]);
        heard.heard = !deaf;
        // peer stamp: its counter at its first edge after the first nibble left psync
        edge_index = (rx_launch_ps - first_edge_ps) / period_ps + 1;
        if (rx_launch_ps < first_edge_ps) begin
          edge_index = 0;
        end
        heard.peer_stamp = counter_at(edge_index);
        if (!heard.crc_good) begin
          errors.push_back($sformatf("psync frame with a bad CRC at %0t", $realtime));
        end
        dut_frames.push_back(heard);
        if (!deaf && heard.crc_good) begin
          echo_pending = 1'b1;
          echo_sequence = heard.number;
          echo_time = heard.peer_stamp;
        end
      end
      rx_count = 0;
    end
    rx_frame_last = ltx_frame;
  end

endmodule
