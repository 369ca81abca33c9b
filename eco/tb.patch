diff -ruN a/tb/psync_tb_records.svh b/tb/psync_tb_records.svh
--- a/tb/psync_tb_records.svh
+++ b/tb/psync_tb_records.svh
@@ -1029,7 +1029,7 @@
     return matched;
   endfunction
 
-  // a record that fits none of its rule's settings: which setting near its take does it fit
+  // a record that fits none of its epoch's settings: which setting near its take does it fit
   function automatic void diagnose_setting(input record_t record, input output_t out, input loop_state_t state,
                                            input int measured, input int set, input take_t take,
                                            input setting_t expected);
@@ -1044,7 +1044,7 @@
         end
         result = loop_update(state, measured, gap, near[k].enable, near[k].kp, near[k].ki);
         if (weights_exact(out, record.serial, set, result.angle, 1'b0, chosen)) begin
-          fail($sformatf("record %0d (element %0d, epoch %0d, taken at %0d ps) used %s where the rule gives %s",
+          fail($sformatf("split epoch: record %0d (element %0d, epoch %0d, taken at %0d ps) used %s where its epoch's copy holds %s",
                          record.serial, record.elem, record.epoch, take.exact_ps, setting_text(near[k]),
                          setting_text(expected)));
           return;
diff -ruN a/tb/psync_tb_resets.svh b/tb/psync_tb_resets.svh
--- a/tb/psync_tb_resets.svh
+++ b/tb/psync_tb_resets.svh
@@ -62,6 +62,9 @@
       end
     end else if (reset_settling[domain]) begin
       if (reset_edges[domain] >= SyncStages + 1) begin
+        if (domain == Core) begin
+          copy_reset_loaded();
+        end
         logic_reset[domain] = 1'b0;
         reset_settling[domain] = 1'b0;
         reset_clear_ps[domain] = now_ps();
diff -ruN a/tb/psync_tb_settings.svh b/tb/psync_tb_settings.svh
--- a/tb/psync_tb_settings.svh
+++ b/tb/psync_tb_settings.svh
@@ -22,7 +22,7 @@
   setting_t        setting_base = '{enable: 1'b0, kp: 2, ki: 6};
 
   // Beam 0 of a record taken at edge T is on the port at T + TakeToOffer while wgt_ready stays
-  // high, and the filter's second cycle, which reads the gains in release 1.0, ends at T + GainCycles.
+  // high, and the filter's second cycle ends at T + GainCycles.
   localparam int TakeToOffer = 19;
   localparam int GainCycles = 9;
   localparam int RecordSpacing = 8;
@@ -169,20 +169,33 @@
     end
   endfunction
 
-  // Release 1.0: a record uses loop_enable at its take and the gains at its second filter cycle
+  // The core's epoch copy of the settings loads at each element-0 take and in every cycle of a
+  // core reset, and every record of an epoch uses the copy that its element-0 take loaded
+  take_t copy_loads [$];
+
+  function automatic void copy_loaded(input take_t load);
+    int position;
+    position = copy_loads.size();
+    while (position > 0 && copy_loads[position - 1].exact_ps > load.exact_ps) begin
+      position--;
+    end
+    copy_loads.insert(position, load);
+  endfunction
+
+  // last load of a core reset, at the edge before the testbench sees the reset clear
+  function automatic void copy_reset_loaded();
+    take_t load;
+    load.exact_ps = now_ps() - core_period_ps;
+    load.early_ps = now_ps() - 2 * core_period_ps;
+    load.late_ps = now_ps();
+    copy_loaded(load);
+  endfunction
+
   function automatic void record_settings(input int elem, input take_t take, ref setting_t choices [$]);
-    setting_t enables [$];
-    setting_t gains [$];
-    settings_at_take(take, 0, enables);
-    settings_at_take(take, GainCycles, gains);
-    foreach (enables[e]) begin
-      foreach (gains[g]) begin
-        setting_t choice;
-        choice.enable = enables[e].enable;
-        choice.kp = gains[g].kp;
-        choice.ki = gains[g].ki;
-        setting_add(choices, choice);
-      end
+    if (elem == 0 || copy_loads.size() == 0) begin
+      settings_at_take(take, 0, choices);
+    end else begin
+      settings_at_take(copy_loads[copy_loads.size() - 1], 0, choices);
     end
   endfunction
 
@@ -190,9 +203,87 @@
 
   function automatic void record_taken(input int elem, input take_t take);
     take_floor_ps = take_earliest(take) + RecordSpacing * core_period_ps;
-    if (elem == 0 && take_known(take)) begin
-      epoch_starts.push_back(take.exact_ps);
+    if (elem == 0) begin
+      copy_loaded(take);
+      if (take_known(take)) begin
+        epoch_starts.push_back(take.exact_ps);
+      end
+    end
+  endfunction
+
+  // STATUS bit 5, loop settings pending, is high while the registers differ from the copy. Each
+  // read is judged once every take before it is known.
+  typedef struct {
+    longint edge_ps;
+    bit     pending;
+    bit     strict;
+  } status_sample_t;
+
+  status_sample_t status_samples [$];
+  longint         status_checked = 0;
+  longint         status_high = 0;
+
+  // the bit as the rule gives it at this edge: 0, 1, or -1 where the model cannot tell
+  function automatic int pending_expected(input longint edge_ps);
+    setting_t copies [$];
+    setting_t registers;
+    bit differs;
+    bit same;
+    if (reset_overlaps(Core, edge_ps - 4 * core_period_ps, edge_ps + 40 * core_period_ps)) begin
+      return -1;
+    end
+    for (int j = copy_loads.size() - 1; j >= 0; j--) begin
+      take_t load;
+      bit interval;
+      load = copy_loads[j];
+      interval = !take_known(load);
+      if (applies(load.exact_ps, edge_ps)) begin
+        setting_add(copies, setting_at(load.exact_ps));
+      end
+      if (interval && applies(load.early_ps, edge_ps)) begin
+        settings_over(load.early_ps, load.late_ps < edge_ps - core_period_ps ? load.late_ps : edge_ps - core_period_ps,
+                      copies);
+      end
+      if (applies(load.exact_ps, edge_ps) && (!interval || applies(load.late_ps, edge_ps))) begin
+        break;
+      end
+    end
+    if (copies.size() == 0) begin
+      return -1;
+    end
+    registers = setting_at(edge_ps);
+    differs = 1'b0;
+    same = 1'b0;
+    foreach (copies[k]) begin
+      if (copies[k] == registers) begin
+        same = 1'b1;
+      end else begin
+        differs = 1'b1;
+      end
+    end
+    return (differs && same) ? -1 : int'(differs);
+  endfunction
+
+  function automatic void check_status_samples();
+    foreach (status_samples[i]) begin
+      int expected;
+      expected = pending_expected(status_samples[i].edge_ps);
+      if (expected < 0) begin
+        if (status_samples[i].strict) begin
+          fail($sformatf("STATUS read at %0d ps: the model cannot tell whether loop settings are pending",
+                         status_samples[i].edge_ps));
+        end
+        continue;
+      end
+      status_checked++;
+      status_high += status_samples[i].pending;
+      if (expected != int'(status_samples[i].pending)) begin
+        fail($sformatf("STATUS read at %0d ps: loop settings pending reads %0d, the rule gives %0d (registers %s)",
+                       status_samples[i].edge_ps, status_samples[i].pending, expected,
+                       setting_text(setting_at(status_samples[i].edge_ps))));
+      end
     end
+    status_samples.delete();
   endfunction
 
   function automatic string setting_text(input setting_t value);
diff -ruN a/tb/psync_tb_tests.svh b/tb/psync_tb_tests.svh
--- a/tb/psync_tb_tests.svh
+++ b/tb/psync_tb_tests.svh
@@ -4,6 +4,7 @@
   bit [31:0] nco_setting = 32'h0;
   bit        traffic_paused = 1'b0;
   int        last_window_write = -1;
+  bit        ctl_reset_loose = 1'b1;
 
   // what each reset does to the testbench's models
   function automatic void reset_asserted_hook(input int domain);
@@ -15,6 +16,7 @@
           end
           pending[j].optional = 1'b1;
         end
+        copy_cut_short();
         history_tracking = 1'b0;
         for (int a = 0; a < 512; a++) begin
           for (int i = 0; i < weight_versions[a].size(); i++) begin
@@ -61,8 +63,10 @@
     if (domain == Smp && ctrl_shadow[0]) begin
       link_counter_start();
     end
-    if (domain == Ctl) begin
+    if (domain == Ctl && ctl_reset_loose) begin
       content_loose_until_ps = now_ps() + 300 * core_period_ps;
+    end
+    if (domain == Ctl) begin
       tracking_stop_ps = now_ps() + 2000000;
     end
   endfunction
@@ -76,6 +80,9 @@
       return;
     end
     settings_over(now_ps() - 40 * core_period_ps, now_ps(), near);
+    if (copy_loads.size() > 0) begin
+      settings_at_take(copy_loads[copy_loads.size() - 1], 0, near);
+    end
     measured = measure(record.i_value, record.q_value);
     states = loop_alternatives[record.elem];
     foreach (states[s]) begin
@@ -98,12 +105,29 @@
     end
   endfunction
 
+  // an element-0 record that a core reset cuts short may have loaded the copy at any edge since
+  // its write
+  function automatic void copy_cut_short();
+    foreach (pending[j]) begin
+      if (pending[j].elem == 0 && pending[j].write_ps < now_ps()) begin
+        take_t load;
+        load.exact_ps = now_ps();
+        load.early_ps = pending[j].write_ps;
+        load.late_ps = now_ps();
+        copy_loaded(load);
+        return;
+      end
+    end
+  endfunction
+
   // ctl registers return to their reset values, and smp is sent run 0 and link 0
   function automatic void ctl_reset_model();
     kp_shift = 2;
     ki_shift = 6;
     loop_enable = 1'b0;
-    content_loose_until_ps = Never;
+    if (ctl_reset_loose) begin
+      content_loose_until_ps = Never;
+    end
     optional_until_ps = Never;
     if (active_set == 1 || (set_pending && set_requested == 1)) begin
       set_pending = active_set != 0;
@@ -611,12 +635,7 @@
       choice = random_range(0, 11);
       case (choice)
         0: reg_expect(RegId, {24'h5053_01, 8'(elements)}, 32'hFFFF_FFFF, "ID");
-        1: begin
-          reg_read(RegStatus, data);
-          if (data[31:5] != 0) begin
-            fail($sformatf("STATUS reads %08h", data));
-          end
-        end
+        1: status_read(1'b0, data);
         2: check_time_registers();
         3: begin
           reg_read(RegDropCount, data);
@@ -692,6 +711,7 @@
     stream_stop();
     wait_drained(4000);
     wait (!host_write_busy && !host_read_busy);
+    check_status_samples();
 
     // results and quiet reads
     reg_expect(RegDropCount, 32'h0, 32'hFFFF, "DROP_COUNT after the workload");
@@ -958,6 +978,7 @@
       end
     end
     check_drop_count("at the end");
+    check_status_samples();
     $display("%0d records out, %0d checked exactly, %0d loosely, %0d latencies (worst %0.2f cycles), %0d echoes, %0d measurements",
              records_out, records_checked_exact, records_checked_loose, latency_checked,
              real'(latency_worst_ps) / real'(core_period_ps), link_echo_checked, measurements.size());
@@ -1778,6 +1799,164 @@
     end
   endtask
 
+  // STATUS with bit 5 kept for the model, which judges it at the end of the run
+  task automatic status_read(input bit strict, output bit [31:0] data);
+    host_result_t result;
+    status_sample_t sample;
+    host_read_access(RegStatus, 1'b0, result);
+    data = result.data;
+    if (!result.completed || result.response != Okay) begin
+      if (!reset_overlaps(Ctl, result.issue_ps, now_ps())) begin
+        fail($sformatf("read of STATUS: completed %0d response %0d", result.completed, result.response));
+      end
+      return;
+    end
+    if (data[31:6] != 0) begin
+      fail($sformatf("STATUS reads %08h", data));
+    end
+    sample.edge_ps = result.accept_ps - ctl_period_ps;
+    sample.pending = data[5];
+    sample.strict = strict;
+    status_samples.push_back(sample);
+  endtask
+
+  task automatic status_poll(input int cycles);
+    longint until_ps;
+    bit [31:0] data;
+    until_ps = now_ps() + longint'(cycles) * core_period_ps;
+    while (now_ps() < until_ps) begin
+      status_read(1'b1, data);
+    end
+  endtask
+
+  task automatic gains_write(input int kp, input int ki);
+    kp_shift = kp;
+    ki_shift = ki;
+    reg_write(RegLoopGain, {20'h0, 4'(ki), 4'h0, 4'(kp)});
+  endtask
+
+  function automatic int other_shift(input int current, input int low, input int high);
+    int value;
+    do begin
+      value = random_range(low, high);
+    end while (value == current || value == 2 || value == 6);
+    return value;
+  endfunction
+
+  // The epoch copy of the loop settings: writes at random points of an epoch, a core reset and a
+  // ctl reset inside an epoch, and loop_enable set together with run, with STATUS bit 5 read
+  // throughout
+  task automatic run_loop_epochs();
+    int epoch_cycles;
+    int first;
+    bit [63:0] committed [32];
+    bring_up(0, 32'h0E00_0000 + (random32() & 32'h00FF_FF00), 32'h0001_2000);
+    wait_epochs(2);
+    host_jitter = 1'b0;
+    settings_strict = 1'b1;
+    epoch_cycles = int'(real'(elements * epoch_samples(0)) * real'(smp_period_ps) / real'(core_period_ps)) + 1;
+
+    // port free, each write pending until the next element-0 take, or until a second write puts
+    // back what the copy holds
+    for (int trial = 0; trial < 6; trial++) begin
+      int kp;
+      int ki;
+      core_wait(random_range(0, epoch_cycles));
+      kp = kp_shift;
+      ki = ki_shift;
+      if (trial % 2 == 0) begin
+        gains_write(other_shift(kp_shift, 0, 4), other_shift(ki_shift, 3, 8));
+      end else begin
+        ctrl_write(1'b1, !loop_enable, set_select, 1'b1, epoch_code);
+      end
+      if (trial >= 4) begin
+        status_poll(12);
+        if (trial % 2 == 0) begin
+          gains_write(kp, ki);
+        end else begin
+          ctrl_write(1'b1, !loop_enable, set_select, 1'b1, epoch_code);
+        end
+      end
+      status_poll(epoch_cycles + 100);
+    end
+    if (!loop_enable) begin
+      ctrl_write(1'b1, 1'b1, set_select, 1'b1, epoch_code);
+    end
+
+    // core reset inside an epoch, with a write before it and another while it lasts
+    core_wait(random_range(0, epoch_cycles));
+    gains_write(other_shift(kp_shift, 0, 4), other_shift(ki_shift, 3, 8));
+    status_poll(12);
+    core_wait(50);
+    fork
+      reset_pulse(Core, 2 * CoreResetCycles, longint'(random_range(1, int'(core_period_ps) - 1)));
+      begin
+        core_wait(CoreResetCycles);
+        gains_write(other_shift(kp_shift, 0, 4), other_shift(ki_shift, 3, 8));
+      end
+    join
+    wait_reset_clear(Core);
+    core_wait(6);
+    status_poll(40);
+    gains_write(other_shift(kp_shift, 0, 4), other_shift(ki_shift, 3, 8));
+    status_poll(3 * epoch_cycles);
+
+    // ctl reset inside an epoch of a drain, with the samples stopped
+    wait_epochs(2);
+    stall_until(2 * elements + elements / 2);
+    stream_stop();
+    first = -1;
+    foreach (pending[j]) begin
+      if (first < 0 && j >= HeldRecords && pending[j].elem == 0) begin
+        first = j;
+      end
+    end
+    ready_mode = ReadyHigh;
+    core_wait(RecordSpacing * (first + elements / 2) - 30);
+    @(posedge ctl_clk);
+    #(ctl_period_ps / 2 * 1ps);
+    ctl_reset_loose = 1'b0;
+    reset_pulse(Ctl, CtlResetCycles, ctl_period_ps / 2);
+    wait_reset_clear(Ctl);
+    status_poll(RecordSpacing * elements);
+    wait_drained(6000);
+    ctl_reset_loose = 1'b1;
+
+    // loop_enable set in the write that sets run: the first admitted epoch (gap 31) reloads every
+    // element, element 0 included
+    kp_shift = other_shift(kp_shift, 0, 4);
+    ki_shift = other_shift(ki_shift, 3, 8);
+    reconfigure();
+    load_loop_states();
+    for (int e = 0; e < elements; e++) begin
+      committed[e] = loop_host[e].word;
+    end
+    ctrl_write(1'b1, 1'b1, 1'b0, 1'b1, epoch_code);
+    wait_smp_config();
+    start_tracking();
+    status_poll(epoch_cycles + epoch_cycles / 2);
+    wait_epochs(1);
+    stream_stop();
+    wait_drained(6000);
+    for (int e = 0; e < elements; e++) begin
+      bit [63:0] word;
+      loop_read(e, word);
+      if (word == committed[e]) begin
+        fail($sformatf("element %0d kept its committed loop word through the first epoch after run rose", e));
+      end
+    end
+
+    finish_flow();
+    settings_strict = 1'b0;
+    check_quiet_state("after the epoch copy checks");
+    $display("%0d STATUS reads judged against the epoch copy, %0d of them with loop settings pending",
+             status_checked, status_high);
+    $display("FIGURE loop_status_reads %0d", status_checked);
+    if (status_high < 6 || status_checked - status_high < 6) begin
+      fail($sformatf("STATUS showed loop settings pending in %0d of %0d reads", status_high, status_checked));
+    end
+  endtask
+
   // run selection
   initial begin
     int limit_us;
@@ -1825,6 +2004,7 @@
       "sample_gaps": run_sample_gaps();
       "history_reads": run_history_reads();
       "loop_writes": run_loop_writes();
+      "loop_epochs": run_loop_epochs();
       default: fail($sformatf("no test named %s", test_name));
     endcase
     finish_run();
