// Loop settings over time, and the settings that each record uses

  // A write or a ctl reset changes LOOP_GAIN or CTRL.loop_enable at a ctl edge. A core flop that
  // samples them at that same edge still sees the old value, so a change applies from the next
  // core edge on.
  typedef struct {
    longint edge_ps;
    bit     has_enable;
    bit     enable;
    bit     has_gains;
    int     kp;
    int     ki;
  } setting_change_t;

  typedef struct {
    bit enable;
    int kp;
    int ki;
  } setting_t;

  setting_change_t setting_changes [$];
  setting_t        setting_base = '{enable: 1'b0, kp: 2, ki: 6};

  // Beam 0 of a record taken at edge T is on the port at T + TakeToOffer while wgt_ready stays
  // high, and the filter's second cycle ends at T + GainCycles.
  localparam int TakeToOffer = 19;
  localparam int GainCycles = 9;
  localparam int RecordSpacing = 8;
  localparam int HeldRecords = 3;

  function automatic void setting_insert(input setting_change_t change);
    int position;
    position = setting_changes.size();
    while (position > 0 && setting_changes[position - 1].edge_ps > change.edge_ps) begin
      position--;
    end
    setting_changes.insert(position, change);
  endfunction

  function automatic void gains_changed(input longint edge_ps, input int kp, input int ki);
    setting_change_t change;
    change = '{edge_ps: edge_ps, has_enable: 1'b0, enable: 1'b0, has_gains: 1'b1, kp: kp, ki: ki};
    setting_insert(change);
  endfunction

  function automatic void enable_changed(input longint edge_ps, input bit enable);
    setting_change_t change;
    change = '{edge_ps: edge_ps, has_enable: 1'b1, enable: enable, has_gains: 1'b0, kp: 0, ki: 0};
    setting_insert(change);
  endfunction

  // ctl reset, at the edge that clears its registers
  function automatic void settings_reset();
    setting_change_t change;
    change = '{edge_ps: now_ps(), has_enable: 1'b1, enable: 1'b0, has_gains: 1'b1, kp: 2, ki: 6};
    setting_insert(change);
  endfunction

  function automatic bit applies(input longint change_ps, input longint edge_ps);
    return change_ps < edge_ps - core_period_ps / 4;
  endfunction

  // the registers as a core flop samples them at this edge
  function automatic setting_t setting_at(input longint edge_ps);
    setting_t value;
    bit enable_found;
    bit gains_found;
    value = setting_base;
    enable_found = 1'b0;
    gains_found = 1'b0;
    for (int j = setting_changes.size() - 1; j >= 0 && !(enable_found && gains_found); j--) begin
      if (!applies(setting_changes[j].edge_ps, edge_ps)) begin
        continue;
      end
      if (setting_changes[j].has_enable && !enable_found) begin
        value.enable = setting_changes[j].enable;
        enable_found = 1'b1;
      end
      if (setting_changes[j].has_gains && !gains_found) begin
        value.kp = setting_changes[j].kp;
        value.ki = setting_changes[j].ki;
        gains_found = 1'b1;
      end
    end
    return value;
  endfunction

  // every value a flop may sample at some edge from first_ps to last_ps
  function automatic void settings_over(input longint first_ps, input longint last_ps, ref setting_t found [$]);
    setting_t value;
    value = setting_at(first_ps);
    setting_add(found, value);
    for (int j = setting_changes.size() - 1; j >= 0 && !applies(setting_changes[j].edge_ps, first_ps); j--) begin
      if (applies(setting_changes[j].edge_ps, last_ps + 1)) begin
        value = setting_at(setting_changes[j].edge_ps + core_period_ps);
        setting_add(found, value);
      end
    end
  endfunction

  function automatic void setting_add(ref setting_t found [$], input setting_t value);
    foreach (found[k]) begin
      if (found[k] == value) begin
        return;
      end
    end
    found.push_back(value);
  endfunction

  // Port monitor: a register write is seen one ctl cycle after the edge that made it
  always @(posedge ctl_clk) begin
    if (host_awvalid === 1'b1 && host_awready === 1'b1 && host_wvalid === 1'b1 && host_wready === 1'b1
        && host_wstrb == 4'hF) begin
      if (host_awaddr[15:2] == RegLoopGain[15:2]) begin
        gains_changed(now_ps() - ctl_period_ps, int'(host_wdata[3:0]), int'(host_wdata[11:8]));
      end else if (host_awaddr[15:2] == RegCtrl[15:2]) begin
        enable_changed(now_ps() - ctl_period_ps, host_wdata[1]);
      end
    end
  end

  // When a record was taken, from the port: exactly at exact_ps, or at some edge from early_ps to
  // late_ps when wgt_ready went low after an earlier take and held its beam 0 back. A stall holds
  // at most three records in the weight unit, the one at the port and two behind it in the line
  // buffer, so the fourth record offered after wgt_ready was low was taken after that.
  typedef struct {
    longint exact_ps;
    longint early_ps;
    longint late_ps;
  } take_t;

  longint take_floor_ps = 0;

  function automatic take_t take_window(input longint write_ps, input longint offer_ps, input longint ready_low_ps,
                                        input int offers_since_low);
    take_t take;
    longint low;
    take.exact_ps = offer_ps - TakeToOffer * core_period_ps;
    low = take_floor_ps;
    if (write_ps > low) begin
      low = write_ps;
    end
    if (reset_clear_ps[Core] > low) begin
      low = reset_clear_ps[Core];
    end
    take.early_ps = low;
    take.late_ps = offers_since_low > HeldRecords ? -1 : ready_low_ps + 2 * core_period_ps;
    if (take.late_ps > take.exact_ps - core_period_ps) begin
      take.late_ps = take.exact_ps - core_period_ps;
    end
    return take;
  endfunction

  function automatic bit take_known(input take_t take);
    return take.late_ps < take.early_ps;
  endfunction

  function automatic longint take_earliest(input take_t take);
    return take_known(take) ? take.exact_ps : take.early_ps;
  endfunction

  // values of the registers that a flop loading `delay` cycles after the take may see
  function automatic void settings_at_take(input take_t take, input int delay, ref setting_t found [$]);
    longint shift;
    shift = longint'(delay) * core_period_ps;
    setting_add(found, setting_at(take.exact_ps + shift));
    if (!take_known(take)) begin
      settings_over(take.early_ps + shift, take.late_ps + shift, found);
    end
  endfunction

  // The core's epoch copy of the settings loads at each element-0 take and in every cycle of a
  // core reset, and every record of an epoch uses the copy that its element-0 take loaded
  take_t copy_loads [$];

  function automatic void copy_loaded(input take_t load);
    int position;
    position = copy_loads.size();
    while (position > 0 && copy_loads[position - 1].exact_ps > load.exact_ps) begin
      position--;
    end
    copy_loads.insert(position, load);
  endfunction

  // last load of a core reset, at the edge before the testbench sees the reset clear
  function automatic void copy_reset_loaded();
    take_t load;
    load.exact_ps = now_ps() - core_period_ps;
    load.early_ps = now_ps() - 2 * core_period_ps;
    load.late_ps = now_ps();
    copy_loaded(load);
  endfunction

  function automatic void record_settings(input int elem, input take_t take, ref setting_t choices [$]);
    if (elem == 0 || copy_loads.size() == 0) begin
      settings_at_take(take, 0, choices);
    end else begin
      settings_at_take(copy_loads[copy_loads.size() - 1], 0, choices);
    end
  endfunction

  longint epoch_starts [$];

  function automatic void record_taken(input int elem, input take_t take);
    take_floor_ps = take_earliest(take) + RecordSpacing * core_period_ps;
    take_noted(take);
    if (elem == 0) begin
      copy_loaded(take);
      if (take_known(take)) begin
        epoch_starts.push_back(take.exact_ps);
      end
    end
  endfunction

  // From release 1.6 the copy also follows the registers, loading at every core edge, while the
  // block is stopped and drained. Stopped means run 0 with the smp handshake complete, or the
  // record writer down. The core first sees the block stopped at some edge E0, and the copy follows
  // from E0 + StopWait on, but not before the last record taken has passed its state capture.
  // The ports give E0 only within bounds. A STATUS read at ctl edge S shows bit 3 as it stood in
  // the ctl cycle before S, and the core sees a change of it at the next core edge. So E0 is at
  // least S + 1 core cycle after the last read with bit 3 high, and at most S - 1 for the first
  // read with it low. A configuration write (CTRL or NCO_STEP) makes the handshake pending at
  // its edge, which ends the following there.
  localparam int StopWait = 12;

  typedef struct {
    longint first_ps;
    longint last_ps;
    longint end_early_ps;
    longint end_late_ps;
    bit     handshake;
  } stop_t;

  stop_t  stops [$];
  longint stop_earliest [$];
  longint stop_latest [$];
  bit     run_register = 1'b0;
  longint takes_early [$];
  longint takes_late [$];

  function automatic bit stop_open();
    return stops.size() > 0 && stops[stops.size() - 1].end_late_ps == Never;
  endfunction

  function automatic void stop_begin(input longint first_ps, input longint last_ps, input bit handshake);
    stop_t stop;
    stop = '{first_ps: first_ps, last_ps: last_ps, end_early_ps: Never, end_late_ps: Never, handshake: handshake};
    stops.push_back(stop);
  endfunction

  function automatic void stop_end(input longint early_ps, input longint late_ps);
    if (stop_open()) begin
      stops[stops.size() - 1].end_early_ps = early_ps;
      stops[stops.size() - 1].end_late_ps = late_ps;
    end
  endfunction

  longint config_write_ps = 0;

  function automatic void config_written(input longint edge_ps, input bit run);
    config_write_ps = edge_ps;
    stop_end(edge_ps, edge_ps);
    run_register = run;
    if (!run) begin
      stop_begin(edge_ps + core_period_ps, Never, 1'b1);
    end
  endfunction

  // A core reset clears the count of stopped cycles, which starts again as the reset ends
  function automatic void core_reset_stop();
    stop_t last;
    if (!stop_open()) begin
      return;
    end
    last = stops[stops.size() - 1];
    stop_end(now_ps() - 2 * core_period_ps, now_ps());
    stop_begin(now_ps() - 2 * core_period_ps, last.last_ps == Never ? Never : now_ps() + 2 * core_period_ps,
               last.handshake);
  endfunction

  // STATUS bit 3 as a read at this edge saw it
  function automatic void config_status_seen(input longint edge_ps, input bit pending);
    int last;
    if (!stop_open()) begin
      return;
    end
    last = stops.size() - 1;
    if (!stops[last].handshake || stops[last].last_ps != Never || edge_ps <= stops[last].first_ps + ctl_period_ps) begin
      return;
    end
    if (pending) begin
      stops[last].first_ps = edge_ps + core_period_ps;
    end else begin
      stops[last].last_ps = edge_ps - core_period_ps;
    end
  endfunction

  // Records taken while the copy might follow. A capture comes 3 or 4 cycles after the take, and
  // the read side is drained from the cycle after it.
  function automatic void take_noted(input take_t take);
    takes_early.push_back(take_earliest(take));
    takes_late.push_back(take.exact_ps);
  endfunction

  function automatic longint follow_earliest(input stop_t stop);
    longint first;
    first = stop.first_ps + StopWait * core_period_ps;
    foreach (takes_early[k]) begin
      if (takes_early[k] < stop.end_late_ps && takes_early[k] + 4 * core_period_ps > first) begin
        first = takes_early[k] + 4 * core_period_ps;
      end
    end
    return first;
  endfunction

  function automatic longint follow_latest(input stop_t stop);
    longint last;
    if (stop.last_ps == Never) begin
      return Never;
    end
    last = stop.last_ps + StopWait * core_period_ps;
    foreach (takes_late[k]) begin
      if (takes_late[k] < stop.end_late_ps && takes_late[k] + 5 * core_period_ps > last) begin
        last = takes_late[k] + 5 * core_period_ps;
      end
    end
    return last;
  endfunction

  // port monitor of configuration writes and STATUS reads
  bit     status_read_open = 1'b0;
  longint status_read_edge_ps = 0;

  always @(posedge ctl_clk) begin
    if (host_awvalid === 1'b1 && host_awready === 1'b1 && host_wvalid === 1'b1 && host_wready === 1'b1
        && host_wstrb == 4'hF) begin
      if (host_awaddr[15:2] == RegCtrl[15:2]) begin
        config_written(now_ps() - ctl_period_ps, host_wdata[0]);
      end else if (host_awaddr[15:2] == RegNcoStep[15:2]) begin
        config_written(now_ps() - ctl_period_ps, run_register);
      end
    end
    if (host_rvalid === 1'b1 && host_rready === 1'b1 && status_read_open) begin
      status_read_open = 1'b0;
      if (host_rresp == Okay) begin
        config_status_seen(status_read_edge_ps, host_rdata[3]);
      end
    end
    if (host_arvalid === 1'b1 && host_arready === 1'b1) begin
      status_read_open = host_araddr[15:2] == RegStatus[15:2];
      status_read_edge_ps = now_ps() - ctl_period_ps;
    end
    if (reset_raw[Ctl]) begin
      status_read_open = 1'b0;
    end
  end

  // STATUS bit 5, loop settings pending, is high while the registers differ from the copy. Each
  // read is judged once every take before it is known.
  typedef struct {
    longint edge_ps;
    bit     pending;
    bit     strict;
  } status_sample_t;

  status_sample_t status_samples [$];
  longint         status_checked = 0;
  longint         status_high = 0;
  longint         status_following = 0;
  longint         status_held = 0;

  // what the last judgement rested on: a sure follow (with its latest start), or a stop whose
  // following cannot have started yet
  longint judged_bound_ps;
  bit     judged_stopped;

  // the bit as the rule gives it at this edge: 0, 1, or -1 where the model cannot tell
  function automatic int pending_expected(input longint edge_ps);
    setting_t copies [$];
    setting_t registers;
    longint sure_ps;
    longint cap_ps;
    bit any_sure;
    bit differs;
    bit same;
    judged_bound_ps = -1;
    judged_stopped = 1'b0;
    if (reset_overlaps(Core, edge_ps - 4 * core_period_ps, edge_ps + 40 * core_period_ps)) begin
      return -1;
    end
    cap_ps = edge_ps - core_period_ps;

    // A load is sure when it has surely happened before the edge. The copy holds the value of the
    // latest load, so every load that may come after the earliest time of the latest sure one counts.
    sure_ps = -1;
    any_sure = 1'b0;
    for (int pass = 0; pass < 2; pass++) begin
      foreach (copy_loads[j]) begin
        take_t load;
        bit interval;
        bit sure;
        longint low;
        longint high;
        load = copy_loads[j];
        interval = !take_known(load);
        low = interval ? load.early_ps : load.exact_ps;
        if (!applies(low, edge_ps)) begin
          continue;
        end
        sure = applies(load.exact_ps, edge_ps) && (!interval || applies(load.late_ps, edge_ps));
        high = applies(load.exact_ps, edge_ps) ? load.exact_ps : (load.late_ps < cap_ps ? load.late_ps : cap_ps);
        if (pass == 0) begin
          if (sure && low > sure_ps) begin
            sure_ps = low;
            any_sure = 1'b1;
          end
        end else if (high >= sure_ps) begin
          if (applies(load.exact_ps, edge_ps)) begin
            setting_add(copies, setting_at(load.exact_ps));
          end
          if (interval) begin
            settings_over(load.early_ps, load.late_ps < cap_ps ? load.late_ps : cap_ps, copies);
          end
        end
      end
      foreach (stops[s]) begin
        longint earliest;
        longint latest;
        longint high;
        longint low;
        bit sure;
        if (stops[s].first_ps > cap_ps || stops[s].end_late_ps < stops[s].first_ps) begin
          continue;
        end
        earliest = stop_earliest[s];
        latest = stop_latest[s];
        if (!applies(earliest, edge_ps) || stops[s].end_late_ps < earliest) begin
          if (pass == 1 && stops[s].end_late_ps > cap_ps) begin
            judged_stopped = 1'b1;
          end
          continue;
        end
        high = stops[s].end_late_ps < cap_ps ? stops[s].end_late_ps : cap_ps;
        sure = latest <= cap_ps && latest <= stops[s].end_early_ps;
        low = sure ? (stops[s].end_early_ps < cap_ps ? stops[s].end_early_ps : cap_ps) : earliest;
        if (pass == 0) begin
          if (sure && low > sure_ps) begin
            sure_ps = low;
            any_sure = 1'b1;
          end
        end else if (high >= sure_ps) begin
          settings_over(low, high, copies);
          if (sure && stops[s].end_late_ps > cap_ps) begin
            judged_bound_ps = latest;
          end
        end
      end
    end
    if (!any_sure || copies.size() == 0) begin
      return -1;
    end
    registers = setting_at(edge_ps);
    differs = 1'b0;
    same = 1'b0;
    foreach (copies[k]) begin
      if (copies[k] == registers) begin
        same = 1'b1;
      end else begin
        differs = 1'b1;
      end
    end
    return (differs && same) ? -1 : int'(differs);
  endfunction

  function automatic void check_status_samples();
    stop_earliest.delete();
    stop_latest.delete();
    foreach (stops[s]) begin
      stop_earliest.push_back(follow_earliest(stops[s]));
      stop_latest.push_back(follow_latest(stops[s]));
    end
    foreach (status_samples[i]) begin
      int expected;
      expected = pending_expected(status_samples[i].edge_ps);
      if (expected < 0) begin
        if (status_samples[i].strict) begin
          fail($sformatf("STATUS read at %0d ps: the model cannot tell whether loop settings are pending",
                         status_samples[i].edge_ps));
        end
        continue;
      end
      status_checked++;
      status_high += status_samples[i].pending;
      if (judged_bound_ps >= 0 && expected == 0) begin
        status_following++;
      end
      if (judged_stopped && expected == 1) begin
        status_held++;
      end
      if (expected != int'(status_samples[i].pending)) begin
        if (judged_bound_ps >= 0 && expected == 0) begin
          fail($sformatf("STATUS read at %0d ps: loop settings pending still high %0d core cycles after the copy must follow (registers %s)",
                         status_samples[i].edge_ps, (status_samples[i].edge_ps - judged_bound_ps) / core_period_ps,
                         setting_text(setting_at(status_samples[i].edge_ps))));
        end else if (judged_stopped && expected == 1) begin
          fail($sformatf("STATUS read at %0d ps: loop settings pending fell while the block was stopped but a record could still be captured or the wait had not passed (registers %s)",
                         status_samples[i].edge_ps, setting_text(setting_at(status_samples[i].edge_ps))));
        end else begin
          fail($sformatf("STATUS read at %0d ps: loop settings pending reads %0d, the rule gives %0d (registers %s)",
                         status_samples[i].edge_ps, status_samples[i].pending, expected,
                         setting_text(setting_at(status_samples[i].edge_ps))));
        end
      end
    end
    status_samples.delete();
  endfunction

  function automatic string setting_text(input setting_t value);
    return $sformatf("loop_enable %0d, kp_shift %0d, ki_shift %0d", value.enable, value.kp, value.ki);
  endfunction

  // Strict checking for the runs that time writes against records: every record is checked exactly,
  // under exactly one setting
  bit     settings_strict = 1'b0;
  longint strict_records = 0;
  longint strict_told_apart = 0;

  // the record's update would differ under a setting in force within a few cycles of the one it used
  function automatic void count_told_apart(input loop_state_t state, input int measured, input int gap,
                                           input setting_t used, input take_t take);
    setting_t near [$];
    longint centre;
    loop_result_t result;
    centre = take.exact_ps;
    settings_over(centre - 16 * core_period_ps, centre + (GainCycles + 16) * core_period_ps, near);
    result = loop_update(state, measured, gap, used.enable, used.kp, used.ki);
    foreach (near[k]) begin
      loop_result_t other;
      other = loop_update(state, measured, gap, near[k].enable, near[k].kp, near[k].ki);
      if (other.angle != result.angle || other.write != result.write
          || (result.write && (other.phase != result.phase || other.frequency != result.frequency))) begin
        strict_told_apart++;
        return;
      end
    end
  endfunction

