diff -ruN a/rtl/psync.sv b/rtl/psync.sv
--- a/rtl/psync.sv
+++ b/rtl/psync.sv
@@ -333,6 +333,9 @@
   logic        cfg_set_select;
   logic [3:0]  cfg_kp_shift;
   logic [3:0]  cfg_ki_shift;
+  logic        epoch_loop_enable;
+  logic [3:0]  epoch_kp_shift;
+  logic [3:0]  epoch_ki_shift;
   logic        active_set;
   logic        set_change_pending;
   logic        wgt_buffer_busy;
@@ -390,6 +393,9 @@
     .cfg_set_select     (cfg_set_select),
     .cfg_kp_shift       (cfg_kp_shift),
     .cfg_ki_shift       (cfg_ki_shift),
+    .epoch_loop_enable  (epoch_loop_enable),
+    .epoch_kp_shift     (epoch_kp_shift),
+    .epoch_ki_shift     (epoch_ki_shift),
     .active_set         (active_set),
     .set_change_pending (set_change_pending),
     .wgt_buffer_busy    (wgt_buffer_busy),
@@ -479,6 +485,9 @@
     .cfg_loop_enable    (cfg_loop_enable),
     .cfg_kp_shift       (cfg_kp_shift),
     .cfg_ki_shift       (cfg_ki_shift),
+    .epoch_loop_enable  (epoch_loop_enable),
+    .epoch_kp_shift     (epoch_kp_shift),
+    .epoch_ki_shift     (epoch_ki_shift),
     .hist_ptr           (hist_ptr),
     .hist_epoch_done    (hist_epoch_done),
     .loop_req           (loop_req),
diff -ruN a/rtl/psync_estimator.sv b/rtl/psync_estimator.sv
--- a/rtl/psync_estimator.sv
+++ b/rtl/psync_estimator.sv
@@ -4,8 +4,11 @@
 // while the weight unit can accept a burst. Its phase is measured by the
 // normaliser and a 7-stage vectoring CORDIC, the element's loop state is read
 // from u_loop in the same cycle, and the loop filter returns the residual
