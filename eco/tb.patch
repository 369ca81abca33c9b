diff -ru a/tb/psync_tb_pkg.sv b/tb/psync_tb_pkg.sv
--- a/tb/psync_tb_pkg.sv
+++ b/tb/psync_tb_pkg.sv
@@ -1,9 +1,9 @@
 // Testbench arithmetic: the bit-exact datapath of the models in model/, random numbers and the link CRC
 package psync_tb_pkg;
 
-  // ID[31:8]: the block's code and its function's version, 2 from
-  // release 1.3 (interface document, ID register)
-  localparam logic [23:0] IdCodeVersion = 24'h5053_02;
+  // ID[31:8]: the block's code and its function's version, 3 from
+  // release 1.6 (interface document, ID register)
+  localparam logic [23:0] IdCodeVersion = 24'h5053_03;
   localparam int PhaseBits = 24;
   localparam int PhaseMask = (1 << PhaseBits) - 1;
   localparam int Quarter = 1 << (PhaseBits - 2);
diff -ru a/tb/psync_tb_resets.svh b/tb/psync_tb_resets.svh
--- a/tb/psync_tb_resets.svh
+++ b/tb/psync_tb_resets.svh
@@ -64,6 +64,7 @@
       if (reset_edges[domain] >= SyncStages + 1) begin
         if (domain == Core) begin
           copy_reset_loaded();
+          core_reset_stop();
         end
         logic_reset[domain] = 1'b0;
         reset_settling[domain] = 1'b0;
diff -ru a/tb/psync_tb_settings.svh b/tb/psync_tb_settings.svh
--- a/tb/psync_tb_settings.svh
+++ b/tb/psync_tb_settings.svh
@@ -203,6 +203,7 @@
 
   function automatic void record_taken(input int elem, input take_t take);
     take_floor_ps = take_earliest(take) + RecordSpacing * core_period_ps;
+    take_noted(take);
     if (elem == 0) begin
       copy_loaded(take);
       if (take_known(take)) begin
@@ -211,6 +212,143 @@
     end
   endfunction
 
