--- a/rtl/psync.sv
+++ b/rtl/psync.sv
@@ -247,6 +247,9 @@
   logic [31:0] rec_q_b_dout;
 
   logic        rec_valid;
+  logic        writer_down;
+  logic        read_idle;
+  logic        block_stopped;
   logic        rec_ready;
   logic [4:0]  rec_elem;
   logic [26:0] rec_i;
@@ -271,6 +274,8 @@
     .core_rst_n   (core_reset_n),
     .core_quiesce (core_quiesce),
     .rec_valid    (rec_valid),
+    .writer_down  (writer_down),
+    .read_idle    (read_idle),
     .rec_ready    (rec_ready),
     .rec_elem     (rec_elem),
     .rec_i        (rec_i),
@@ -464,6 +469,10 @@
   logic [31:0] hist_mem_dout2;
   logic [31:0] hist_mem_dout3;
 
+  // Stopped: the smp side has taken run = 0, or the record writer is down.
+  // Both terms are ctl registers or a core synchronizer output.
+  assign block_stopped = (!ctl_cfg_pending && !ctl_run) || writer_down;
+
   psync_estimator #(
     .ELEMENTS (ELEMENTS)
   ) u_estimator (
@@ -487,6 +496,8 @@
     .cfg_loop_enable    (cfg_loop_enable),
     .cfg_kp_shift       (cfg_kp_shift),
     .cfg_ki_shift       (cfg_ki_shift),
+    .block_stopped      (block_stopped),
+    .read_idle          (read_idle),
     .epoch_loop_enable  (epoch_loop_enable),
     .epoch_kp_shift     (epoch_kp_shift),
     .epoch_ki_shift     (epoch_ki_shift),
--- a/rtl/psync_estimator.sv
+++ b/rtl/psync_estimator.sv
@@ -6,9 +6,10 @@
 // from u_loop in the same cycle, and the loop filter returns the residual
 // angle exactly 10 cycles after the take. The loop settings apply to whole
 // epochs: a copy of them is loaded at each element-0 take, and each record
-// takes its own settings from that copy at its state capture. The unit also
-// writes the history ring and serves the host windows on loop state and
-// history.
+// takes its own settings from that copy at its state capture. While the
+// block is stopped and drained the copy follows the registers in every
+// cycle. The unit also writes the history ring and serves the host windows
+// on loop state and history.
 module psync_estimator #(
   parameter int ELEMENTS = 24
 ) (
@@ -35,6 +36,8 @@
   input  logic        cfg_loop_enable,
   input  logic [3:0]  cfg_kp_shift,
   input  logic [3:0]  cfg_ki_shift,
+  input  logic        block_stopped,
+  input  logic        read_idle,
   output logic        epoch_loop_enable,
   output logic [3:0]  epoch_kp_shift,
   output logic [3:0]  epoch_ki_shift,
@@ -89,6 +92,10 @@
   logic               measured_valid;
   logic [23:0]        measured;
   logic               state_capture;
+  logic               record_pending;
+  logic [3:0]         stop_count_q;
+  logic               stop_waited;
+  logic               settings_follow;
   logic [63:0]        loop_state;
   logic               update_valid;
   logic               update_write;
@@ -126,12 +133,31 @@
     end
   end
 
+  // wait after the block is seen stopped
+  // A record dumped at the smp edge that took run = 0 reaches the read
+  // side's write pointer up to 10 core cycles after the core first sees the
+  // block stopped, so the copy waits 12 before it follows (interface
+  // document, section Loop settings while stopped).
+  localparam logic [3:0] STOP_WAIT = 4'd12;
+
+  always_ff @(posedge clk) begin
+    if (!block_stopped) begin
+      stop_count_q <= '0;
+    end else if (!stop_waited) begin
+      stop_count_q <= stop_count_q + 4'd1;
+    end
+  end
+
+  assign stop_waited = stop_count_q >= STOP_WAIT;
+  assign settings_follow = block_stopped && stop_waited && read_idle && !record_pending;
+
   // loop settings of the epoch
   // The copy has no reset. It loads in every cycle of a core reset, so that
-  // it leaves the reset holding the registers as they stand, and at each
-  // element-0 take.
+  // it leaves the reset holding the registers as they stand, at each
+  // element-0 take, and in every cycle while the block is stopped and
+  // drained.
   always_ff @(posedge clk) begin
-    if (!rst_n || wburst_epoch_start) begin
+    if (!rst_n || wburst_epoch_start || settings_follow) begin
       epoch_loop_enable_q <= cfg_loop_enable;
       epoch_kp_shift_q <= cfg_kp_shift;
       epoch_ki_shift_q <= cfg_ki_shift;
@@ -185,6 +211,7 @@
     .phase_next    (phase_next),
     .freq_next     (freq_next),
     .state_capture (state_capture),
+    .record_pending (record_pending),
     .loop_state    (loop_state),
     .loop_req      (loop_req),
     .loop_write    (loop_write),
--- a/rtl/psync_host.sv
+++ b/rtl/psync_host.sv
@@ -92,9 +92,10 @@
   localparam logic [2:0] RESPOND = 3'd4;
 
   // ID[15:8]: version of the block's function as software sees it.
-  // 1: releases 1.0 to 1.2; 2: from release 1.3, the epoch rule for loop
-  // settings (interface document, section on the ID register).
-  localparam logic [7:0] IdVersion = 8'h02;
+  // 1: releases 1.0 to 1.2; 2: releases 1.3 to 1.5, the epoch rule for loop
+  // settings; 3: from release 1.6, loop settings follow while stopped
+  // (interface document, section on the ID register).
+  localparam logic [7:0] IdVersion = 8'h03;
   localparam logic [3:0] ID_INDEX = 4'd0;
   localparam logic [3:0] CTRL_INDEX = 4'd1;
   localparam logic [3:0] STATUS_INDEX = 4'd2;
--- a/rtl/psync_loop_window.sv
+++ b/rtl/psync_loop_window.sv
@@ -23,6 +23,7 @@
   input  logic [23:0] phase_next,
   input  logic [23:0] freq_next,
   output logic        state_capture,
+  output logic        record_pending,
   output logic [63:0] loop_state,
   // host window
   input  logic        loop_req,
@@ -130,6 +131,7 @@
   end
 
   assign state_capture = datapath_tag_q[2];
+  assign record_pending = take_pending_q;
 
   // pin registers; address and data matter only with MEN high
   always_ff @(posedge clk) begin
--- a/rtl/psync_record_fifo.sv
+++ b/rtl/psync_record_fifo.sv
@@ -20,6 +20,8 @@
   input  logic        core_rst_n,
   input  logic        core_quiesce,
   output logic        rec_valid,
+  output logic        writer_down,
+  output logic        read_idle,
   input  logic        rec_ready,
   output logic [4:0]  rec_elem,
   output logic [26:0] rec_i,
@@ -68,6 +70,8 @@
     .writer_quiesce (smp_quiesce),
     .read_pointer   (read_pointer),
     .reader_ready   (reader_ready),
+    .writer_down    (writer_down),
+    .read_idle      (read_idle),
     .rec_valid      (rec_valid),
     .rec_ready      (rec_ready),
     .rec_elem       (rec_elem),
--- a/rtl/psync_record_fifo_read.sv
+++ b/rtl/psync_record_fifo_read.sv
@@ -11,6 +11,8 @@
   input  logic        writer_quiesce,
   output logic [8:0]  read_pointer,
   output logic        reader_ready,
+  output logic        writer_down,
+  output logic        read_idle,
   output logic        rec_valid,
   input  logic        rec_ready,
   output logic [4:0]  rec_elem,
@@ -25,7 +27,6 @@
 
   logic [8:0]  write_gray;
   logic [8:0]  write_count;
-  logic        writer_down;
   logic [2:0]  phase;
   logic        running;
   logic        take;
@@ -127,6 +128,9 @@
     end
   end
 
+  // Nothing read, landing or held, and no read about to be issued
+  assign read_idle = !(issue && !quiesce) && !sram_read && !landing && !rec_valid;
+
   assign rec_elem = word_i[31:27];
   assign rec_i = word_i[26:0];
   assign rec_gap = word_q[31:27];
