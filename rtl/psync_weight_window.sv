// Sequencer of u_wgt and owner of the host weight window.
// Each record gets one burst of 8 reads (beams 0 to 7) that starts with wburst_start and is never
// interrupted. Host accesses take the cycles that no burst needs: a write is posted in a one-entry
// buffer and acknowledged at once, and a read waits until the buffer has retired, so it always
// returns the latest posted word. The active set follows cfg_set_select at an epoch boundary, but
// only once every write posted before the request has retired.
module psync_weight_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        quiesce,
  input  logic        scan_en,

  input  logic        wburst_start,
  input  logic [4:0]  wburst_elem,
  input  logic        wburst_epoch_start,
  output logic        burst_active,

  output logic        word_valid,
  output logic [31:0] word_data,

  input  logic        wgt_req,
  input  logic        wgt_write,
  input  logic [8:0]  wgt_addr,
  input  logic [31:0] wgt_wdata,
  output logic        wgt_ack,
  output logic [31:0] wgt_rdata,

  input  logic        cfg_set_select,
  output logic        active_set,
  output logic        set_change_pending,
  output logic        wgt_buffer_busy,

  output logic        sram_men,
  output logic        sram_wen,
  output logic        sram_ren,
  output logic [8:0]  sram_addr,
  output logic [31:0] sram_din,
  input  logic [31:0] sram_dout
);

  logic        idle;
  logic        retire;
  logic        accept_write;
  logic        issue_read;
  logic        set_switch;
  logic        burst_set;
  logic        read_is_host;
  logic        fetch_datapath;
  logic        fetch_host;
  logic        host_reading;
  logic        write_ack;
  logic        host_read_done;
  logic        buffer_valid;
  logic        buffer_request;
  logic [8:0]  buffer_addr;
  logic [31:0] buffer_data;
  logic        buffer_clk;

  // Arbitration
  assign idle = !wburst_start && !burst_active && !quiesce;
  assign retire = idle && buffer_valid;
  assign accept_write = wgt_req && wgt_write && !buffer_valid && !quiesce;
  assign issue_read = idle && !buffer_valid && wgt_req && !wgt_write && !host_reading;

  // Set change at an epoch boundary
  // A write posted before the request still blocks it, so the new set never starts with an old word.
  assign set_switch = wburst_start && wburst_epoch_start && (cfg_set_select != active_set)
                      && !(buffer_valid && (buffer_request != cfg_set_select));
  assign burst_set = active_set ^ set_switch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_set <= 1'b0;
      set_change_pending <= 1'b0;
    end else begin
      if (set_switch) active_set <= cfg_set_select;
      set_change_pending <= cfg_set_select != burst_set;
    end
  end

  // Burst beams 1 to 7
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
    end else begin
      burst_active <= wburst_start || (burst_active && (sram_addr[7:5] != 3'd6));
    end
  end

  // SRAM pin registers
  // Reset by quiesce only, so a core reset never moves an enable next to the clock edge.
  always_ff @(posedge clk) begin
    if (quiesce) begin
      sram_men <= 1'b0;
      sram_wen <= 1'b0;
      sram_ren <= 1'b0;
    end else begin
      sram_men <= wburst_start || burst_active || retire || issue_read;
      sram_wen <= retire;
      sram_ren <= wburst_start || burst_active || issue_read;
      if (wburst_start) begin
        sram_addr <= {burst_set, 3'd0, wburst_elem};
      end else if (burst_active) begin
        sram_addr <= {sram_addr[8], sram_addr[7:5] + 3'd1, sram_addr[4:0]};
      end else if (retire) begin
        sram_addr <= buffer_addr;
      end else if (issue_read) begin
        sram_addr <= wgt_addr;
      end
      if (retire) sram_din <= buffer_data;
    end
  end

  // Read data return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_is_host <= 1'b0;
      fetch_datapath <= 1'b0;
      fetch_host <= 1'b0;
      word_valid <= 1'b0;
      host_read_done <= 1'b0;
      word_data <= '0;
    end else begin
      read_is_host <= issue_read;
      fetch_datapath <= sram_men && sram_ren && !read_is_host;
      fetch_host <= sram_men && sram_ren && read_is_host;
      word_valid <= fetch_datapath;
      host_read_done <= fetch_host;
      word_data <= sram_dout;
    end
  end

  // Host request state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_reading <= 1'b0;
      write_ack <= 1'b0;
    end else begin
      host_reading <= issue_read || (host_reading && !host_read_done);
      write_ack <= accept_write;
    end
  end

  assign wgt_ack = write_ack || host_read_done;
  assign wgt_rdata = word_data;

  // Posted write buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
    end else begin
      buffer_valid <= accept_write || (buffer_valid && !retire);
    end
  end

  psync_clock_gate u_buffer_clock_gate (
    .clk(clk),
    .enable(accept_write),
    .test_enable(scan_en),
    .gclk(buffer_clk)
  );

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_request <= 1'b0;
      buffer_addr <= '0;
      buffer_data <= '0;
    end else begin
      buffer_request <= cfg_set_select;
      buffer_addr <= wgt_addr;
      buffer_data <= wgt_wdata;
    end
  end

  assign wgt_buffer_busy = buffer_valid;

endmodule
