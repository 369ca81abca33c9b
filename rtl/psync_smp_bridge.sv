// Configuration and status crossings between ctl and smp.
//
// Each direction is a toggle handshake with a held word. The sending side
// loads the word and flips its toggle; the receiving side captures the word
// when the synchronized toggle changes and returns the toggle as its
// acknowledge. Every register of a crossing is cleared by the receiving
// domain's reset only, so a reset of the sender never changes a toggle or
// held word that the receiver may be sampling, and a reset of the receiver
// clears both ends together. The sender launches only while the receiver is
// seen out of reset, which also keeps its registers still at that release.
module psync_smp_bridge (
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        scan_en,

  input  logic        ctl_run,
  input  logic        ctl_link_enable,
  input  logic [3:0]  ctl_epoch_code,
  input  logic [31:0] ctl_nco_step,
  input  logic        ctl_cfg_write,
  output logic        ctl_cfg_pending,
  output logic [15:0] ctl_drop_count,
  output logic [31:0] ctl_link_rtt,
  output logic [31:0] ctl_link_offset,
  output logic [15:0] ctl_link_count,
  output logic        ctl_link_echo_seen,
  output logic [47:0] ctl_time,
  output logic        ctl_epoch_dropped,
  output logic        ctl_link_meas,

  output logic        cfg_run,
  output logic        cfg_link_enable,
  output logic [3:0]  cfg_epoch_code,
  output logic [31:0] cfg_nco_step,
  input  logic [15:0] drop_count,
  input  logic        epoch_dropped,
  input  logic [31:0] link_rtt,
  input  logic [31:0] link_offset,
  input  logic [15:0] link_count,
  input  logic        link_meas,
  input  logic        link_echo_seen,
  input  logic [47:0] sample_time
);

  localparam int CONFIG_WIDTH = 38;
  localparam int STATUS_WIDTH = 147;

  // Configuration, ctl to smp, all on the smp reset
  logic                    smp_up;
  logic                    cfg_dirty;
  logic                    cfg_toggle;
  logic [CONFIG_WIDTH-1:0] cfg_held;
  logic                    cfg_ack_sync;
  logic                    cfg_launch;
  logic                    cfg_toggle_sync;
  logic                    cfg_seen;
  logic                    cfg_dirty_rst_n;

  psync_sync #(.STAGES(2)) u_smp_up_sync (
    .clk   (ctl_clk),
    .rst_n (smp_rst_n),
    .d     (1'b1),
    .q     (smp_up)
  );

  psync_sync #(.STAGES(2)) u_cfg_ack_sync (
    .clk   (ctl_clk),
    .rst_n (smp_rst_n),
    .d     (cfg_seen),
    .q     (cfg_ack_sync)
  );

  assign cfg_launch = cfg_dirty && smp_up && (cfg_toggle == cfg_ack_sync);
  assign ctl_cfg_pending = cfg_dirty || (cfg_toggle != cfg_ack_sync);

  // Either reset leaves an update owed: the ctl registers went back to
  // their reset values, or smp lost what it had.
  assign cfg_dirty_rst_n = ctl_rst_n && smp_rst_n;

  always_ff @(posedge ctl_clk or negedge cfg_dirty_rst_n) begin
    if (!cfg_dirty_rst_n) begin
      cfg_dirty <= 1'b1;
    end else begin
      cfg_dirty <= ctl_cfg_write || (cfg_dirty && !cfg_launch);
    end
  end

  always_ff @(posedge ctl_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      cfg_toggle <= 1'b0;
      cfg_held <= '0;
    end else if (cfg_launch) begin
      cfg_toggle <= !cfg_toggle;
      cfg_held <= {ctl_run, ctl_link_enable, ctl_epoch_code, ctl_nco_step};
    end
  end

  psync_sync #(.STAGES(2)) u_cfg_toggle_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (cfg_toggle),
    .q     (cfg_toggle_sync)
  );

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      cfg_seen <= 1'b0;
      cfg_run <= 1'b0;
      cfg_link_enable <= 1'b0;
      cfg_epoch_code <= 4'd0;
      cfg_nco_step <= 32'd0;
    end else begin
      cfg_seen <= cfg_toggle_sync;
      if (cfg_toggle_sync != cfg_seen) begin
        {cfg_run, cfg_link_enable, cfg_epoch_code, cfg_nco_step} <= cfg_held;
      end
    end
  end

  // Status, smp to ctl, all on the ctl reset
  logic                    ctl_up;
  logic                    status_toggle;
  logic [STATUS_WIDTH-1:0] status_held;
  logic                    status_ack_sync;
  logic                    status_launch;
  logic                    status_clk;
  logic                    status_toggle_sync;
  logic                    status_seen;
  logic                    dropped_seen;
  logic                    meas_seen;
  logic                    dropped_toggle;
  logic                    meas_toggle;
  logic                    ctl_dropped_toggle;
  logic                    ctl_meas_toggle;
  logic                    ctl_dropped_last;
  logic                    ctl_meas_last;

  psync_sync #(.STAGES(2)) u_ctl_up_sync (
    .clk   (smp_clk),
    .rst_n (ctl_rst_n),
    .d     (1'b1),
    .q     (ctl_up)
  );

  psync_sync #(.STAGES(2)) u_status_ack_sync (
    .clk   (smp_clk),
    .rst_n (ctl_rst_n),
    .d     (status_seen),
    .q     (status_ack_sync)
  );

  assign status_launch = ctl_up && (status_toggle == status_ack_sync);

  // Event toggles of smp units, copied on the smp reset like their sources
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      dropped_seen <= 1'b0;
      meas_seen <= 1'b0;
    end else begin
      dropped_seen <= epoch_dropped;
      meas_seen <= link_meas;
    end
  end

  // Events restated as toggles that only the ctl reset clears. An event
  // met by the release of that reset may be kept or lost; either is fine,
  // and the launch waits for ctl_up, so a late settling never gets sent.
  always_ff @(posedge smp_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      dropped_toggle <= 1'b0;
      meas_toggle <= 1'b0;
    end else begin
      dropped_toggle <= dropped_toggle ^ (epoch_dropped != dropped_seen);
      meas_toggle <= meas_toggle ^ (link_meas != meas_seen);
    end
  end

  // The status word loads only at a launch, once per handshake.
  psync_clock_gate u_status_clock_gate (
    .clk         (smp_clk),
    .enable      (status_launch),
    .test_enable (scan_en),
    .gclk        (status_clk)
  );

  always_ff @(posedge status_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      status_toggle <= 1'b0;
      status_held <= '0;
    end else begin
      status_toggle <= !status_toggle;
      status_held <= {dropped_toggle, meas_toggle, link_echo_seen, drop_count, link_count, link_rtt, link_offset, sample_time};
    end
  end

  psync_sync #(.STAGES(2)) u_status_toggle_sync (
    .clk   (ctl_clk),
    .rst_n (ctl_rst_n),
    .d     (status_toggle),
    .q     (status_toggle_sync)
  );

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      status_seen <= 1'b0;
      ctl_dropped_toggle <= 1'b0;
      ctl_meas_toggle <= 1'b0;
      ctl_link_echo_seen <= 1'b0;
      ctl_drop_count <= 16'd0;
      ctl_link_count <= 16'd0;
      ctl_link_rtt <= 32'd0;
      ctl_link_offset <= 32'd0;
      ctl_time <= 48'd0;
      ctl_dropped_last <= 1'b0;
      ctl_meas_last <= 1'b0;
    end else begin
      status_seen <= status_toggle_sync;
      if (status_toggle_sync != status_seen) begin
        {ctl_dropped_toggle, ctl_meas_toggle, ctl_link_echo_seen, ctl_drop_count, ctl_link_count, ctl_link_rtt, ctl_link_offset, ctl_time} <= status_held;
      end
      ctl_dropped_last <= ctl_dropped_toggle;
      ctl_meas_last <= ctl_meas_toggle;
    end
  end

  assign ctl_epoch_dropped = ctl_dropped_toggle != ctl_dropped_last;
  assign ctl_link_meas = ctl_meas_toggle != ctl_meas_last;

endmodule