+  // From release 1.6 the copy also follows the registers, loading at every core edge, while the
+  // block is stopped and drained. Stopped means run 0 with the smp handshake complete, or the
+  // record writer down. The core first sees the block stopped at some edge E0, and the copy follows
+  // from E0 + StopWait on, but not before the last record taken has passed its state capture.
+  // The ports give E0 only within bounds: after the write or reset that started the stop and after
+  // the last STATUS read with bit 3 high, and at most one core cycle after the first read with
+  // bit 3 low. A configuration write (CTRL or NCO_STEP) makes the handshake pending at its edge,
+  // which ends the following there.
+  localparam int StopWait = 12;
+
+  typedef struct {
+    longint first_ps;
+    longint last_ps;
+    longint end_early_ps;
+    longint end_late_ps;
+    bit     handshake;
+  } stop_t;
+
+  stop_t  stops [$];
+  bit     run_register = 1'b0;
+  longint takes_early [$];
+  longint takes_late [$];
+
+  function automatic bit stop_open();
+    return stops.size() > 0 && stops[stops.size() - 1].end_late_ps == Never;
+  endfunction
+
+  function automatic void stop_begin(input longint first_ps, input longint last_ps, input bit handshake);
+    stop_t stop;
+    stop = '{first_ps: first_ps, last_ps: last_ps, end_early_ps: Never, end_late_ps: Never, handshake: handshake};
+    stops.push_back(stop);
+  endfunction
+
+  function automatic void stop_end(input longint early_ps, input longint late_ps);
+    if (stop_open()) begin
+      stops[stops.size() - 1].end_early_ps = early_ps;
+      stops[stops.size() - 1].end_late_ps = late_ps;
+    end
+  endfunction
+
+  function automatic void config_written(input longint edge_ps, input bit run);
+    stop_end(edge_ps, edge_ps);
+    run_register = run;
+    if (!run) begin
+      stop_begin(edge_ps + core_period_ps, Never, 1'b1);
+    end
+  endfunction
+
+  // A core reset clears the count of stopped cycles, which starts again as the reset ends
+  function automatic void core_reset_stop();
+    stop_t last;
+    if (!stop_open()) begin
+      return;
+    end
+    last = stops[stops.size() - 1];
+    stop_end(now_ps() - 2 * core_period_ps, now_ps());
+    stop_begin(now_ps() - 2 * core_period_ps, last.last_ps == Never ? Never : now_ps() + 2 * core_period_ps,
+               last.handshake);
+  endfunction
+
+  // STATUS bit 3 as a read at this edge saw it
+  function automatic void config_status_seen(input longint edge_ps, input bit pending);
+    int last;
+    if (!stop_open()) begin
+      return;
+    end
+    last = stops.size() - 1;
+    if (!stops[last].handshake || stops[last].last_ps != Never || edge_ps <= stops[last].first_ps + ctl_period_ps) begin
+      return;
+    end
+    if (pending) begin
+      stops[last].first_ps = edge_ps + core_period_ps;
+    end else begin
+      stops[last].last_ps = edge_ps;
+    end
+  endfunction
+
+  // Records taken while the copy might follow. A capture comes 3 or 4 cycles after the take, and
+  // the read side is drained from the cycle after it.
+  function automatic void take_noted(input take_t take);
+    takes_early.push_back(take_earliest(take));
+    takes_late.push_back(take.exact_ps);
+  endfunction
+
+  function automatic longint follow_earliest(input stop_t stop);
+    longint first;
+    first = stop.first_ps + StopWait * core_period_ps;
+    foreach (takes_early[k]) begin
+      if (takes_early[k] < stop.end_late_ps && takes_early[k] + 4 * core_period_ps > first) begin
+        first = takes_early[k] + 4 * core_period_ps;
+      end
+    end
+    return first;
+  endfunction
+
+  function automatic longint follow_latest(input stop_t stop);
+    longint last;
+    if (stop.last_ps == Never) begin
+      return Never;
+    end
+    last = stop.last_ps + StopWait * core_period_ps;
+    foreach (takes_late[k]) begin
+      if (takes_late[k] < stop.end_late_ps && takes_late[k] + 6 * core_period_ps > last) begin
+        last = takes_late[k] + 6 * core_period_ps;
+      end
+    end
+    return last;
+  endfunction
+
+  // port monitor of configuration writes and STATUS reads
+  bit     status_read_open = 1'b0;
+  longint status_read_edge_ps = 0;
+
+  always @(posedge ctl_clk) begin
+    if (host_awvalid === 1'b1 && host_awready === 1'b1 && host_wvalid === 1'b1 && host_wready === 1'b1
+        && host_wstrb == 4'hF) begin
+      if (host_awaddr[15:2] == RegCtrl[15:2]) begin
+        config_written(now_ps() - ctl_period_ps, host_wdata[0]);
+      end else if (host_awaddr[15:2] == RegNcoStep[15:2]) begin
+        config_written(now_ps() - ctl_period_ps, run_register);
+      end
+    end
+    if (host_rvalid === 1'b1 && host_rready === 1'b1 && status_read_open) begin
+      status_read_open = 1'b0;
+      if (host_rresp == Okay) begin
+        config_status_seen(status_read_edge_ps, host_rdata[3]);
+      end
+    end
+    if (host_arvalid === 1'b1 && host_arready === 1'b1) begin
+      status_read_open = host_araddr[15:2] == RegStatus[15:2];
+      status_read_edge_ps = now_ps() - ctl_period_ps;
+    end
+    if (reset_raw[Ctl]) begin
+      status_read_open = 1'b0;
+    end
+  end
+
   // STATUS bit 5, loop settings pending, is high while the registers differ from the copy. Each
   // read is judged once every take before it is known.
   typedef struct {
@@ -222,33 +360,97 @@
   status_sample_t status_samples [$];
   longint         status_checked = 0;
   longint         status_high = 0;
+  longint         status_following = 0;
+  longint         status_held = 0;
+
+  // what the last judgement rested on: a sure follow (with its latest start), or a stop whose
+  // following cannot have started yet
+  longint judged_bound_ps;
+  bit     judged_stopped;
 
   // the bit as the rule gives it at this edge: 0, 1, or -1 where the model cannot tell
   function automatic int pending_expected(input longint edge_ps);
     setting_t copies [$];
     setting_t registers;
+    longint sure_ps;
+    longint cap_ps;
+    bit any_sure;
     bit differs;
     bit same;
+    judged_bound_ps = -1;
+    judged_stopped = 1'b0;
     if (reset_overlaps(Core, edge_ps - 4 * core_period_ps, edge_ps + 40 * core_period_ps)) begin
       return -1;
     end
-    for (int j = copy_loads.size() - 1; j >= 0; j--) begin
-      take_t load;
-      bit interval;
-      load = copy_loads[j];
-      interval = !take_known(load);
-      if (applies(load.exact_ps, edge_ps)) begin
-        setting_add(copies, setting_at(load.exact_ps));
-      end
-      if (interval && applies(load.early_ps, edge_ps)) begin
-        settings_over(load.early_ps, load.late_ps < edge_ps - core_period_ps ? load.late_ps : edge_ps - core_period_ps,
-                      copies);
+    cap_ps = edge_ps - core_period_ps;
+
+    // A load is sure when it has surely happened before the edge. The copy holds the value of the
+    // latest load, so every load that may come after the earliest time of the latest sure one counts.
+    sure_ps = -1;
+    any_sure = 1'b0;
+    for (int pass = 0; pass < 2; pass++) begin
+      foreach (copy_loads[j]) begin
+        take_t load;
+        bit interval;
+        bit sure;
+        longint low;
+        longint high;
+        load = copy_loads[j];
+        interval = !take_known(load);
+        low = interval ? load.early_ps : load.exact_ps;
+        if (!applies(low, edge_ps)) begin
+          continue;
+        end
+        sure = applies(load.exact_ps, edge_ps) && (!interval || applies(load.late_ps, edge_ps));
+        high = applies(load.exact_ps, edge_ps) ? load.exact_ps : (load.late_ps < cap_ps ? load.late_ps : cap_ps);
+        if (pass == 0) begin
+          if (sure && low > sure_ps) begin
+            sure_ps = low;
+            any_sure = 1'b1;
+          end
+        end else if (high >= sure_ps) begin
+          if (applies(load.exact_ps, edge_ps)) begin
+            setting_add(copies, setting_at(load.exact_ps));
+          end
+          if (interval) begin
+            settings_over(load.early_ps, load.late_ps < cap_ps ? load.late_ps : cap_ps, copies);
+          end
+        end
       end
-      if (applies(load.exact_ps, edge_ps) && (!interval || applies(load.late_ps, edge_ps))) begin
-        break;
+      foreach (stops[s]) begin
+        longint earliest;
+        longint latest;
+        longint high;
+        longint low;
+        bit sure;
+        if (stops[s].first_ps > cap_ps || stops[s].end_late_ps < stops[s].first_ps) begin
+          continue;
+        end
+        earliest = follow_earliest(stops[s]);
+        latest = follow_latest(stops[s]);
+        if (!applies(earliest, edge_ps) || stops[s].end_late_ps < earliest) begin
+          if (pass == 1 && stops[s].end_late_ps > cap_ps) begin
+            judged_stopped = 1'b1;
+          end
+          continue;
+        end
+        high = stops[s].end_late_ps < cap_ps ? stops[s].end_late_ps : cap_ps;
+        sure = latest <= cap_ps && latest <= stops[s].end_early_ps;
+        low = sure ? (stops[s].end_early_ps < cap_ps ? stops[s].end_early_ps : cap_ps) : earliest;
+        if (pass == 0) begin
+          if (sure && low > sure_ps) begin
+            sure_ps = low;
+            any_sure = 1'b1;
+          end
+        end else if (high >= sure_ps) begin
+          settings_over(low, high, copies);
+          if (sure && stops[s].end_late_ps > cap_ps) begin
+            judged_bound_ps = latest;
+          end
+        end
       end
     end
-    if (copies.size() == 0) begin
+    if (!any_sure || copies.size() == 0) begin
       return -1;
     end
     registers = setting_at(edge_ps);
@@ -277,10 +479,25 @@
       end
       status_checked++;
       status_high += status_samples[i].pending;
+      if (judged_bound_ps >= 0 && expected == 0) begin
+        status_following++;
+      end
+      if (judged_stopped && expected == 1) begin
+        status_held++;
+      end
       if (expected != int'(status_samples[i].pending)) begin
-        fail($sformatf("STATUS read at %0d ps: loop settings pending reads %0d, the rule gives %0d (registers %s)",
-                       status_samples[i].edge_ps, status_samples[i].pending, expected,
-                       setting_text(setting_at(status_samples[i].edge_ps))));
+        if (judged_bound_ps >= 0 && expected == 0) begin
+          fail($sformatf("STATUS read at %0d ps: loop settings pending still high %0d core cycles after the copy must follow (registers %s)",
+                         status_samples[i].edge_ps, (status_samples[i].edge_ps - judged_bound_ps) / core_period_ps,
+                         setting_text(setting_at(status_samples[i].edge_ps))));
+        end else if (judged_stopped && expected == 1) begin
+          fail($sformatf("STATUS read at %0d ps: loop settings pending fell while the block was stopped but a record could still be captured or the wait had not passed (registers %s)",
+                         status_samples[i].edge_ps, setting_text(setting_at(status_samples[i].edge_ps))));
+        end else begin
+          fail($sformatf("STATUS read at %0d ps: loop settings pending reads %0d, the rule gives %0d (registers %s)",
+                         status_samples[i].edge_ps, status_samples[i].pending, expected,
+                         setting_text(setting_at(status_samples[i].edge_ps))));
+        end
       end
     end
     status_samples.delete();
diff -ru a/tb/psync_tb_tests.svh b/tb/psync_tb_tests.svh
--- a/tb/psync_tb_tests.svh
+++ b/tb/psync_tb_tests.svh
@@ -33,8 +33,11 @@
       end
       Ctl: begin
         ctl_reset_model();
+        stop_end(now_ps(), now_ps() + (SyncStages + 2) * ctl_period_ps);
       end
       Smp: begin
+        stop_end(now_ps(), now_ps() + (SyncStages + 1) * smp_period_ps + 4 * core_period_ps);
+        stop_begin(now_ps() + core_period_ps, Never, 1'b0);
         link_counter_stop();
         link_restart();
         drops_low = 0;
@@ -63,6 +66,18 @@
     if (domain == Smp && ctrl_shadow[0]) begin
       link_counter_start();
     end
+
+    // stops: the writer comes back up, and the configuration is sent again after an smp or ctl reset
+    if (domain == Smp) begin
+      stop_end(now_ps(), now_ps() + (SyncStages + 1) * smp_period_ps + 4 * core_period_ps);
+      if (!run_register) begin
+        stop_begin(now_ps() + core_period_ps, Never, 1'b1);
+      end
+    end
+    if (domain == Ctl) begin
+      run_register = 1'b0;
+      stop_begin(now_ps() + core_period_ps, Never, 1'b1);
+    end
     if (domain == Ctl && ctl_reset_loose) begin
       content_loose_until_ps = now_ps() + 300 * core_period_ps;
     end
