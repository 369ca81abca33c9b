// Record FIFO read side. The reader follows the synchronized write pointer
// and keeps at most one record between its SRAM pins and its output
// register. When the writer's quiesce reaches it, it stops reading, discards
// a record still landing, and after the writer is back it takes the writer's
// pointer as its own and raises reader_ready some cycles later.
module psync_record_fifo_read (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        quiesce,
  input  logic [8:0]  write_pointer,
  input  logic        writer_quiesce,
  output logic [8:0]  read_pointer,
  output logic        reader_ready,
  output logic        writer_down,
  output logic        read_idle,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [4:0]  rec_elem,
  output logic [26:0] rec_i,
  output logic [26:0] rec_q,
  output logic [4:0]  rec_gap,
  output logic        sram_read,
  output logic [7:0]  sram_addr,
  input  logic [31:0] sram_dout_i,
  input  logic [31:0] sram_dout_q
);

  logic [8:0]  write_gray;
  logic [8:0]  write_count;
  logic [2:0]  phase;
  logic        running;
  logic        take;
  logic [8:0]  read_count;
  logic [8:0]  read_next;
  logic        issue;
  logic        landing;
  logic [31:0] word_i;
  logic [31:0] word_q;

  // Write pointer and writer state from the smp side
  for (genvar b = 0; b < 9; b++) begin : g_write_sync
    psync_sync #(
      .STAGES (2)
    ) u_write_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_pointer[b]),
      .q     (write_gray[b])
    );
  end

  psync_sync #(
    .STAGES (2)
  ) u_writer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (writer_quiesce),
    .q     (writer_down)
  );

  for (genvar b = 0; b < 9; b++) begin : g_write_binary
    assign write_count[b] = ^write_gray[8:b];
  end

  // Restart sequence: phases 0 and 1 let the synchronizers settle after a
  // core reset, phase 2 takes the writer's pointer, reading runs from phase 3
  // and reader_ready follows phase 7. The delay from the pointer jump to
  // reader_ready covers the writer's synchronizer and its free count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      reader_ready <= 1'b0;
    end else begin
      reader_ready <= !writer_down && (phase == 3'd7);
      if (writer_down) begin
        phase <= '0;
      end else if (phase != 3'd7) begin
        phase <= phase + 3'd1;
      end
    end
  end

  assign running = (phase > 3'd2);
  assign take = !writer_down && (phase == 3'd2);

  // One record in flight between the SRAM pins and the output register
  assign issue = running && !writer_down && (write_gray != read_pointer) && !sram_read && !landing && (!rec_valid || rec_ready);

  always_ff @(posedge clk) begin
    if (quiesce) begin
      sram_read <= 1'b0;
      sram_addr <= '0;
    end else begin
      sram_read <= issue;
      sram_addr <= read_count[7:0];
    end
  end

  // Read pointer, advanced on the edge that samples the read
  assign read_next = read_count + 9'(sram_read);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= '0;
      read_pointer <= '0;
    end else if (take) begin
      read_count <= write_count;
      read_pointer <= write_gray;
    end else begin
      read_count <= read_next;
      read_pointer <= read_next ^ (read_next >> 1);
    end
  end

  // Output register, loaded from the SRAM every cycle since the macro holds
  // its output between reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      landing <= 1'b0;
      rec_valid <= 1'b0;
      word_i <= '0;
      word_q <= '0;
    end else begin
      landing <= sram_read;
      rec_valid <= (landing && !writer_down) || (rec_valid && !rec_ready);
      word_i <= sram_dout_i;
      word_q <= sram_dout_q;
    end
  end

  // Nothing read, landing or held, and no read about to be issued
  assign read_idle = !(issue && !quiesce) && !sram_read && !landing && !rec_valid;

  assign rec_elem = word_i[31:27];
  assign rec_i = word_i[26:0];
  assign rec_gap = word_q[31:27];
  assign rec_q = word_q[26:0];

endmodule
