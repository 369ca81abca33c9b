// Record FIFO between the correlator (smp) and the estimator (core) around
// the two 2-port SRAMs u_rec_i and u_rec_q. Pointers cross in Gray code, and
// each side tells the other when it is in reset so that the reader restarts
// from the writer's pointer.
module psync_record_fifo (
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        smp_quiesce,
  input  logic        rec_wr_valid,
  input  logic [31:0] rec_wr_i,
  input  logic [31:0] rec_wr_q,
  output logic [8:0]  fifo_free,
  output logic        fifo_ready,
  output logic        rec_a_men,
  output logic        rec_a_wen,
  output logic [7:0]  rec_a_addr,
  output logic [31:0] rec_i_a_din,
  output logic [31:0] rec_q_a_din,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_quiesce,
  output logic        rec_valid,
  output logic        writer_down,
  output logic        read_idle,
  input  logic        rec_ready,
  output logic [4:0]  rec_elem,
  output logic [26:0] rec_i,
  output logic [26:0] rec_q,
  output logic [4:0]  rec_gap,
  output logic        rec_b_men,
  output logic        rec_b_ren,
  output logic [7:0]  rec_b_addr,
  input  logic [31:0] rec_i_b_dout,
  input  logic [31:0] rec_q_b_dout
);

  logic [8:0] write_pointer;
  logic [8:0] read_pointer;
  logic       reader_ready;
  logic       sram_write;
  logic       sram_read;

  psync_record_fifo_write u_write (
    .clk           (smp_clk),
    .rst_n         (smp_rst_n),
    .quiesce       (smp_quiesce),
    .rec_wr_valid  (rec_wr_valid),
    .rec_wr_i      (rec_wr_i),
    .rec_wr_q      (rec_wr_q),
    .fifo_free     (fifo_free),
    .fifo_ready    (fifo_ready),
    .write_pointer (write_pointer),
    .read_pointer  (read_pointer),
    .reader_ready  (reader_ready),
    .sram_write    (sram_write),
    .sram_addr     (rec_a_addr),
    .sram_din_i    (rec_i_a_din),
    .sram_din_q    (rec_q_a_din)
  );

  // One pin register drives enable and write enable of both SRAMs
  assign rec_a_men = sram_write;
  assign rec_a_wen = sram_write;

  psync_record_fifo_read u_read (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .quiesce        (core_quiesce),
    .write_pointer  (write_pointer),
    .writer_quiesce (smp_quiesce),
    .read_pointer   (read_pointer),
    .reader_ready   (reader_ready),
    .writer_down    (writer_down),
    .read_idle      (read_idle),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_elem       (rec_elem),
    .rec_i          (rec_i),
    .rec_q          (rec_q),
    .rec_gap        (rec_gap),
    .sram_read      (sram_read),
    .sram_addr      (rec_b_addr),
    .sram_dout_i    (rec_i_b_dout),
    .sram_dout_q    (rec_q_b_dout)
  );

  assign rec_b_men = sram_read;
  assign rec_b_ren = sram_read;

endmodule
