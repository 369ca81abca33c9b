// Host interface: AXI4-Lite slave, register file, interrupt and the
// ctl side of the window bridge.
//
// One AXI transaction is handled at a time. A register access is decoded
// from the live address, acted on, and accepted with a registered ready one
// cycle later. A window access (loop, wgt, hist) is handed to the core side
// by flipping a request toggle, and is accepted only once the core has taken
// it; the response follows when the owner has answered, or as SLVERR if a
// core reset catches it.
module psync_host #(
  parameter int ELEMENTS = 24
) (
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic        ctl_quiesce,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_quiesce,

  input  logic        host_awvalid,
  output logic        host_awready,
  input  logic [15:0] host_awaddr,
  input  logic        host_wvalid,
  output logic        host_wready,
  input  logic [31:0] host_wdata,
  input  logic [3:0]  host_wstrb,
  output logic        host_bvalid,
  input  logic        host_bready,
  output logic [1:0]  host_bresp,
  input  logic        host_arvalid,
  output logic        host_arready,
  input  logic [15:0] host_araddr,
  output logic        host_rvalid,
  input  logic        host_rready,
  output logic [31:0] host_rdata,
  output logic [1:0]  host_rresp,
  output logic        host_irq,

  output logic        cfg_loop_enable,
  output logic        cfg_set_select,
  output logic [3:0]  cfg_kp_shift,
  output logic [3:0]  cfg_ki_shift,
  input  logic        epoch_loop_enable,
  input  logic [3:0]  epoch_kp_shift,
  input  logic [3:0]  epoch_ki_shift,
  input  logic        active_set,
  input  logic        set_change_pending,
  input  logic        wgt_buffer_busy,
  input  logic [10:0] hist_ptr,
  input  logic        hist_epoch_done,

  output logic        ctl_run,
  output logic        ctl_link_enable,
  output logic [3:0]  ctl_epoch_code,
  output logic [31:0] ctl_nco_step,
  output logic        ctl_cfg_write,
  input  logic        ctl_cfg_pending,
  input  logic [15:0] ctl_drop_count,
  input  logic [31:0] ctl_link_rtt,
  input  logic [31:0] ctl_link_offset,
  input  logic [15:0] ctl_link_count,
  input  logic        ctl_link_echo_seen,
  input  logic [47:0] ctl_time,
  input  logic        ctl_epoch_dropped,
  input  logic        ctl_link_meas,

  output logic        loop_req,
  output logic        loop_write,
  output logic [10:0] loop_addr,
  output logic [31:0] loop_wdata,
  input  logic        loop_ack,
  input  logic        loop_err,
  input  logic [31:0] loop_rdata,
  output logic        wgt_req,
  output logic        wgt_write,
  output logic [10:0] wgt_addr,
  output logic [31:0] wgt_wdata,
  input  logic        wgt_ack,
  input  logic [31:0] wgt_rdata,
  output logic        hist_req,
  output logic        hist_write,
  output logic [10:0] hist_addr,
  input  logic        hist_ack,
  input  logic        hist_err,
  input  logic [31:0] hist_rdata
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] ACCEPT = 3'd1;
  localparam logic [2:0] ISSUE = 3'd2;
  localparam logic [2:0] WAIT = 3'd3;
  localparam logic [2:0] RESPOND = 3'd4;

  // ID[15:8]: version of the block's function as software sees it.
  // 1: releases 1.0 to 1.2; 2: releases 1.3 to 1.5, the epoch rule for loop
  // settings; 3: from release 1.6, loop settings follow while stopped
  // (interface document, section on the ID register).
  localparam logic [7:0] IdVersion = 8'h03;
  localparam logic [3:0] ID_INDEX = 4'd0;
  localparam logic [3:0] CTRL_INDEX = 4'd1;
  localparam logic [3:0] STATUS_INDEX = 4'd2;
  localparam logic [3:0] IRQ_STATUS_INDEX = 4'd3;
  localparam logic [3:0] IRQ_ENABLE_INDEX = 4'd4;
  localparam logic [3:0] NCO_STEP_INDEX = 4'd5;
  localparam logic [3:0] LOOP_GAIN_INDEX = 4'd6;
  localparam logic [3:0] DROP_COUNT_INDEX = 4'd7;
  localparam logic [3:0] LINK_RTT_INDEX = 4'd8;
  localparam logic [3:0] LINK_OFFSET_INDEX = 4'd9;
  localparam logic [3:0] LINK_COUNT_INDEX = 4'd10;
  localparam logic [3:0] TIME_LO_INDEX = 4'd11;
  localparam logic [3:0] TIME_HI_INDEX = 4'd12;
  localparam logic [3:0] HIST_PTR_INDEX = 4'd13;

  // Both resets clear the window handshake. They are flop outputs that
  // change only on core_clk edges (every ctl edge is one), so the AND is
  // asserted and released synchronously to both clocks.
  logic bridge_rst_n;

  assign bridge_rst_n = ctl_rst_n && core_rst_n;

  logic [2:0]  state;
  logic        op_write;
  logic        last_write;
  logic        arready_q;
  logic        write_ready_q;
  logic        rvalid_q;
  logic        bvalid_q;
  logic        error_q;
  logic [31:0] rdata_q;
  logic        irq_q;

  logic        ctrl_run;
  logic        ctrl_loop_enable;
  logic        ctrl_set_select;
  logic        ctrl_link_enable;
  logic [3:0]  ctrl_epoch_code;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [31:0] nco_step;
  logic [3:0]  kp_shift;
  logic [3:0]  ki_shift;
  logic [15:0] time_hi;
  logic        hist_done_seen;

  logic        request_toggle;
  logic [2:0]  request_window;
  logic        request_write;
  logic [10:0] request_addr;
  logic [31:0] request_wdata;
  logic        taken_toggle;
  logic        done_toggle;
  logic        window_busy;
  logic        window_error;
  logic [31:0] window_rdata;

  // Transaction choice
  logic        write_pending;
  logic        pick_write;
  logic        start;
  // Bits [1:0] select a byte and are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] addr;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_pending = host_awvalid && host_wvalid;
  assign pick_write = write_pending && (!host_arvalid || !last_write);
  assign start = (state == IDLE) && !ctl_quiesce && (write_pending || host_arvalid);
  assign addr = pick_write ? host_awaddr : host_araddr;

  // Address decode
  logic [3:0] index;
  logic       full_strobe;
  logic       reg_space;
  logic       reg_known;
  logic       reg_writable;
  logic       loop_space;
  logic       wgt_space;
  logic       hist_space;
  logic [2:0] window;
  logic       window_access;
  logic       local_ok;

  assign index = addr[5:2];
  assign full_strobe = host_wstrb == 4'hF;
  assign reg_space = addr[15:6] == 10'd0;
  assign reg_known = reg_space && (index <= HIST_PTR_INDEX);
  assign reg_writable = (index == CTRL_INDEX) || (index == IRQ_STATUS_INDEX) || (index == IRQ_ENABLE_INDEX) || (index == NCO_STEP_INDEX) || (index == LOOP_GAIN_INDEX);
  assign loop_space = addr[15:12] == 4'h1;
  assign wgt_space = addr[15:11] == 5'b00100;
  assign hist_space = addr[15:13] == 3'b010;

  always_comb begin
    if (pick_write) begin
      window = {hist_space, wgt_space, loop_space} & {3{full_strobe}};
      local_ok = reg_known && reg_writable && full_strobe;
    end else begin
      window = {hist_space, wgt_space, loop_space};
      local_ok = reg_known;
    end
  end

  assign window_access = window != 3'd0;

  // Register read mux
  logic [31:0] read_value;
  logic        loop_settings_pending;

  assign loop_settings_pending = {ctrl_loop_enable, kp_shift, ki_shift} != {epoch_loop_enable, epoch_kp_shift, epoch_ki_shift};

  always_comb begin
    case (index)
      ID_INDEX: read_value = {16'h5053, IdVersion, 8'(ELEMENTS)};
      CTRL_INDEX: read_value = {20'd0, ctrl_epoch_code, 4'd0, ctrl_link_enable, ctrl_set_select, ctrl_loop_enable, ctrl_run};
      STATUS_INDEX: read_value = {26'd0, loop_settings_pending, ctl_link_echo_seen, ctl_cfg_pending, wgt_buffer_busy, set_change_pending, active_set};
      IRQ_STATUS_INDEX: read_value = {29'd0, irq_status};
      IRQ_ENABLE_INDEX: read_value = {29'd0, irq_enable};
      NCO_STEP_INDEX: read_value = nco_step;
      LOOP_GAIN_INDEX: read_value = {20'd0, ki_shift, 4'd0, kp_shift};
      DROP_COUNT_INDEX: read_value = {16'd0, ctl_drop_count};
      LINK_RTT_INDEX: read_value = ctl_link_rtt;
      LINK_OFFSET_INDEX: read_value = ctl_link_offset;
      LINK_COUNT_INDEX: read_value = {16'd0, ctl_link_count};
      TIME_LO_INDEX: read_value = ctl_time[31:0];
      TIME_HI_INDEX: read_value = {16'd0, time_hi};
      HIST_PTR_INDEX: read_value = {21'd0, hist_ptr};
      default: read_value = 32'd0;
    endcase
  end

  // Local access strobes
  logic local_start;
  logic reg_write;
  logic window_start;

  assign local_start = start && !window_access;
  assign reg_write = local_start && pick_write && local_ok;
  assign window_start = start && window_access && !window_busy && !core_quiesce;

  // Window handshake state seen from ctl
  logic taken;
  logic finished;

  assign taken = taken_toggle == request_toggle;
  assign finished = done_toggle == request_toggle;

  // Transaction sequencer
  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      state <= IDLE;
      op_write <= 1'b0;
      last_write <= 1'b0;
      arready_q <= 1'b0;
      write_ready_q <= 1'b0;
      rvalid_q <= 1'b0;
      bvalid_q <= 1'b0;
      error_q <= 1'b0;
      rdata_q <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (local_start) begin
            op_write <= pick_write;
            last_write <= pick_write;
            arready_q <= !pick_write;
            write_ready_q <= pick_write;
            error_q <= !local_ok;
            rdata_q <= reg_space && !pick_write ? read_value : 32'd0;
            state <= ACCEPT;
          end else if (window_start) begin
            op_write <= pick_write;
            last_write <= pick_write;
            state <= ISSUE;
          end
        end
        ACCEPT: begin
          arready_q <= 1'b0;
          write_ready_q <= 1'b0;
          rvalid_q <= !op_write;
          bvalid_q <= op_write;
          state <= RESPOND;
        end
        // A core reset on its way cancels an access that is not yet
        // accepted; IDLE issues it again once the reset is over.
        ISSUE: begin
          if (core_quiesce) begin
            state <= IDLE;
          end else if (taken) begin
            arready_q <= !op_write;
            write_ready_q <= op_write;
            state <= WAIT;
          end
        end
        // The core reset clears the toggles, so quiesce is checked first:
        // after the clear, finished would read true.
        WAIT: begin
          arready_q <= 1'b0;
          write_ready_q <= 1'b0;
          if (core_quiesce || finished) begin
            error_q <= core_quiesce || window_error;
            rdata_q <= (core_quiesce || window_error) ? 32'd0 : window_rdata;
            rvalid_q <= !op_write;
            bvalid_q <= op_write;
            state <= RESPOND;
          end
        end
        default: begin
          if ((rvalid_q && host_rready) || (bvalid_q && host_bready)) begin
            rvalid_q <= 1'b0;
            bvalid_q <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign host_awready = write_ready_q;
  assign host_wready = write_ready_q;
  assign host_arready = arready_q;
  assign host_bvalid = bvalid_q;
  assign host_rvalid = rvalid_q;
  assign host_bresp = {error_q, 1'b0};
  assign host_rresp = {error_q, 1'b0};
  assign host_rdata = rdata_q;

  // Control registers
  logic ctrl_write;
  logic nco_write;

  assign ctrl_write = reg_write && (index == CTRL_INDEX);
  assign nco_write = reg_write && (index == NCO_STEP_INDEX);

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      ctrl_run <= 1'b0;
      ctrl_loop_enable <= 1'b0;
      ctrl_set_select <= 1'b0;
      ctrl_link_enable <= 1'b0;
      ctrl_epoch_code <= 4'd0;
      irq_enable <= 3'd0;
      nco_step <= 32'd0;
      kp_shift <= 4'd2;
      ki_shift <= 4'd6;
    end else begin
      if (ctrl_write) begin
        ctrl_run <= host_wdata[0];
        ctrl_loop_enable <= host_wdata[1];
        ctrl_set_select <= host_wdata[2];
        ctrl_link_enable <= host_wdata[3];
        ctrl_epoch_code <= host_wdata[11:8];
      end
      if (reg_write && (index == IRQ_ENABLE_INDEX)) begin
        irq_enable <= host_wdata[2:0];
      end
      if (nco_write) begin
        nco_step <= host_wdata;
      end
      if (reg_write && (index == LOOP_GAIN_INDEX)) begin
        kp_shift <= host_wdata[3:0];
        ki_shift <= host_wdata[11:8];
      end
    end
  end

  assign cfg_loop_enable = ctrl_loop_enable;
  assign cfg_set_select = ctrl_set_select;
  assign cfg_kp_shift = kp_shift;
  assign cfg_ki_shift = ki_shift;

  // Configuration for smp; codes above 12 act as 12
  assign ctl_run = ctrl_run;
  assign ctl_link_enable = ctrl_link_enable;
  assign ctl_epoch_code = (ctrl_epoch_code > 4'd12) ? 4'd12 : ctrl_epoch_code;
  assign ctl_nco_step = nco_step;
  assign ctl_cfg_write = ctrl_write || nco_write;

  // Time snapshot, upper half latched by a TIME_LO read
  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      time_hi <= 16'd0;
    end else if (local_start && !pick_write && reg_space && (index == TIME_LO_INDEX)) begin
      time_hi <= ctl_time[47:32];
    end
  end

  // History epoch toggle from core. The copy shares the core reset with
  // the toggle, so neither reset alone makes a false event.
  logic hist_event;

  always_ff @(posedge ctl_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hist_done_seen <= 1'b0;
    end else begin
      hist_done_seen <= hist_epoch_done;
    end
  end

  assign hist_event = hist_epoch_done != hist_done_seen;

  // Interrupt; a new event wins over a clear in the same cycle
  logic [2:0] irq_clear;
  logic [2:0] irq_set;

  assign irq_clear = (reg_write && (index == IRQ_STATUS_INDEX)) ? host_wdata[2:0] : 3'd0;
  assign irq_set = {hist_event, ctl_link_meas, ctl_epoch_dropped};

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      irq_status <= 3'd0;
      irq_q <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq_q <= (irq_status & irq_enable) != 3'd0;
    end
  end

  assign host_irq = irq_q;

  // Window request, toggle on the combined reset
  always_ff @(posedge ctl_clk or negedge bridge_rst_n) begin
    if (!bridge_rst_n) begin
      request_toggle <= 1'b0;
    end else if (window_start) begin
      request_toggle <= !request_toggle;
    end
  end

  // Request fields stay put through a ctl reset, because the owner may
  // still be working on the request; only the core reset clears them.
  always_ff @(posedge ctl_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_window <= 3'd0;
      request_write <= 1'b0;
      request_addr <= 11'd0;
      request_wdata <= 32'd0;
    end else if (window_start) begin
      request_window <= window;
      request_write <= pick_write;
      request_addr <= addr[12:2];
      request_wdata <= host_wdata;
    end
  end

  assign loop_write = request_write;
  assign loop_addr = {1'b0, request_addr[9:0]};
  assign loop_wdata = request_wdata;
  assign wgt_write = request_write;
  assign wgt_addr = {2'd0, request_addr[8:0]};
  assign wgt_wdata = request_wdata;
  assign hist_write = request_write;
  assign hist_addr = request_addr;

  psync_host_window u_window (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .bridge_rst_n   (bridge_rst_n),
    .quiesce        (core_quiesce),
    .request_toggle (request_toggle),
    .request_window (request_window),
    .taken_toggle   (taken_toggle),
    .done_toggle    (done_toggle),
    .busy           (window_busy),
    .read_error     (window_error),
    .read_data      (window_rdata),
    .loop_req       (loop_req),
    .loop_ack       (loop_ack),
    .loop_err       (loop_err),
    .loop_rdata     (loop_rdata),
    .wgt_req        (wgt_req),
    .wgt_ack        (wgt_ack),
    .wgt_rdata      (wgt_rdata),
    .hist_req       (hist_req),
    .hist_ack       (hist_ack),
    .hist_err       (hist_err),
    .hist_rdata     (hist_rdata)
  );

endmodule
