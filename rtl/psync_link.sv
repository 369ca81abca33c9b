// Timestamp and link unit
module psync_link (
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        lrx_clk,
  input  logic        lrx_rst_n,
  input  logic        scan_en,
  input  logic        cfg_run,
  input  logic        cfg_link_enable,
  input  logic [3:0]  lrx_data,
  input  logic        lrx_frame,
  output logic [3:0]  ltx_data,
  output logic        ltx_frame,
  output logic [47:0] sample_time,
  output logic [31:0] link_rtt,
  output logic [31:0] link_offset,
  output logic [15:0] link_count,
  output logic        link_meas,
  output logic        link_echo_seen
);

  logic        armed;
  logic [47:0] rx_time;
  logic        rx_time_pending;
  logic        rx_time_taken;
  logic        frame_load;
  logic [10:0] tx_seq;
  logic        echo_write;
  logic [10:0] echo_seq;
  logic        rx_frame_pin;
  logic        rx_req;
  logic        rx_valid;
  logic        rx_ack;
  logic [31:0] rx_tx_time;
  logic [31:0] rx_echo_time;
  logic [10:0] rx_seq;
  logic [10:0] rx_echo_seq;
  logic        rx_echo_valid;

  psync_timestamp u_timestamp (
    .clk             (smp_clk),
    .rst_n           (smp_rst_n),
    .run             (cfg_run),
    .rx_frame_pin    (rx_frame_pin),
    .rx_time_taken   (rx_time_taken),
    .armed           (armed),
    .sample_time     (sample_time),
    .rx_time         (rx_time),
    .rx_time_pending (rx_time_pending)
  );

  psync_link_transmit u_transmit (
    .clk          (smp_clk),
    .rst_n        (smp_rst_n),
    .enable       (cfg_run && cfg_link_enable),
    .sample_time  (sample_time),
    .echo_write   (echo_write),
    .echo_seq_in  (echo_seq),
    .echo_time_in (rx_time),
    .frame_load   (frame_load),
    .tx_seq       (tx_seq),
    .ltx_data     (ltx_data),
    .ltx_frame    (ltx_frame)
  );

  psync_link_receive u_receive (
    .clk           (lrx_clk),
    .rst_n         (lrx_rst_n),
    .lrx_data      (lrx_data),
    .lrx_frame     (lrx_frame),
    .rx_ack        (rx_ack),
    .rx_frame_pin  (rx_frame_pin),
    .rx_req        (rx_req),
    .rx_valid      (rx_valid),
    .rx_tx_time    (rx_tx_time),
    .rx_echo_time  (rx_echo_time),
    .rx_seq        (rx_seq),
    .rx_echo_seq   (rx_echo_seq),
    .rx_echo_valid (rx_echo_valid)
  );

  psync_link_measure u_measure (
    .clk             (smp_clk),
    .rst_n           (smp_rst_n),
    .scan_en         (scan_en),
    .armed           (armed),
    .rx_req          (rx_req),
    .rx_valid        (rx_valid),
    .rx_tx_time      (rx_tx_time),
    .rx_echo_time    (rx_echo_time),
    .rx_seq          (rx_seq),
    .rx_echo_seq     (rx_echo_seq),
    .rx_echo_valid   (rx_echo_valid),
    .sample_time_low (sample_time[31:0]),
    .rx_time_low     (rx_time[31:0]),
    .rx_time_pending (rx_time_pending),
    .frame_load      (frame_load),
    .tx_seq          (tx_seq),
    .rx_ack          (rx_ack),
    .rx_time_taken   (rx_time_taken),
    .echo_write      (echo_write),
    .echo_seq        (echo_seq),
    .link_rtt        (link_rtt),
    .link_offset     (link_offset),
    .link_count      (link_count),
    .link_meas       (link_meas),
    .link_echo_seen  (link_echo_seen)
  );

endmodule
