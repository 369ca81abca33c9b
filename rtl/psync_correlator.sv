// Tone correlator in the smp domain. Each valid sample is mixed with the NCO
// and added to its element's 40-bit accumulators in a clock-gated bank. Elements
// are dumped S samples apart, so records leave at most one per S cycles. The
// record writer rounds them and admits or drops each epoch as a whole.
module psync_correlator #(
  parameter int ELEMENTS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [11:0] tone_i,
  input  logic [11:0] tone_q,
  input  logic        tone_valid,
  input  logic        tone_first,
  input  logic        cfg_run,
  input  logic [3:0]  cfg_epoch_code,
  input  logic [31:0] cfg_nco_step,
  input  logic [8:0]  fifo_free,
  input  logic        fifo_ready,
  output logic        rec_wr_valid,
  output logic [31:0] rec_wr_i,
  output logic [31:0] rec_wr_q,
  output logic [15:0] drop_count,
  output logic        epoch_dropped
);

  logic        sample_valid;
  logic        sample_first;
  logic [11:0] sample_i;
  logic [11:0] sample_q;

  logic        slot_valid;
  logic        slot_dump;
  logic        slot_priming;
  logic [4:0]  slot_elem;
  logic [9:0]  slot_angle;
  logic [11:0] slot_i;
  logic [11:0] slot_q;

  logic        table_valid;
  logic        table_dump;
  logic        table_priming;
  logic [4:0]  table_elem;
  logic [11:0] table_i;
  logic [11:0] table_q;
  logic [11:0] sine;
  logic [11:0] cosine;

  logic        product_valid;
  logic        product_dump;
  logic        product_priming;
  logic [4:0]  product_elem;

  logic        mixed_valid;
  logic        mixed_dump;
  logic        mixed_priming;
  logic [4:0]  mixed_elem;
  logic [24:0] mixed_i;
  logic [24:0] mixed_q;

  logic        record_valid;
  logic        record_priming;
  logic [4:0]  record_elem;
  logic [27:0] sum_i;
  logic [27:0] sum_q;

  // Input register at the tone pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      sample_valid <= tone_valid;
      sample_first <= tone_first;
      sample_i <= tone_i;
      sample_q <= tone_q;
    end
  end

  // Slot and NCO
  psync_dump_scheduler #(
    .ELEMENTS (ELEMENTS)
  ) u_dump_scheduler (
    .clk         (clk),
    .rst_n       (rst_n),
    .run         (cfg_run),
    .valid       (sample_valid),
    .first       (sample_first),
    .epoch_code  (cfg_epoch_code),
    .count_valid (slot_valid),
    .dump        (slot_dump),
    .priming     (slot_priming),
    .elem        (slot_elem)
  );

  psync_nco u_nco (
    .clk   (clk),
    .rst_n (rst_n),
    .run   (cfg_run),
    .valid (sample_valid),
    .step  (cfg_nco_step),
    .angle (slot_angle)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_i <= '0;
      slot_q <= '0;
    end else begin
      slot_i <= sample_i;
      slot_q <= sample_q;
    end
  end

  // Sine and cosine
  psync_sincos u_sincos (
    .clk    (clk),
    .rst_n  (rst_n),
    .angle  (slot_angle),
    .sine   (sine),
    .cosine (cosine)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
      table_dump <= 1'b0;
      table_priming <= 1'b0;
      table_elem <= '0;
      table_i <= '0;
      table_q <= '0;
    end else begin
      table_valid <= slot_valid;
      table_dump <= slot_dump;
      table_priming <= slot_priming;
      table_elem <= slot_elem;
      table_i <= slot_i;
      table_q <= slot_q;
    end
  end

  // Mixer, two stages
  psync_mixer u_mixer (
    .clk      (clk),
    .rst_n    (rst_n),
    .sample_i (table_i),
    .sample_q (table_q),
    .sine     (sine),
    .cosine   (cosine),
    .mixed_i  (mixed_i),
    .mixed_q  (mixed_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_dump <= 1'b0;
      product_priming <= 1'b0;
      product_elem <= '0;
      mixed_valid <= 1'b0;
      mixed_dump <= 1'b0;
      mixed_priming <= 1'b0;
      mixed_elem <= '0;
    end else begin
      product_valid <= table_valid;
      product_dump <= table_dump;
      product_priming <= table_priming;
      product_elem <= table_elem;
      mixed_valid <= product_valid;
      mixed_dump <= product_dump;
      mixed_priming <= product_priming;
      mixed_elem <= product_elem;
    end
  end

  // Accumulators
  psync_accumulator_bank #(
    .ELEMENTS (ELEMENTS)
  ) u_accumulator_bank (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .valid   (mixed_valid),
    .dump    (mixed_dump),
    .mixed_i (mixed_i),
    .mixed_q (mixed_q),
    .sum_i   (sum_i),
    .sum_q   (sum_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_priming <= 1'b0;
      record_elem <= '0;
    end else begin
      record_valid <= mixed_dump;
      record_priming <= mixed_priming;
      record_elem <= mixed_elem;
    end
  end

  // Rounding and admission
  psync_record_writer #(
    .ELEMENTS (ELEMENTS)
  ) u_record_writer (
    .clk            (clk),
    .rst_n          (rst_n),
    .record_valid   (record_valid),
    .record_priming (record_priming),
    .record_elem    (record_elem),
    .sum_i          (sum_i),
    .sum_q          (sum_q),
    .fifo_free      (fifo_free),
    .fifo_ready     (fifo_ready),
    .rec_wr_valid   (rec_wr_valid),
    .rec_wr_i       (rec_wr_i),
    .rec_wr_q       (rec_wr_q),
    .drop_count     (drop_count),
    .epoch_dropped  (epoch_dropped)
  );

endmodule
