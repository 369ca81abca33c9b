// Record FIFO write side: SRAM pin registers, write pointer and free count
module psync_record_fifo_write (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        quiesce,
  input  logic        rec_wr_valid,
  input  logic [31:0] rec_wr_i,
  input  logic [31:0] rec_wr_q,
  output logic [8:0]  fifo_free,
  output logic        fifo_ready,
  output logic [8:0]  write_pointer,
  input  logic [8:0]  read_pointer,
  input  logic        reader_ready,
  output logic        sram_write,
  output logic [7:0]  sram_addr,
  output logic [31:0] sram_din_i,
  output logic [31:0] sram_din_q
);

  logic [8:0] write_count;
  logic [8:0] write_next;
  logic [8:0] read_gray;
  logic [8:0] read_count;

  // SRAM pin registers
  always_ff @(posedge clk) begin
    if (quiesce) begin
      sram_write <= 1'b0;
      sram_addr <= '0;
      sram_din_i <= '0;
      sram_din_q <= '0;
    end else begin
      sram_write <= rec_wr_valid;
      sram_addr <= write_count[7:0];
      sram_din_i <= rec_wr_i;
      sram_din_q <= rec_wr_q;
    end
  end

  // The pointer advances on the edge that writes the word, so the Gray copy
  // that the reader samples never runs ahead of the SRAM.
  assign write_next = write_count + 9'(sram_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
      write_pointer <= '0;
    end else begin
      write_count <= write_next;
      write_pointer <= write_next ^ (write_next >> 1);
    end
  end

  // Read pointer and reader state from the core side
  for (genvar b = 0; b < 9; b++) begin : g_read_sync
    psync_sync #(
      .STAGES (2)
    ) u_read_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (read_pointer[b]),
      .q     (read_gray[b])
    );
  end

  psync_sync #(
    .STAGES (2)
  ) u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reader_ready),
    .q     (fifo_ready)
  );

  for (genvar b = 0; b < 9; b++) begin : g_read_binary
    assign read_count[b] = ^read_gray[8:b];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_free <= '0;
    end else begin
      fifo_free <= 9'd256 - (write_count - read_count);
    end
  end

endmodule
