// Record rounding and epoch admission. An epoch is admitted at its first dump
// (element 0) only if the reader is up and N slots are free, and then every
// record of it is written. Otherwise the whole epoch is dropped and counted.
// Each record carries the epochs elapsed since the previous admitted one.
module psync_record_writer #(
  parameter int ELEMENTS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        record_valid,
  input  logic        record_priming,
  input  logic [4:0]  record_elem,
  input  logic [27:0] sum_i,
  input  logic [27:0] sum_q,
  input  logic [8:0]  fifo_free,
  input  logic        fifo_ready,
  output logic        rec_wr_valid,
  output logic [31:0] rec_wr_i,
  output logic [31:0] rec_wr_q,
  output logic [15:0] drop_count,
  output logic        epoch_dropped
);

  localparam logic [4:0] GAP_MAX = 5'd31;

  logic [4:0]  since;
  logic [4:0]  epoch_gap;
  logic        admitted;
  logic        first;
  logic        enough;
  logic        opening;
  logic        write;
  logic [26:0] round_i;
  logic [26:0] round_q;

  assign first = (record_elem == '0);
  assign enough = (fifo_free >= 9'(ELEMENTS));
  assign opening = record_valid && first && !record_priming;
  assign write = record_valid && !record_priming && fifo_ready && (first ? enough : admitted);

  // Round half up from accumulator bits 39:12. A record sums at most 65,536
  // products of magnitude under 2^23, so it never comes near the 27-bit limit
  // and needs no saturation.
  assign round_i = sum_i[27:1] + 27'(sum_i[0]);
  assign round_q = sum_q[27:1] + 27'(sum_q[0]);

  // Epoch gap, forced to 31 while the reader is down
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since <= GAP_MAX;
      epoch_gap <= '0;
      admitted <= 1'b0;
    end else if (!fifo_ready) begin
      since <= GAP_MAX;
      admitted <= 1'b0;
    end else if (record_valid && first && record_priming) begin
      since <= GAP_MAX;
    end else if (opening) begin
      admitted <= enough;
      if (enough) begin
        since <= 5'd1;
        epoch_gap <= since;
      end else if (since != GAP_MAX) begin
        since <= since + 5'd1;
      end
    end
  end

  // Dropped epochs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
      epoch_dropped <= 1'b0;
    end else if (opening && !(fifo_ready && enough)) begin
      epoch_dropped <= !epoch_dropped;
      if (drop_count != 16'hFFFF) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_wr_valid <= 1'b0;
      rec_wr_i <= '0;
      rec_wr_q <= '0;
    end else begin
      rec_wr_valid <= write;
      rec_wr_i <= {record_elem, round_i};
      rec_wr_q <= {first ? since : epoch_gap, round_q};
    end
  end

endmodule
