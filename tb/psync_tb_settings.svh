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
  // high, and the filter's second cycle, which reads the gains in release 1.0, ends at T + GainCycles.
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

  // Release 1.0: a record uses loop_enable at its take and the gains at its second filter cycle
  function automatic void record_settings(input int elem, input take_t take, ref setting_t choices [$]);
    setting_t enables [$];
    setting_t gains [$];
    settings_at_take(take, 0, enables);
    settings_at_take(take, GainCycles, gains);
    foreach (enables[e]) begin
      foreach (gains[g]) begin
        setting_t choice;
        choice.enable = enables[e].enable;
        choice.kp = gains[g].kp;
        choice.ki = gains[g].ki;
        setting_add(choices, choice);
      end
    end
  endfunction

  longint epoch_starts [$];

  function automatic void record_taken(input int elem, input take_t take);
    take_floor_ps = take_earliest(take) + RecordSpacing * core_period_ps;
    if (elem == 0 && take_known(take)) begin
      epoch_starts.push_back(take.exact_ps);
    end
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

