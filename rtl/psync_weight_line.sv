// Weight buffer between u_wgt and the rotation pipeline.
// Nominal weights wait here, in a circular buffer of 18 words, until their record's angle has
// arrived and the pipeline can take them. Space is reserved for all 8 words when a record is
// taken, and rot_can_accept is asserted only while 8 words are still free with nothing issued, so a
// burst never finds the buffer full, whatever wgt_ready does. 18 words is the least that keeps a
// backlog drain at one weight per cycle: at each take the previous record still holds 8 words and
// the one before it 2.
module psync_weight_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        quiesce,
  input  logic        scan_en,

  input  logic        wburst_start,
  input  logic        burst_active,
  output logic        rot_can_accept,

  input  logic        word_valid,
  input  logic [31:0] word_data,

  input  logic        est_valid,
  input  logic [4:0]  est_elem,
  input  logic [23:0] est_angle,

  input  logic        issue_ready,
  output logic        issue_valid,
  output logic [31:0] issue_weight,
  output logic [23:0] issue_angle,
  output logic [4:0]  issue_elem,
  output logic [2:0]  issue_beam
);

  localparam int WORDS = 18;
  localparam int RECORDS = 3;
  localparam int BEAMS = 8;

  logic [WORDS-1:0][31:0] word;
  logic [4:0]  word_write;
  logic [4:0]  word_read;
  logic [4:0]  word_count;
  logic [4:0]  reserved;
  logic [4:0]  reserved_next;
  logic        space_free;

  logic [23:0] record_angle [RECORDS];
  logic [4:0]  record_elem [RECORDS];
  logic [1:0]  record_write;
  logic [1:0]  record_read;
  logic [1:0]  record_count;
  logic        record_done;
  logic        angle_known;

  // Issue to the pipeline
  // The first beam of a record can leave in the cycle its angle arrives, so the angle bypasses the store.
  assign angle_known = (record_count != 2'd0) || est_valid;
  assign issue_valid = issue_ready && (word_count != 5'd0) && angle_known;

  always_comb begin
    issue_weight = '0;
    for (int n = 0; n < WORDS; n++) begin
      if (word_read == 5'(n)) issue_weight = word[n];
    end
  end

  always_comb begin
    issue_angle = est_angle;
    issue_elem = est_elem;
    for (int n = 0; n < RECORDS; n++) begin
      if ((record_count != 2'd0) && (record_read == 2'(n))) begin
        issue_angle = record_angle[n];
        issue_elem = record_elem[n];
      end
    end
  end

  assign record_done = issue_valid && (issue_beam == 3'(BEAMS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_beam <= '0;
    end else if (issue_valid) begin
      issue_beam <= issue_beam + 3'd1;
    end
  end

  // Word store
  for (genvar n = 0; n < WORDS; n++) begin : entry
    logic        entry_clk;
    logic [31:0] value;

    psync_clock_gate u_clock_gate (
      .clk(clk),
      .enable(word_valid && (word_write == 5'(n))),
      .test_enable(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= word_data;
      end
    end

    assign word[n] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_write <= '0;
      word_read <= '0;
      word_count <= '0;
    end else begin
      if (word_valid) word_write <= (word_write == 5'(WORDS - 1)) ? 5'd0 : word_write + 5'd1;
      if (issue_valid) word_read <= (word_read == 5'(WORDS - 1)) ? 5'd0 : word_read + 5'd1;
      word_count <= word_count + 5'(word_valid) - 5'(issue_valid);
    end
  end

  // Space reservation
  assign reserved_next = reserved + (wburst_start ? 5'(BEAMS) : 5'd0) - 5'(issue_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
      space_free <= 1'b1;
    end else begin
      reserved <= reserved_next;
      space_free <= reserved_next <= 5'(WORDS - BEAMS);
    end
  end

  assign rot_can_accept = space_free && !burst_active && !quiesce;

  // Record angles
  for (genvar n = 0; n < RECORDS; n++) begin : record
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        record_angle[n] <= '0;
        record_elem[n] <= '0;
      end else if (est_valid && (record_write == 2'(n))) begin
        record_angle[n] <= est_angle;
        record_elem[n] <= est_elem;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_write <= '0;
      record_read <= '0;
      record_count <= '0;
    end else begin
      if (est_valid) record_write <= (record_write == 2'(RECORDS - 1)) ? 2'd0 : record_write + 2'd1;
      if (record_done) record_read <= (record_read == 2'(RECORDS - 1)) ? 2'd0 : record_read + 2'd1;
      record_count <= record_count + 2'(est_valid) - 2'(record_done);
    end
  end

endmodule