-// angle exactly 10 cycles after the take. The unit also writes the history
-// ring and serves the host windows on loop state and history.
+// angle exactly 10 cycles after the take. The loop settings apply to whole
+// epochs: a copy of them is loaded at each element-0 take, and each record
+// takes its own settings from that copy at its state capture. The unit also
+// writes the history ring and serves the host windows on loop state and
+// history.
 module psync_estimator #(
   parameter int ELEMENTS = 24
 ) (
@@ -32,6 +35,9 @@
   input  logic        cfg_loop_enable,
   input  logic [3:0]  cfg_kp_shift,
   input  logic [3:0]  cfg_ki_shift,
+  output logic        epoch_loop_enable,
+  output logic [3:0]  epoch_kp_shift,
+  output logic [3:0]  epoch_ki_shift,
   output logic [10:0] hist_ptr,
   output logic        hist_epoch_done,
   // host loop window
@@ -73,7 +79,9 @@
   logic               take;
   logic [4:0]         record_elem_q;
   logic [4:0]         record_gap_q;
-  logic               record_enable_q;
+  logic               epoch_loop_enable_q;
+  logic [3:0]         epoch_kp_shift_q;
+  logic [3:0]         epoch_ki_shift_q;
   logic               norm_valid;
   logic [18:0]        norm_x;
   logic signed [19:0] norm_y;
@@ -112,14 +120,28 @@
     if (!rst_n) begin
       record_elem_q <= '0;
       record_gap_q <= '0;
-      record_enable_q <= 1'b0;
     end else if (take) begin
       record_elem_q <= rec_elem;
       record_gap_q <= rec_gap;
-      record_enable_q <= cfg_loop_enable;
     end
   end
 
+  // loop settings of the epoch
+  // The copy has no reset. It loads in every cycle of a core reset, so that
+  // it leaves the reset holding the registers as they stand, and at each
+  // element-0 take.
+  always_ff @(posedge clk) begin
+    if (!rst_n || wburst_epoch_start) begin
+      epoch_loop_enable_q <= cfg_loop_enable;
+      epoch_kp_shift_q <= cfg_kp_shift;
+      epoch_ki_shift_q <= cfg_ki_shift;
+    end
+  end
+
+  assign epoch_loop_enable = epoch_loop_enable_q;
+  assign epoch_kp_shift = epoch_kp_shift_q;
+  assign epoch_ki_shift = epoch_ki_shift_q;
+
   // measured phase
   psync_normalise u_normalise (
     .clk       (clk),
@@ -188,11 +210,11 @@
     .loop_state     (loop_state),
     .record_elem    (record_elem_q),
     .record_gap     (record_gap_q),
-    .record_enable  (record_enable_q),
+    .loop_enable    (epoch_loop_enable_q),
     .measured_valid (measured_valid),
     .measured       (measured),
-    .kp_shift       (cfg_kp_shift),
-    .ki_shift       (cfg_ki_shift),
+    .kp_shift       (epoch_kp_shift_q),
+    .ki_shift       (epoch_ki_shift_q),
     .update_valid   (update_valid),
     .update_write   (update_write),
     .update_elem    (update_elem),
diff -ruN a/rtl/psync_host.sv b/rtl/psync_host.sv
--- a/rtl/psync_host.sv
+++ b/rtl/psync_host.sv
@@ -40,6 +40,9 @@
   output logic        cfg_set_select,
   output logic [3:0]  cfg_kp_shift,
   output logic [3:0]  cfg_ki_shift,
+  input  logic        epoch_loop_enable,
+  input  logic [3:0]  epoch_kp_shift,
+  input  logic [3:0]  epoch_ki_shift,
   input  logic        active_set,
   input  logic        set_change_pending,
   input  logic        wgt_buffer_busy,
@@ -195,12 +198,15 @@
 
   // Register read mux
   logic [31:0] read_value;
+  logic        loop_settings_pending;
+
+  assign loop_settings_pending = {ctrl_loop_enable, kp_shift, ki_shift} != {epoch_loop_enable, epoch_kp_shift, epoch_ki_shift};
 
   always_comb begin
     case (index)
       ID_INDEX: read_value = {16'h5053, 8'h01, 8'(ELEMENTS)};
       CTRL_INDEX: read_value = {20'd0, ctrl_epoch_code, 4'd0, ctrl_link_enable, ctrl_set_select, ctrl_loop_enable, ctrl_run};
-      STATUS_INDEX: read_value = {27'd0, ctl_link_echo_seen, ctl_cfg_pending, wgt_buffer_busy, set_change_pending, active_set};
+      STATUS_INDEX: read_value = {26'd0, loop_settings_pending, ctl_link_echo_seen, ctl_cfg_pending, wgt_buffer_busy, set_change_pending, active_set};
       IRQ_STATUS_INDEX: read_value = {29'd0, irq_status};
       IRQ_ENABLE_INDEX: read_value = {29'd0, irq_enable};
       NCO_STEP_INDEX: read_value = nco_step;
diff -ruN a/rtl/psync_loop_filter.sv b/rtl/psync_loop_filter.sv
--- a/rtl/psync_loop_filter.sv
+++ b/rtl/psync_loop_filter.sv
@@ -6,7 +6,8 @@
 // forms the error against the measured phase, stage 2 the new phase and
 // frequency, the residual angle and the history word. The residual angle
 // uses a base (prediction minus reference) that is built alongside, so stage 2
-// is one adder deep.
+// is one adder deep. The record's loop enable and gains are taken from the
+// epoch's settings at the capture.
 module psync_loop_filter (
   input  logic        clk,
   input  logic        rst_n,
@@ -15,7 +16,7 @@
   input  logic [63:0] loop_state,
   input  logic [4:0]  record_elem,
   input  logic [4:0]  record_gap,
-  input  logic        record_enable,
+  input  logic        loop_enable,
   input  logic        measured_valid,
   input  logic [23:0] measured,
   input  logic [3:0]  kp_shift,
@@ -44,6 +45,8 @@
   logic [23:0]        base_q;
   logic [4:0]         elem_q;
   logic               enable_q;
+  logic [3:0]         kp_shift_q;
+  logic [3:0]         ki_shift_q;
   logic               reload_q;
   logic signed [23:0] err_q;
   logic               stage1_q;
@@ -75,17 +78,28 @@
       freq_q <= loop_state[47:24];
       drift_q <= 24'(loop_state[47:24] * record_gap);
       elem_q <= record_elem;
-      enable_q <= record_enable;
+      enable_q <= loop_enable;
       reload_q <= record_gap == GAP_RELOAD;
     end
   end
 
+  // record's gains
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      kp_shift_q <= '0;
+      ki_shift_q <= '0;
+    end else if (state_capture) begin
+      kp_shift_q <= kp_shift;
+      ki_shift_q <= ki_shift;
+    end
+  end
+
   // prediction, then advance by gap * freq
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       advance_q <= 1'b0;
     end else begin
-      advance_q <= state_capture & record_enable;
+      advance_q <= state_capture & loop_enable;
     end
   end
 
@@ -134,8 +148,8 @@
   end
 
   // stage 2: new state, angle, history
-  assign err_kp = err_q >>> kp_shift;
-  assign err_ki = err_q >>> ki_shift;
+  assign err_kp = err_q >>> kp_shift_q;
+  assign err_ki = err_q >>> ki_shift_q;
 
   always_comb begin
     if (!enable_q) begin
