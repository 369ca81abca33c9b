// Host-side helpers that keep the models in step, and the runs

  bit [31:0] ctrl_shadow = 32'h0;
  bit [31:0] nco_setting = 32'h0;
  bit        traffic_paused = 1'b0;
  int        last_window_write = -1;
  bit        ctl_reset_loose = 1'b1;

  // what each reset does to the testbench's models
  function automatic void reset_asserted_hook(input int domain);
    case (domain)
      Core: begin
        for (int j = 0; j < pending.size(); j++) begin
          if (j < RecordsAhead + 2) begin
            add_update_alternatives(pending[j]);
          end
          pending[j].optional = 1'b1;
        end
        copy_cut_short();
        history_tracking = 1'b0;
        for (int a = 0; a < 512; a++) begin
          for (int i = 0; i < weight_versions[a].size(); i++) begin
            if (weight_versions[a][i].ack_ps > now_ps() - RetireCycles * core_period_ps) begin
              weight_versions[a][i].doubtful = 1'b1;
            end
          end
        end
        for (int e = 0; e < 32; e++) begin
          if (loop_host[e].valid && loop_host[e].ack_ps == Never) begin
            loop_alternatives[e].delete();
          end
        end
      end
      Ctl: begin
        ctl_reset_model();
        stop_end(now_ps(), now_ps() + (SyncStages + 2) * ctl_period_ps);
      end
      Smp: begin
        stop_end(now_ps(), now_ps() + (SyncStages + 1) * smp_period_ps + 4 * core_period_ps);
        stop_begin(now_ps() + core_period_ps, Never, 1'b0);
        link_counter_stop();
        link_restart();
        drops_low = 0;
        drops_high = 0;
        for (int j = 0; j < pending.size(); j++) begin
          pending[j].optional = 1'b1;
        end
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void reset_released_hook(input int domain);
    if (domain == Core) begin
      occupancy_low = 0;
      occupancy_high = 0;
      history_reset();
      history_tracking = 1'b1;
      active_set = 0;
      set_pending = set_select;
      set_requested = set_select;
      set_issue_ps = now_ps();
      set_ack_ps = now_ps();
    end
    if (domain == Smp && ctrl_shadow[0]) begin
      link_counter_start();
    end

    // stops: the writer comes back up, and the configuration is sent again after an smp or ctl reset
    if (domain == Smp) begin
      stop_end(now_ps(), now_ps() + (SyncStages + 1) * smp_period_ps + 4 * core_period_ps);
      if (!run_register) begin
        stop_begin(now_ps() + core_period_ps, Never, 1'b1);
      end
    end
    if (domain == Ctl) begin
      run_register = 1'b0;
      stop_begin(now_ps() + core_period_ps, Never, 1'b1);
    end
    if (domain == Ctl && ctl_reset_loose) begin
      content_loose_until_ps = now_ps() + 300 * core_period_ps;
    end
    if (domain == Ctl) begin
      tracking_stop_ps = now_ps() + 2000000;
    end
  endfunction

  // a record that a core reset caught may or may not have updated its element
  function automatic void add_update_alternatives(input record_t record);
    loop_state_t states [$];
    setting_t near [$];
    int measured;
    if (!record.exact || loop_alternatives[record.elem].size() == 0) begin
      return;
    end
    settings_over(now_ps() - 40 * core_period_ps, now_ps(), near);
    if (copy_loads.size() > 0) begin
      settings_at_take(copy_loads[copy_loads.size() - 1], 0, near);
    end
    measured = measure(record.i_value, record.q_value);
    states = loop_alternatives[record.elem];
    foreach (states[s]) begin
      for (int gap = 1; gap < 32; gap++) begin
        foreach (near[k]) begin
          if (record.gap_mask[gap] && near[k].enable) begin
            loop_result_t result;
            loop_state_t next;
            result = loop_update(states[s], measured, gap, 1'b1, near[k].kp, near[k].ki);
            next = states[s];
            next.phase = result.phase;
            next.frequency = result.frequency;
            if (!has_state(loop_alternatives[record.elem], next)) loop_alternatives[record.elem].push_back(next);
          end
        end
      end
    end
    if (loop_alternatives[record.elem].size() > MaxAlternatives) begin
      loop_alternatives[record.elem].delete();
    end
  endfunction

  // an element-0 record that a core reset cuts short may have loaded the copy at any edge since
  // its write
  function automatic void copy_cut_short();
    foreach (pending[j]) begin
      if (pending[j].elem == 0 && pending[j].write_ps < now_ps()) begin
        take_t load;
        load.exact_ps = now_ps();
        load.early_ps = pending[j].write_ps;
        load.late_ps = now_ps();
        copy_loaded(load);
        return;
      end
    end
  endfunction

  // ctl registers return to their reset values, and smp is sent run 0 and link 0
  function automatic void ctl_reset_model();
    kp_shift = 2;
    ki_shift = 6;
    loop_enable = 1'b0;
    if (ctl_reset_loose) begin
      content_loose_until_ps = Never;
    end
    optional_until_ps = Never;
    if (active_set == 1 || (set_pending && set_requested == 1)) begin
      set_pending = active_set != 0;
      set_requested = 0;
      set_issue_ps = now_ps();
      set_ack_ps = now_ps();
    end
    set_select = 1'b0;
    ctrl_shadow = 32'h0;
    nco_step = 32'h0;
    link_counter_stop();
  endfunction

  // register values
  function automatic bit [31:0] ctrl_value(input bit run, input bit loop_on, input bit set, input bit link_on,
                                           input int code);
    return {20'h0, 4'(code), 4'h0, link_on, set, loop_on, run};
  endfunction


  task automatic ctrl_write(input bit run, input bit loop_on, input bit set, input bit link_on, input int code);
    bit changing;
    changing = active_set >= 0 && set != (set_pending ? set_requested : active_set);
    if (changing) begin
      set_pending = 1'b1;
      set_requested = set;
      set_issue_ps = now_ps();
      set_ack_ps = Never;
    end
    if (!run && ctrl_shadow[0]) begin
      link_counter_stop();
    end
    if (link_on != ctrl_shadow[3]) begin
      link_timebase_lost();
    end
    reg_write(RegCtrl, ctrl_value(run, loop_on, set, link_on, code));
    if (run && !ctrl_shadow[0]) begin
      link_counter_start();
    end
    if (link_on != ctrl_shadow[3]) begin
      link_timebase_lost();
    end
    if (changing) begin
      set_ack_ps = now_ps();
    end
    ctrl_shadow = ctrl_value(run, loop_on, set, link_on, code);
    loop_enable = loop_on;
    set_select = set;
    epoch_code = code;
  endtask

  // the smp copy of the configuration is up to date
  task automatic wait_smp_config();
    bit [31:0] status;
    for (int tries = 0; tries < 200; tries++) begin
      reg_read(RegStatus, status);
      if (!status[3]) begin
        smp_wait(8);
        return;
      end
    end
    fail("STATUS keeps the smp configuration update pending");
  endtask

  // nominal weights
  function automatic bit [31:0] fresh_weight(input int address);
    for (int tries = 0; tries < 100; tries++) begin
      real magnitude;
      real angle;
      bit distinct;
      magnitude = real'(random_range(3000, 30000));
      angle = real'(random_range(0, 65535)) * 6.283185307179586 / 65536.0;
      distinct = 1'b1;
      for (int i = 0; i < weight_versions[address].size(); i++) begin
        real other;
        other = weight_magnitude(weight_versions[address][i].value);
        if (magnitude > other - 400.0 && magnitude < other + 400.0) begin
          distinct = 1'b0;
        end
      end
      if (distinct) begin
        return {16'(int'($floor(magnitude * $cos(angle) + 0.5))), 16'(int'($floor(magnitude * $sin(angle) + 0.5)))};
      end
    end
    return 32'h0BB8_0000;
  endfunction

  function automatic void add_version(input int address, input bit [31:0] value, input longint issue_ps,
                                      input longint ack_ps);
    version_t version;
    version.value = value;
    version.serial = write_serial++;
    version.issue_ps = issue_ps;
    version.ack_ps = ack_ps;
    version.doubtful = 1'b0;
    version.new_from_offer = Never;
    version.old_through_serial = -1;
    weight_versions[address].push_back(version);
  endfunction

  // the order rules of a posted write: retired at once in a stall, after the backlog in a drain
  task automatic weight_write(input int address, input bit [31:0] value);
    host_result_t result;
    int index;
    int backlog_serial;
    bit draining;
    backlog_serial = -1;
    draining = ready_mode == ReadyHigh && now_ps() - last_ready_low_ps > 16 * core_period_ps
               && records_waiting() >= 3;
    foreach (pending[j]) begin
      if (pending[j].write_ps < now_ps() && !pending[j].optional) begin
        backlog_serial = pending[j].serial;
      end
    end
    add_version(address, value, now_ps(), Never);
    index = weight_versions[address].size() - 1;
    host_write_access(WeightBase + 16'(4 * address), value, 4'hF, 1'b0, result);
    if (!result.completed || result.response != Okay) begin
      if (!ctl_reset_during(result.issue_ps)) begin
        fail($sformatf("weight write to word %0d: completed %0d response %0d", address, result.completed,
                       result.response));
      end
      weight_versions[address][index].doubtful = 1'b1;
    end
    weight_versions[address][index].ack_ps = result.done_ps;
    if (draining && records_waiting() >= 3 && now_ps() - last_ready_low_ps > 16 * core_period_ps) begin
      weight_versions[address][index].old_through_serial = backlog_serial;
    end
    if (ready_mode == ReadyLow && now_ps() - last_ready_low_ps < 2 * core_period_ps && stall_cycles() > 60) begin
      weight_versions[address][index].new_from_offer = records_offered + LineRecords;
    end
  endtask

  // core cycles that wgt_ready has been low
  function automatic longint stall_cycles();
    return (now_ps() - stall_start_ps) / core_period_ps;
  endfunction

  int ctl_resets = 0;

  function automatic bit ctl_reset_during(input longint since_ps);
    return reset_overlaps(Ctl, since_ps, now_ps());
  endfunction

  // a word that no write has settled holds whatever the SRAM powered up with
  function automatic bit weight_known(input int address);
    foreach (weight_versions[address][i]) begin
      if (!weight_versions[address][i].doubtful) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit [31:0] weight_current(input int address);
    for (int i = weight_versions[address].size() - 1; i >= 0; i--) begin
      if (!weight_versions[address][i].doubtful) begin
        return weight_versions[address][i].value;
      end
    end
    return 32'hxxxx_xxxx;
  endfunction

  // read back; a write that a reset may have lost is settled here
  task automatic weight_check_read(input int address, input string what);
    bit [31:0] data;
    int last;
    reg_read(WeightBase + 16'(4 * address), data);
    last = weight_versions[address].size() - 1;
    while (last >= 0 && weight_versions[address][last].doubtful) begin
      if (data === weight_versions[address][last].value) begin
        weight_versions[address][last].doubtful = 1'b0;
        return;
      end
      weight_versions[address].delete(last);
      last--;
      if (weight_floor[address] > last) begin
        weight_floor[address] = last > 0 ? last : 0;
      end
    end
    if (weight_known(address) && data !== weight_current(address)) begin
      fail($sformatf("%s: weight word %0d reads %08h, last written %08h", what, address, data,
                     weight_current(address)));
    end
  endtask

  task automatic load_weights(input int set);
    bit jitter;
    jitter = host_jitter;
    host_jitter = 1'b0;
    for (int e = 0; e < elements; e++) begin
      for (int b = 0; b < 8; b++) begin
        int address;
        address = weight_address(set, b, e);
        weight_write(address, fresh_weight(address));
      end
    end
    host_jitter = jitter;
  endtask

  // loop state through the staging register
  task automatic loop_write(input int elem, input bit [63:0] word);
    host_result_t result;
    reg_write(LoopBase + 16'(8 * elem), word[31:0]);
    loop_host[elem].valid = 1'b1;
    loop_host[elem].word = word;
    loop_host[elem].issue_ps = now_ps();
    loop_host[elem].ack_ps = Never;
    host_write_access(LoopBase + 16'(8 * elem + 4), word[63:32], 4'hF, 1'b0, result);
    if (!result.completed || result.response != Okay) begin
      fail($sformatf("loop write to element %0d: completed %0d response %0d", elem, result.completed,
                     result.response));
    end
    loop_host[elem].ack_ps = result.done_ps;
  endtask

  task automatic loop_read(input int elem, output bit [63:0] word);
    bit [31:0] low;
    bit [31:0] high;
    reg_read(LoopBase + 16'(8 * elem), low);
    reg_read(LoopBase + 16'(8 * elem + 4), high);
    word = {high, low};
  endtask

  function automatic bit loop_word_expected(input int elem, input bit [63:0] word);
    if (loop_host[elem].valid && word == loop_host[elem].word) begin
      return 1'b1;
    end
    for (int i = 0; i < loop_alternatives[elem].size(); i++) begin
      if (pack_state(loop_alternatives[elem][i]) == word) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // host view of a quiet element against the model
  task automatic check_loop_word(input int elem, input string what);
    bit [63:0] word;
    loop_read(elem, word);
    if (loop_alternatives[elem].size() == 0 && !loop_host[elem].valid) begin
      return;
    end
    if (!loop_word_expected(elem, word)) begin
      fail($sformatf("%s: loop state of element %0d reads %016h, model %016h%s", what, elem, word,
                     loop_alternatives[elem].size() > 0 ? pack_state(loop_alternatives[elem][0]) : loop_host[elem].word,
                     loop_alternatives[elem].size() > 1 ? " (and others)" : ""));
    end else begin
      loop_alternatives[elem] = '{unpack_state(word)};
      if (loop_host[elem].ack_ps < now_ps()) begin
        loop_host[elem].valid = 1'b0;
      end
    end
  endtask

  function automatic bit [63:0] fresh_loop_word(input int elem);
    loop_state_t state;
    state.reference = random_range(0, 65535);
    state.frequency = random_range(-2000, 2000) & PhaseMask;
    state.phase = int'(random32() & PhaseMask);
    return pack_state(state);
  endfunction

  task automatic load_loop_states();
    for (int e = 0; e < elements; e++) begin
      loop_write(e, fresh_loop_word(e));
    end
  endtask

  // the element is not being updated now and will not be for a while
  function automatic bit element_quiet(input int elem, input longint margin_ps);
    int k;
    int position;
    int target;
    int period;
    foreach (pending[j]) begin
      if (pending[j].elem == elem) begin
        return 1'b0;
      end
    end
    if (out_beam != 0 && out_record.elem == elem) begin
      return 1'b0;
    end
    if (!stream_on || !corr_tracking) begin
      return 1'b1;
    end
    period = elements * epoch_samples(corr_code);
    position = corr_round * elements + corr_elem_count;
    for (k = 0; k < elements; k++) begin
      if ((k * dump_stride) % elements == elem) begin
        break;
      end
    end
    target = k * dump_stride;
    return longint'(((target - position) % period + period) % period) * smp_period_ps > margin_ps
        && longint'(((position - target) % period + period) % period) * smp_period_ps > 600000;
  endfunction

  // history words the model knows, read back
  task automatic check_history_words(input int count, input string what);
    int checked;
    int slots;
    checked = 0;
    slots = HistoryWords / elements;
    for (int tries = 0; tries < 20 * count && checked < count; tries++) begin
      longint start;
      int address;
      int slot;
      int current;
      bit [31:0] data;
      address = random_range(0, slots * elements - 1);
      slot = address / elements;
      current = history_base / elements;
      if (!history_known[address] || slot == current || slot == (current + 1) % slots) begin
        continue;
      end
      start = now_ps();
      reg_read(HistoryBase + 16'(4 * address), data);
      if (history_known[address] && data != history_model[address] && !reset_overlaps(Ctl, start, now_ps())) begin
        fail($sformatf("%s: history word %0d reads %08h, model %08h", what, address, data, history_model[address]));
      end
      checked++;
    end
  endtask

  // correlator and shadow start together, on the first sample after run is in force
  task automatic start_tracking();
    corr_reset();
    corr_tracking = 1'b1;
    optional_until_ps = 0;
    tracking_stop_ps = 0;
    stream_start();
  endtask

  task automatic restart_correlator(input bit reload_loops);
    stream_stop();
    ctrl_write(1'b0, loop_enable, set_select, ctrl_shadow[3], epoch_code);
    wait_smp_config();
    if (reload_loops) begin
      core_wait(40);
      load_loop_states();
    end
    ctrl_write(1'b1, loop_enable, set_select, ctrl_shadow[3], epoch_code);
    wait_smp_config();
    start_tracking();
  endtask

  // random inputs while nothing has been reset yet
  bit noise_on = 1'b0;

  always @(posedge smp_clk) begin
    if (noise_on) begin
      #(drive_ps * 1ps);
      tone_valid = random32() % 2 == 0;
      tone_first = random32() % 8 == 0;
    end
  end

  always @(posedge core_clk) begin
    if (noise_on) begin
      #(drive_ps * 2ps);
      wgt_ready = random32() % 2 == 0;
    end
  end

  task automatic bring_up(input int code, input bit [31:0] step, input bit [31:0] drift);
    bit [31:0] id;
    bit [31:0] value;

    // random state, then every reset at its minimum length together
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    lrx_rst_n = 1'b1;
    noise_on = 1'b1;
    wait_ns(real'(random_range(200, 1500)));
    noise_on = 1'b0;
    all_resets_minimum();
    for (int d = 0; d < 4; d++) begin
      wait_reset_clear(d);
    end
    ctl_wait(2);
    monitors_on = 1'b1;

    // identity and reset values
    reg_read(RegId, id);
    if (id[31:8] != IdCodeVersion) begin
      fail($sformatf("ID reads %08h", id));
    end
    elements = int'(id[7:0]);
    if (elements < 16 || elements > 32) begin
      fail($sformatf("ID gives %0d elements", elements));
      elements = 24;
    end
    dump_stride = stride(elements);
    reg_expect(RegCtrl, 32'h0, 32'hFFFF_FFFF, "CTRL after reset");
    reg_expect(RegLoopGain, 32'h0000_0602, 32'hFFFF_FFFF, "LOOP_GAIN after reset");
    reg_expect(RegIrqEnable, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after reset");
    reg_expect(RegDropCount, 32'h0, 32'hFFFF_FFFF, "DROP_COUNT after reset");
    reg_expect(RegLinkCount, 32'h0, 32'hFFFF_FFFF, "LINK_COUNT after reset");

    // configuration
    for (int e = 0; e < 32; e++) begin
      tone_offset[e] = random32();
      loop_host[e].valid = 1'b0;
    end
    nco_step = step;
    nco_setting = step;
    tone_drift = drift;
    kp_shift = random_range(1, 3);
    ki_shift = random_range(5, 7);
    reg_write(RegLoopGain, {20'h0, 4'(ki_shift), 4'h0, 4'(kp_shift)});
    reg_write(RegNcoStep, step);
    reg_write(RegIrqEnable, 32'h0000_0007);
    load_weights(0);
    load_loop_states();
    active_set = 0;
    ctrl_write(1'b1, 1'b1, 1'b0, 1'b1, code);
    wait_smp_config();
    history_reset();
    history_tracking = 1'b1;

    // the neighbour starts after psync's link receiver is out of reset
    peer.counter_base = longint'(random64() >> 17);
    peer.first_edge_ps = lrx_first_ps;
    peer.period_ps = lrx_period_ps;
    peer.frame_phase = random_range(0, 63);
    peer.enabled = 1'b1;
    start_tracking();
  endtask

  // records written so far, in epochs of the stream
  task automatic wait_epochs(input int count);
    int target;
    target = corr_epoch + count;
    while (corr_epoch < target) begin
      @(posedge smp_clk);
    end
  endtask

  // everything written has come out
  task automatic wait_drained(input int limit_cycles);
    for (int c = 0; c < limit_cycles; c++) begin
      @(posedge core_clk);
      if (records_waiting() == 0 && out_beam == 0) begin
        return;
      end
    end
    fail($sformatf("records still waiting after %0d core cycles", limit_cycles));
  endtask

  // Throughput: a backlog of at least 2N records, released at once
  real throughput_least = 2.0;
  int  backlogs_measured = 0;

  task automatic measure_backlog();
    int     waiting_records;
    longint release_ps;
    longint cycles;
    real    ratio;
    ready_mode = ReadyLow;
    while (records_waiting() < 2 * elements) begin
      @(posedge core_clk);
    end

    // wgt_ready rises after this edge and is first seen at the next one
    @(posedge core_clk);
    release_ps = now_ps();
    waiting_records = records_waiting();
    throughput_target = weights_accepted + weights_waiting();
    throughput_done_ps = 0;
    ready_mode = ReadyHigh;
    while (throughput_done_ps == 0) begin
      @(posedge core_clk);
      if (now_ps() - release_ps > 40 * 8 * waiting_records * core_period_ps) begin
        fail("backlog did not drain");
        break;
      end
    end
    cycles = (throughput_done_ps - release_ps + core_period_ps / 2) / core_period_ps;
    ratio = real'(8 * waiting_records) / real'(cycles);
    $display("backlog of %0d records (%0d weights) drained in %0d core cycles: %0.4f weights per cycle",
             waiting_records, 8 * waiting_records, cycles, ratio);
    if (ratio < throughput_least) begin
      throughput_least = ratio;
    end
    backlogs_measured++;
    throughput_target = -1;
  endtask

  // Host traffic beside the workload
  bit traffic_on = 1'b0;
  int traffic_accesses = 0;

  task automatic host_traffic();
    while (traffic_on) begin
      int choice;
      bit [31:0] data;
      while (traffic_paused && traffic_on) begin
        @(posedge ctl_clk);
      end
      if (!traffic_on) begin
        break;
      end
      choice = random_range(0, 11);
      case (choice)
        0: reg_expect(RegId, {IdCodeVersion, 8'(elements)}, 32'hFFFF_FFFF, "ID");
        1: status_read(1'b0, data);
        2: check_time_registers();
        3: begin
          reg_read(RegDropCount, data);
          if (int'(data[15:0]) < drops_low || int'(data[15:0]) > drops_high) begin
            fail($sformatf("DROP_COUNT %0d, expected %0d to %0d", data[15:0], drops_low, drops_high));
          end
        end
        4, 5: begin
          if (!set_pending && active_set >= 0) begin
            int address;
            address = weight_address(1 - active_set, random_range(0, 7), random_range(0, elements - 1));
            weight_write(address, fresh_weight(address));
          end
        end
        6: check_history_words(2, "history during traffic");
        7: begin
          int elem;
          elem = random_range(0, elements - 1);
          if (element_quiet(elem, 2500000)) begin
            check_loop_word(elem, "loop state during traffic");
          end
        end
        8: begin
          if (host_irq) begin
            reg_read(RegIrqStatus, data);
            if (data[31:3] != 0 || data == 0) begin
              fail($sformatf("IRQ_STATUS %08h with host_irq high", data));
            end
            reg_write(RegIrqStatus, data);
          end
        end
        9: reg_read(RegHistPtr, data);
        10: begin
          int address;
          address = weight_address(random_range(0, 1), random_range(0, 7), random_range(0, elements - 1));
          if (weight_versions[address].size() > 0) begin
            weight_check_read(address, "weight read during traffic");
          end
        end
        default: reg_read(RegLinkCount, data);
      endcase
      traffic_accesses++;
      ctl_wait(random_range(0, 12));
    end
  endtask

  // Sustained workload
  task automatic run_workload();
    bring_up(0, 32'h0B00_0000 + (random32() & 32'h00FF_FF00), 32'h0000_E000);
    traffic_on = 1'b1;
    fork
      host_traffic();
    join_none
    wait_epochs(3);
    for (int round = 0; round < 6; round++) begin
      measure_backlog();
      ready_mode = round % 2 ? ReadyRandom : ReadyHigh;
      wait_epochs(1);
      ready_mode = ReadyHigh;
      wait_epochs(1);
      if (round == 2) begin
        traffic_on = 1'b0;
        wait (!host_write_busy && !host_read_busy);
        load_weights(1);
        ctrl_write(1'b1, 1'b1, 1'b1, 1'b1, epoch_code);
        traffic_on = 1'b1;
        fork
          host_traffic();
        join_none
      end
    end
    traffic_on = 1'b0;
    stream_stop();
    wait_drained(4000);
    wait (!host_write_busy && !host_read_busy);
    check_status_samples();

    // results and quiet reads
    reg_expect(RegDropCount, 32'h0, 32'hFFFF, "DROP_COUNT after the workload");
    reg_expect(RegStatus, {31'h0, 1'(active_set)}, 32'h0000_0003, "STATUS after the workload");
    peer.enabled = 1'b0;
    smp_wait(400);
    check_link_registers("link after the workload");
    check_history_words(8, "history after the workload");
    for (int e = 0; e < elements; e += 5) begin
      check_loop_word(e, "loop state after the workload");
    end
    if (latency_checked < 8 * elements || records_checked_exact < 8 * elements || link_echo_checked < 10
        || tx_latency_checked < 10 || rx_latency_checked < 10) begin
      fail($sformatf("too little checked: %0d latencies, %0d exact records, %0d echoes, %0d transmit and %0d receive timestamps",
                     latency_checked, records_checked_exact, link_echo_checked, tx_latency_checked, rx_latency_checked));
    end
    $display("workload: %0d records out, %0d checked exactly, %0d loosely, %0d latencies (worst %0.2f cycles), %0d host accesses, %0d echoes",
             records_out, records_checked_exact, records_checked_loose, latency_checked,
             real'(latency_worst_ps) / real'(core_period_ps), traffic_accesses, link_echo_checked);
    $display("FIGURE weights_per_cycle %0.4f", throughput_least);
    $display("FIGURE record_to_weight_cycles %0.2f", real'(latency_worst_ps) / real'(core_period_ps));
    print_link_latencies();
  endtask


  // Shared steps of the directed runs


  task automatic pause_traffic();
    traffic_paused = 1'b1;
    wait (!host_write_busy && !host_read_busy);
  endtask

  task automatic start_traffic();
    traffic_paused = 1'b0;
    if (!traffic_on) begin
      traffic_on = 1'b1;
      fork
        host_traffic();
      join_none
    end
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    traffic_paused = 1'b0;
    wait (!host_write_busy && !host_read_busy);
  endtask

  // ctl registers again, after a reset of ctl
  task automatic reconfigure();
    reg_write(RegLoopGain, {20'h0, 4'(ki_shift), 4'h0, 4'(kp_shift)});
    reg_write(RegNcoStep, nco_setting);
    nco_step = nco_setting;
    reg_write(RegIrqEnable, 32'h0000_0007);
  endtask

  // After a reset that stopped the correlator or lost its phase: stop the samples, set the registers
  // again if ctl was reset, and start run from 0 so that the shadow and psync begin together.
  task automatic recover_stream(input bit ctl_was_reset);
    stream_stop();
    if (ctl_was_reset) begin
      reconfigure();
    end
    ctrl_write(1'b0, 1'b1, set_select, 1'b1, epoch_code);
    wait_smp_config();
    ctrl_write(1'b1, 1'b1, set_select, 1'b1, epoch_code);
    wait_smp_config();
    start_tracking();
  endtask

  // every element's loop state and a sample of weights and history against the model
  task automatic check_quiet_state(input string what);
    for (int e = 0; e < elements; e++) begin
      if (element_quiet(e, 1500000)) begin
        check_loop_word(e, what);
      end
    end
    for (int k = 0; k < 6; k++) begin
      int address;
      address = weight_address(random_range(0, 1), random_range(0, 7), random_range(0, elements - 1));
      if (weight_versions[address].size() > 0) begin
        weight_check_read(address, what);
      end
    end
    check_history_words(6, what);
  endtask

  // a window access with its checks; returns 1 when it completed
  task automatic window_access(input int kind, input bit start_now, input bit allow_error, input string what,
                               output host_result_t result);
    int address;
    bit [31:0] value;
    case (kind)
      0: begin
        address = weight_address(random_range(0, 1), random_range(0, 7), random_range(0, elements - 1));
        if (weight_versions[address].size() == 0) begin
          address = weight_address(0, random_range(0, 7), random_range(0, elements - 1));
        end
        host_read_access(WeightBase + 16'(4 * address), start_now, result);
        if (result.completed && result.response == Okay && weight_known(address)
            && result.data !== weight_current(address)
            && !(weight_versions[address].size() > 0 && weight_versions[address][$].doubtful
                 && result.data === weight_versions[address][$].value)) begin
          fail($sformatf("%s: weight word %0d read %08h, expected %08h", what, address, result.data,
                         weight_current(address)));
        end
      end
      1: begin
        address = weight_address(random_range(0, 1), random_range(0, 7), random_range(0, elements - 1));
        value = fresh_weight(address);
        add_version(address, value, now_ps(), Never);
        host_write_access(WeightBase + 16'(4 * address), value, 4'hF, start_now, result);
        weight_versions[address][$].ack_ps = result.done_ps;
        if (!result.completed || result.response != Okay || reset_overlaps(Core, result.issue_ps, now_ps())) begin
          weight_versions[address][$].doubtful = 1'b1;
        end
        last_window_write = address;
      end
      2: begin
        int elem;
        elem = random_range(0, elements - 1);
        host_read_access(LoopBase + 16'(8 * elem), start_now, result);
      end
      default: begin
        host_read_access(RegId, start_now, result);
        if (result.completed && result.data != {IdCodeVersion, 8'(elements)}) begin
          fail($sformatf("%s: ID read %08h", what, result.data));
        end
      end
    endcase
    if (result.completed && result.response != Okay && !allow_error) begin
      fail($sformatf("%s: access of kind %0d answered %0d", what, kind, result.response));
    end
  endtask

  // Each reset alone in mid-traffic
  task automatic run_resets();
    host_result_t result;
    bit [31:0] data;
    int drops_before;
    bit drops_quiet;
    bring_up(0, 32'h0700_0000 + (random32() & 32'h00FF_FF00), 32'h0000_8000);
    start_traffic();
    wait_epochs(3);

    // core: a window access in the first cycle after
    pause_traffic();
    wait_ns(real'(random_range(0, 3000)));
    reset_pulse(Core, random_range(CoreResetCycles, 3 * CoreResetCycles), longint'(random_range(1, 8000)));
    window_access(0, 1'b1, 1'b0, "window read in the first cycle after a core reset", result);
    reg_expect(RegCtrl, ctrl_shadow, 32'hFFFF_FFFF, "CTRL after a core reset");
    reg_read(RegHistPtr, data);
    if (data[10:0] != 0 && data[10:0] != 11'(elements)) begin
      fail($sformatf("HIST_PTR %0d just after a core reset", data[10:0]));
    end
    start_traffic();
    wait_epochs(3);
    pause_traffic();
    check_quiet_state("after a core reset");
    check_drop_count("after a core reset");

    // smp: samples go on through the reset and in the first cycle after it
    drops_before = drops_high;
    start_traffic();
    wait_epochs(1);
    pause_traffic();
    reg_write(RegIrqStatus, 32'h1);
    wait_ns(real'(random_range(0, 3000)));
    drops_quiet = drops_high == drops_before;
    reset_pulse(Smp, random_range(SmpResetCycles, 3 * SmpResetCycles), longint'(random_range(1, 9000)));
    smp_wait(3);
    stream_stop();
    wait_smp_config();
    smp_wait(60);
    reg_expect(RegDropCount, 32'h0, 32'hFFFF, "DROP_COUNT after an smp reset");
    if (drops_quiet) begin
      reg_expect(RegIrqStatus, 32'h0, 32'h1, "epoch-dropped interrupt after an smp reset, with no epoch dropped");
    end
    check_time_restart();
    reg_expect(RegCtrl, ctrl_shadow, 32'hFFFF_FFFF, "CTRL after an smp reset");
    start_tracking();
    start_traffic();
    wait_epochs(3);
    pause_traffic();
    check_quiet_state("after an smp reset");

    // lrx: a peer frame starts in the first cycle after
    start_traffic();
    wait_epochs(1);
    begin
      int cycles;
      cycles = random_range(LrxResetCycles, 3 * LrxResetCycles);
      @(posedge lrx_clk);
      peer.frame_phase = int'((peer.edge_count + cycles + 1) % 64);
      reset_pulse(Lrx, cycles, longint'(random_range(1, 3000)));
    end
    wait_epochs(3);

    // ctl: the first access after it, then the reset values and what survives
    pause_traffic();
    begin
      bit [31:0] drops;
      reg_read(RegDropCount, drops);
      reset_pulse(Ctl, random_range(CtlResetCycles, 3 * CtlResetCycles), longint'(random_range(1, 16000)));
      host_read_access(RegId, 1'b1, result);
      if (!result.completed || result.response != Okay || result.data != {IdCodeVersion, 8'(elements)}) begin
        fail($sformatf("ID read in the first cycle after a ctl reset: completed %0d response %0d data %08h",
                       result.completed, result.response, result.data));
      end
      reg_expect(RegCtrl, 32'h0, 32'hFFFF_FFFF, "CTRL after a ctl reset");
      reg_expect(RegLoopGain, 32'h0000_0602, 32'hFFFF_FFFF, "LOOP_GAIN after a ctl reset");
      reg_expect(RegIrqEnable, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after a ctl reset");
      reg_expect(RegNcoStep, 32'h0, 32'hFFFF_FFFF, "NCO_STEP after a ctl reset");
      ctl_wait(20);
      reg_expect(RegDropCount, drops, 32'hFFFF, "DROP_COUNT kept by smp across a ctl reset");
    end
    stream_stop();
    wait_drained(6000);
    kp_shift = random_range(1, 3);
    reconfigure();
    restart_correlator(1'b1);
    ctrl_write(1'b1, 1'b1, 1'b0, 1'b1, epoch_code);
    start_traffic();
    wait_epochs(3);
    stop_traffic();
    check_quiet_state("after a ctl reset");
    finish_flow();
  endtask

  task automatic check_drop_count(input string what);
    bit [31:0] data;
    ctl_wait(20);
    reg_read(RegDropCount, data);
    if (int'(data[15:0]) < drops_low || int'(data[15:0]) > drops_high) begin
      fail($sformatf("%s: DROP_COUNT %0d, expected %0d to %0d", what, data[15:0], drops_low, drops_high));
    end
  endtask

  // the sample counter restarts with the smp reset
  task automatic check_time_restart();
    bit [31:0] low;
    bit [31:0] high;
    longint since;
    reg_read(RegTimeLo, low);
    reg_read(RegTimeHi, high);
    since = (now_ps() - reset_release_ps[Smp]) / smp_period_ps;
    if (high != 0 || longint'(low) > since) begin
      fail($sformatf("TIME reads %0d:%0d, %0d cycles after an smp reset", high, low, since));
    end
  endtask

  // end of a run: everything written has come out and the models agree with the registers
  task automatic finish_flow();
    stop_traffic();
    stream_stop();
    ready_mode = ReadyHigh;
    wait_drained(8000);
    core_wait(100);
    foreach (pending[j]) begin
      if (!pending[j].optional) begin
        fail($sformatf("record %0d (element %0d) never came out", pending[j].serial, pending[j].elem));
        break;
      end
    end
    check_drop_count("at the end");
    check_status_samples();
    $display("%0d records out, %0d checked exactly, %0d loosely, %0d latencies (worst %0.2f cycles), %0d echoes, %0d measurements",
             records_out, records_checked_exact, records_checked_loose, latency_checked,
             real'(latency_worst_ps) / real'(core_period_ps), link_echo_checked, measurements.size());
  endtask

  // R4 and R9: each reset at its minimum length in each cycle of a host window transfer
  task automatic run_reset_host();
    host_result_t result;
    host_result_t follow;
    bring_up(0, 32'h0900_0000, 32'h0);
    wait_epochs(2);
    for (int domain = 0; domain <= 4; domain++) begin
      for (int offset = 0; offset < 14; offset++) begin
        for (int kind = 0; kind < 2; kind++) begin
          bit all;
          int target;
          longint phase_ps;
          phase_ps = longint'(random_range(0, 16000));
          all = domain == 4;
          target = all ? Core : domain;
          last_window_write = -1;
          @(posedge ctl_clk);
          #(drive_ps * 1ps);
          fork
            window_access(kind, 1'b1, target == Core, $sformatf("access caught by a %s reset", domain_name(target)), result);
            begin
              ctl_wait(offset);
              #(phase_ps * 1ps);
              if (all) begin
                all_resets_minimum();
              end else begin
                minimum_reset_pulse(domain);
              end
            end
          join
          if (target != Core && target != Ctl && !all && (!result.completed || result.response != Okay)) begin
            fail($sformatf("access during a %s reset: completed %0d response %0d", domain_name(target),
                           result.completed, result.response));
          end
          if (result.completed && result.response != Okay && !reset_overlaps(Core, result.issue_ps, now_ps())) begin
            fail($sformatf("SLVERR with no core reset (%s reset at ctl cycle %0d)", domain_name(target), offset));
          end

          // first cycle after: a read that must carry its own data
          window_access(0, 1'b1, 1'b0, $sformatf("first access after a %s reset", domain_name(target)), follow);
          window_access(3, 1'b0, 1'b0, "ID after the reset", follow);
          if (last_window_write >= 0) begin
            check_write_neighbours(last_window_write, $sformatf("weight write caught by a %s reset at ctl cycle %0d",
                                                                domain_name(target), offset));
          end
          if (all || domain == Smp || domain == Ctl) begin
            recover_stream(all || domain == Ctl);
          end
        end
      end
    end
    wait_epochs(2);
    check_quiet_state("after the host transfer sweep");
    finish_flow();
  endtask

  // the written word is old or new and no other word moved
  task automatic check_write_neighbours(input int address, input string what);
    weight_check_read(address, what);
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      int other;
      other = address ^ (1 << bit_index);
      if (weight_versions[other].size() > 0) begin
        weight_check_read(other, what);
      end
    end
  endtask

  // R5: smp and core resets at their minimum length in each cycle of a record transfer
  task automatic run_reset_record();
    bring_up(0, 32'h0500_0000, 32'h0000_4000);
    wait_epochs(2);
    for (int pass = 0; pass < 3; pass++) begin
      for (int offset = -4; offset < 26; offset += (pass == 2 ? 3 : 1)) begin
        longint write_ps;
        int domain;
        domain = pass == 0 ? Smp : pass == 1 ? Core : -1;

        // the next record's write, from its dump sample
        next_record_write(write_ps);
        while (now_ps() < write_ps + longint'(offset) * core_period_ps) begin
          #(500ps);
        end
        if (domain < 0) begin
          all_resets_minimum();
          for (int d = 0; d < 4; d++) begin
            wait_reset_clear(d);
          end
        end else begin
          minimum_reset_pulse(domain);
        end
        if (domain != Core) begin
          recover_stream(domain < 0);
        end
        wait_epochs(2);
      end
    end

    // the reader restarts while the writer is still down, or just after it is up again
    for (int length = SmpResetCycles; length < SmpResetCycles + 10; length++) begin
      longint write_ps;
      next_record_write(write_ps);
      fork
        minimum_reset_pulse(Core);
        reset_pulse(Smp, length, longint'(random_range(1, int'(smp_period_ps) - 1)));
      join
      wait_reset_clear(Core);
      wait_reset_clear(Smp);
      recover_stream(1'b0);
      wait_epochs(2);
    end
    wait_epochs(1);
    check_quiet_state("after the record transfer sweep");
    finish_flow();
  endtask

  // predicted write time of the next record whose dump sample has been taken
  task automatic next_record_write(output longint write_ps);
    write_ps = 0;
    while (write_ps == 0) begin
      @(posedge smp_clk);
      #(1ps);
      foreach (dump_line[j]) begin
        if (dump_line[j].dump && !dump_line[j].priming && write_ps == 0) begin
          write_ps = dump_line[j].capture_ps + RecordWriteDelay * smp_period_ps;
        end
      end
    end
  endtask

  // R2: host commits to the element being updated, in each cycle of its update
  task automatic run_loop_update();
    int trials;
    bring_up(0, 32'h0300_0000, 32'h0000_6000);
    wait_epochs(2);
    trials = 0;
    for (int offset = -12; offset < 36; offset++) begin
      longint write_ps;
      int elem;
      bit [63:0] word;
      next_record_write(write_ps);
      elem = -1;
      foreach (dump_line[j]) begin
        if (dump_line[j].dump && !dump_line[j].priming && elem < 0) begin
          elem = dump_line[j].elem;
        end
      end
      word = fresh_loop_word(elem);
      reg_write(LoopBase + 16'(8 * elem), word[31:0]);

      // the commit reaches the core about two ctl cycles after it is issued; sweep around the take
      while (now_ps() < write_ps + longint'(5 + offset) * core_period_ps - 2 * ctl_period_ps) begin
        #(500ps);
      end
      loop_host[elem].valid = 1'b1;
      loop_host[elem].word = word;
      loop_host[elem].issue_ps = now_ps();
      loop_host[elem].ack_ps = Never;
      begin
        host_result_t result;
        host_write_access(LoopBase + 16'(8 * elem + 4), word[63:32], 4'hF, 1'b1, result);
        loop_host[elem].ack_ps = result.done_ps;
        if (!result.completed || result.response != Okay) begin
          fail($sformatf("loop commit to element %0d: response %0d", elem, result.response));
        end
      end
      trials++;
      trace($sformatf("commit to element %0d at offset %0d: record write %0d ps, commit issued %0d ps, answered %0d ps",
                      elem, offset, write_ps, loop_host[elem].issue_ps, loop_host[elem].ack_ps));

      // once the record is out, the host reads exactly one of the two outcomes
      while (!element_quiet(elem, 1500000)) begin
        @(posedge core_clk);
      end
      check_loop_word(elem, $sformatf("loop state after a commit at take %0d", offset));
    end
    wait_epochs(1);
    check_quiet_state("after the commit sweep");
    finish_flow();
  endtask


  // R6 and the posted-write cases: stalls, drains and set changes
  task automatic stall_until(input int records);
    ready_mode = ReadyLow;
    while (records_waiting() < records) begin
      @(posedge core_clk);
    end
  endtask

  task automatic write_active_words(input int count);
    for (int k = 0; k < count; k++) begin
      int address;
      address = weight_address(active_set, random_range(0, 7), random_range(0, elements - 1));
      weight_write(address, fresh_weight(address));
    end
  endtask

  task automatic run_stall();
    bit [31:0] data;

    // wgt_ready low from the start: the weights load, the consumer is enabled, all writes complete
    ready_mode = ReadyLow;
    bring_up(0, 32'h0D00_0000, 32'h0000_3000);
    load_weights(1);
    for (int k = 0; k < 8; k++) begin
      weight_check_read(weight_address(random_range(0, 1), random_range(0, 7), random_range(0, elements - 1)),
                        "weight read with wgt_ready low");
    end
    wait_epochs(256 / elements + 2);
    write_active_words(8);
    begin
      bit [63:0] word;
      loop_read(random_range(0, elements - 1), word);
    end
    reg_read(RegStatus, data);
    if (data[2]) begin
      fail("weight write buffer still busy in a stall");
    end
    while (corr_round * elements + corr_elem_count > 8 * dump_stride) begin
      @(posedge smp_clk);
    end
    ready_mode = ReadyHigh;
    wait_drained(6000);
    wait_epochs(2);

    for (int round = 0; round < 3; round++) begin
      // writes to the active set during a stall
      stall_until(2 * elements);
      core_wait(200);
      write_active_words(6);
      ready_mode = ReadyHigh;
      wait_drained(6000);

      // writes to the active set during a drain
      stall_until(3 * elements);
      ready_mode = ReadyHigh;
      core_wait(40);
      write_active_words(4);
      wait_drained(6000);

      // a set change right after an acknowledged write to the inactive set, many epochs queued
      stall_until(4 * elements);
      ready_mode = ReadyHigh;
      core_wait(30);
      begin
        int address;
        address = weight_address(1 - active_set, random_range(0, 7), random_range(0, elements - 1));
        weight_write(address, fresh_weight(address));
        ctrl_write(1'b1, 1'b1, 1'b1 - set_select, 1'b1, epoch_code);
      end
      wait_drained(8000);
      wait_epochs(2);
      if (set_pending) begin
        fail("set change still pending two epochs after the drain");
      end
    end
    check_quiet_state("after the stalls");
    finish_flow();
  endtask

  // R7 and the long stall: the FIFO overflows, epochs are dropped, the loops catch up
  task automatic run_overflow();
    bit [31:0] data;
    int fill;
    bring_up(0, 32'h0600_0000, 32'h0000_A000);
    wait_epochs(2);
    fill = 256 / elements;

    for (int round = 0; round < 2; round++) begin
      int stall_epochs;
      stall_epochs = round == 0 ? fill + 4 : fill + 36;
      if (round == 1) begin
        // large frequencies, so a wrong extrapolation after the stall would show
        stream_stop();
        wait_drained(6000);
        for (int e = 0; e < elements; e++) begin
          loop_state_t state;
          state.reference = random_range(0, 65535);
          state.frequency = random_range(16'h2000, 16'h7000);
          state.phase = int'(random32() & PhaseMask);
          loop_write(e, pack_state(state));
        end
        start_tracking_keep_since();
        wait_epochs(2);
      end
      ready_mode = ReadyLow;
      wait_epochs(stall_epochs);

      // release just after an epoch's first dump, so the next admission is certain
      while (!(corr_round == 0 && corr_elem_count == 2)) begin
        @(posedge smp_clk);
      end
      ready_mode = ReadyHigh;
      wait_drained(12000);
      wait_epochs(2);
      check_drop_count($sformatf("after a stall of %0d epochs", stall_epochs));
      reg_read(RegIrqStatus, data);
      if (!data[0]) begin
        fail("no epoch-dropped interrupt after an overflow");
      end
      reg_write(RegIrqStatus, 32'h7);
      if (drops_low < stall_epochs - fill - 1) begin
        fail($sformatf("only %0d epochs dropped in a stall of %0d", drops_low, stall_epochs));
      end
      wait_epochs(1);
      stream_stop();
      wait_drained(6000);
      for (int e = 0; e < elements; e++) begin
        check_loop_word(e, $sformatf("loop state after a stall of %0d epochs", stall_epochs));
      end
      check_history_words(3 * elements, "history after an overflow");
      check_history_epoch();
      start_tracking_keep_since();
    end
    finish_flow();
  endtask

  // the last complete epoch in the history ring, every element
  task automatic check_history_epoch();
    int slot;
    int slots;
    int base;
    bit [31:0] data;
    slots = HistoryWords / elements;
    slot = (history_base / elements);
    for (int e = 0; e < elements; e++) begin
      if (!history_known[slot * elements + e]) begin
        slot = (slot + slots - 1) % slots;
        break;
      end
    end
    base = slot * elements;
    for (int e = 0; e < elements; e++) begin
      if (history_known[base + e]) begin
        reg_read(HistoryBase + 16'(4 * (base + e)), data);
        if (data != history_model[base + e]) begin
          fail($sformatf("history word %0d (slot %0d, element %0d) reads %08h, model %08h", base + e, slot, e,
                         data, history_model[base + e]));
        end
      end else begin
        fail($sformatf("history word of element %0d in the last epoch unknown to the model", e));
      end
    end
    reg_read(RegHistPtr, data);
    if (int'(data[10:0]) != history_pointer) begin
      fail($sformatf("HIST_PTR %0d, model %0d", data[10:0], history_pointer));
    end
  endtask

  // the stream stopped without a run change: the correlator keeps its phase and gap counter
  task automatic start_tracking_keep_since();
    restart_correlator(1'b0);
  endtask

  // Link: measurements, one-way failures longer than the sequence space, resets of the link
  task automatic run_link();
    bit [31:0] count_before;
    bit [31:0] count_after;
    bring_up(0, 32'h0200_0000, 32'h0);
    stream_stop();
    smp_wait(64 * 40);

    // steady exchange, then the registers with the peer quiet
    peer.enabled = 1'b0;
    smp_wait(300);
    check_link_registers("steady exchange");
    check_time_registers();
    peer.enabled = 1'b1;

    // corrupted frames are dropped
    for (int k = 0; k < 12; k++) begin
      smp_wait(random_range(40, 200));
      peer.corrupt_next = 1'b1;
    end
    smp_wait(64 * 10);
    peer.enabled = 1'b0;
    smp_wait(300);
    check_link_registers("after corrupted frames");
    peer.enabled = 1'b1;

    // one-way failures longer than 2,048 frames, each way
    for (int way = 0; way < 2; way++) begin
      smp_wait(64 * 12);
      if (way == 0) begin
        peer.mute = 1'b1;
      end else begin
        peer.deaf = 1'b1;
      end
      smp_wait(400);
      reg_read(RegLinkCount, count_before);
      smp_wait(64 * 2100);
      reg_read(RegLinkCount, count_after);
      if (count_after != count_before) begin
        fail($sformatf("LINK_COUNT moved from %0d to %0d during a one-way failure", count_before, count_after));
      end
      peer.mute = 1'b0;
      peer.deaf = 1'b0;
      smp_wait(64 * 20);
      peer.enabled = 1'b0;
      smp_wait(300);
      check_link_registers(way == 0 ? "after a failure toward psync" : "after a failure toward the peer");
      peer.enabled = 1'b1;
    end

    // resets of the link: lrx alone, smp alone, both, and both panels together
    for (int kind = 0; kind < 4; kind++) begin
      smp_wait(random_range(100, 900));
      case (kind)
        0: minimum_reset_pulse(Lrx);
        1: minimum_reset_pulse(Smp);
        2: fork
          minimum_reset_pulse(Smp);
          minimum_reset_pulse(Lrx);
        join
        default: begin
          peer.restart(longint'(random64() >> 17));
          fork
            minimum_reset_pulse(Smp);
            minimum_reset_pulse(Lrx);
          join
        end
      endcase
      wait_smp_config();
      smp_wait(64 * 30);
      peer.enabled = 1'b0;
      smp_wait(300);
      check_link_registers($sformatf("after link reset %0d", kind));
      reg_read(RegStatus, count_after);
      if (!count_after[4]) begin
        fail("STATUS link echo seen is low after an exchange");
      end
      peer.enabled = 1'b1;
    end
    if (link_echo_checked < 1000 || measurements.size() < 20 || tx_latency_checked < 1000 || rx_latency_checked < 1000) begin
      fail($sformatf("too few echoes (%0d), measurements (%0d), transmit (%0d) or receive (%0d) timestamps checked",
                     link_echo_checked, measurements.size(), tx_latency_checked, rx_latency_checked));
    end
    finish_flow();
    print_link_latencies();
  endtask

  // Samples with tone_valid low between them, some of those idle cycles with tone_first high
  bit first_on_idle = 1'b0;

  always @(posedge smp_clk) begin
    if (first_on_idle) begin
      #((drive_ps + 1) * 1ps);
      if (!tone_valid) begin
        tone_first = random32() % 3 == 0;
      end
    end
  end

  task automatic run_sample_gaps();
    longint exact_before;
    first_on_idle = 1'b1;
    stream_idle_percent = 30;
    bring_up(1, 32'h0A00_0000 + (random32() & 32'h00FF_FF00), 32'h0000_9000);
    start_traffic();
    wait_epochs(3);

    // long gaps
    stream_idle_percent = 75;
    exact_before = records_checked_exact;
    wait_epochs(2);
    stop_traffic();
    check_quiet_state("after sample gaps");
    finish_flow();
    if (records_checked_exact - exact_before < elements) begin
      fail($sformatf("only %0d records checked exactly with long gaps", records_checked_exact - exact_before));
    end
  endtask

  // HIST is answered 3 core cycles after issue and LOOP_HI in the next core cycle, so with no history
  // write near, a HIST read takes exactly one ctl cycle longer at the port. Core resets in between
  // restart the history window at either phase of ctl_clk.
  // ctl cycles from the edge that sees arvalid to the one that sees rvalid, with no host delays
  task automatic timed_read(input bit [15:0] address, output bit [31:0] data, output int cycles);
    host_result_t result;
    host_read_access(address, 1'b0, result);
    data = result.data;
    cycles = int'((result.done_ps - result.issue_ps + drive_ps) / ctl_period_ps) - 1;
    if (!result.completed || result.response != Okay) begin
      fail($sformatf("read of 0x%04h: completed %0d response %0d", address, result.completed, result.response));
    end
  endtask

  task automatic run_history_reads();
    bit [31:0] saved_model [2048];
    bit        saved_known [2048];
    int        known [$];
    int        reads;
    bring_up(0, 32'h0400_0000, 32'h0);
    wait_epochs(3);
    stream_stop();
    wait_drained(6000);
    core_wait(40);
    saved_model = history_model;
    saved_known = history_known;
    foreach (history_known[a]) begin
      if (history_known[a]) begin
        known.push_back(a);
      end
    end
    if (known.size() < 2 * elements) begin
      fail($sformatf("only %0d history words known before the reads", known.size()));
    end
    host_jitter = 1'b0;
    reads = 0;
    for (int trial = 0; trial < 16; trial++) begin
      bit [31:0] data;
      int loop_cycles;
      int history_cycles;
      if (trial > 0) begin
        reset_pulse(Core, random_range(CoreResetCycles, 2 * CoreResetCycles),
                    longint'(random_range(1, int'(core_period_ps) - 1)));
        wait_reset_clear(Core);
        history_model = saved_model;
        history_known = saved_known;
        core_wait(random_range(1, 9));
      end
      timed_read(LoopBase + 16'(8 * random_range(0, elements - 1) + 4), data, loop_cycles);
      for (int k = 0; k < 4; k++) begin
        int address;
        address = known[random_range(0, known.size() - 1)];
        timed_read(HistoryBase + 16'(4 * address), data, history_cycles);
        if (data != history_model[address]) begin
          fail($sformatf("history word %0d reads %08h, model %08h", address, data, history_model[address]));
        end
        if (history_cycles != loop_cycles + 1) begin
          fail($sformatf("history read answered in %0d ctl cycles, LOOP_HI in %0d (after core reset %0d)",
                         history_cycles, loop_cycles, trial));
        end
        reads++;
        ctl_wait(random_range(0, 3));
      end
    end
    host_jitter = 1'b1;
    check_quiet_state("after the history reads");
    finish_flow();
    $display("%0d history reads timed against LOOP_HI", reads);
  endtask

  // LOOP_GAIN and CTRL.loop_enable written at every core-cycle offset of an epoch, with the weight
  // port free and in drains after a stall, each record checked against the settings the rule gives
  typedef struct {
    longint edge_ps;
    bit     gains;
    bit     drain;
  } timed_write_t;

  timed_write_t timed_writes [$];
  bit           timed_in_drain = 1'b0;
  bit           next_write_gains = 1'b1;
  bit           offset_seen [2][2][1024];
  int           offset_target [2];
  int           phase_epochs [2][2];
  int           phase_conflicts = 0;
  longint       free_from_ps = Never;
  longint       free_until_ps = Never;
  int           free_shortest = 0;
  int           free_longest = 0;

  // a new LOOP_GAIN and a flip of loop_enable by turns
  task automatic timed_setting_write();
    host_result_t result;
    timed_write_t timed;
    bit [31:0] value;
    bit [15:0] address;
    if (next_write_gains) begin
      int kp;
      int ki;
      do begin
        kp = random_range(0, 4);
        ki = random_range(3, 8);
      end while (kp == kp_shift && ki == ki_shift);
      kp_shift = kp;
      ki_shift = ki;
      address = RegLoopGain;
      value = {20'h0, 4'(ki), 4'h0, 4'(kp)};
    end else begin
      loop_enable = !loop_enable;
      ctrl_shadow[1] = loop_enable;
      address = RegCtrl;
      value = ctrl_shadow;
    end
    host_write_access(address, value, 4'hF, 1'b1, result);
    if (!result.completed || result.response != Okay) begin
      fail($sformatf("write 0x%08h to 0x%04h: completed %0d response %0d", value, address, result.completed,
                     result.response));
    end
    timed.edge_ps = result.accept_ps - ctl_period_ps;
    timed.gains = next_write_gains;
    timed.drain = timed_in_drain;
    timed_writes.push_back(timed);
    next_write_gains = !next_write_gains;
  endtask

  // 0 for a take at a core edge on which ctl_clk rises, 1 for one between two ctl edges
  function automatic int ctl_phase(input longint edge_ps);
    return int'(((edge_ps - ctl_first_rise_ps + core_period_ps / 2) / core_period_ps) % 2);
  endfunction

  // Length of epoch `index` in core cycles, from its element-0 take to the next one
  function automatic int epoch_length(input int index);
    return int'((epoch_starts[index + 1] - epoch_starts[index] + core_period_ps / 2) / core_period_ps);
  endfunction

  function automatic bit in_free_sweep(input int index);
    return epoch_starts[index] >= free_from_ps && epoch_starts[index + 1] <= free_until_ps;
  endfunction

  // With the port free every epoch of the sweep is timed at the port, and the shortest one sets
  // how many offsets each epoch is sure to have. Until one has closed, the last epoch before the
  // sweep stands in.
  function automatic void measure_free_epochs();
    free_shortest = 0;
    free_longest = 0;
    for (int i = 0; i + 1 < epoch_starts.size(); i++) begin
      int length;
      if (!in_free_sweep(i)) begin
        continue;
      end
      length = epoch_length(i);
      if (free_shortest == 0 || length < free_shortest) begin
        free_shortest = length;
      end
      if (length > free_longest) begin
        free_longest = length;
      end
    end
    if (free_shortest == 0 && epoch_starts.size() >= 2) begin
      free_shortest = epoch_length(epoch_starts.size() - 2);
      free_longest = free_shortest;
    end
    offset_target[0] = free_shortest < 1024 ? free_shortest : 1024;
  endfunction

  // An epoch counts with the port free when both of its takes fall in the free sweep and it is
  // at most two cycles longer than the shortest, and in a drain when its N records were taken
  // back to back. A write lands on a ctl edge, so the parity of its offset is the ctl phase of
  // the take.
  function automatic bit epoch_counts(input int index, input bit drain);
    if (drain) begin
      return epoch_length(index) == RecordSpacing * elements;
    end
    return in_free_sweep(index) && epoch_length(index) <= free_shortest + 2;
  endfunction

  function automatic int offsets_missing(input bit drain);
    int next;
    int counted;
    int missing;
    if (!drain) begin
      measure_free_epochs();
    end
    offset_target[1] = RecordSpacing * elements;
    for (int g = 0; g < 2; g++) begin
      phase_epochs[drain][g] = 0;
      for (int o = 0; o < 1024; o++) begin
        offset_seen[g][drain][o] = 1'b0;
      end
    end
    phase_conflicts = 0;
    next = 0;
    counted = -1;
    foreach (timed_writes[w]) begin
      longint start;
      int offset;
      int phase;
      if (timed_writes[w].drain != drain) begin
        continue;
      end
      while (next + 1 < epoch_starts.size() && epoch_starts[next + 1] <= timed_writes[w].edge_ps) begin
        next++;
      end
      if (next + 1 >= epoch_starts.size() || epoch_starts[next] > timed_writes[w].edge_ps) begin
        continue;
      end
      if (!epoch_counts(next, drain)) begin
        continue;
      end
      start = epoch_starts[next];
      phase = ctl_phase(start);
      if (counted != next) begin
        phase_epochs[drain][phase]++;
        counted = next;
      end
      offset = int'((timed_writes[w].edge_ps - start) / core_period_ps);
      if (offset % 2 != phase) begin
        phase_conflicts++;
      end else if (offset < offset_target[drain]) begin
        offset_seen[timed_writes[w].gains][drain][offset] = 1'b1;
      end
    end
    missing = 0;
    for (int g = 0; g < 2; g++) begin
      for (int o = 0; o < offset_target[drain]; o++) begin
        missing += offset_seen[g][drain][o] ? 0 : 1;
      end
    end
    return missing;
  endfunction

  // a write whose valids the slave sees at this ctl edge
  task automatic write_at(input longint edge_ps);
    while (now_ps() < edge_ps - ctl_period_ps) begin
      @(posedge ctl_clk);
      #(drive_ps * 1ps);
    end
    timed_setting_write();
  endtask

  // Port free: a write every three ctl cycles, the two kinds by turns. At each element-0 take
  // measured at the port the lattice is delayed by 0 to 5 ctl cycles, whichever meets the most
  // offsets still missing before the next take is measured. That take is predicted from the
  // takes of the sweep so far, and a prediction one cycle off only wastes a few writes.
  bit planned [2][1024];

  task automatic free_writes(input int epoch_limit, output int epochs);
    longint write_ps;
    int known;
    int first;
    bit whole;
    while (epoch_starts.size() < 2) begin
      @(posedge core_clk);
    end
    first = epoch_starts.size() - 1;
    free_from_ps = epoch_starts[first];
    free_until_ps = Never;
    @(posedge ctl_clk);
    write_ps = now_ps() + ctl_period_ps;
    #(drive_ps * 1ps);
    known = epoch_starts.size();
    epochs = 0;
    whole = 1'b0;
    while (!whole && epochs < epoch_limit) begin
      if (epoch_starts.size() > known) begin
        longint take_ps;
        known = epoch_starts.size();
        take_ps = epoch_starts[known - 1];
        whole = offsets_missing(1'b0) == 0;
        write_ps = free_lattice(write_ps, take_ps, next_take(first, known - 1));
        epochs++;
      end
      if (!whole) begin
        write_at(write_ps);
        write_ps += 3 * ctl_period_ps;
      end
    end
    free_until_ps = now_ps();
  endtask

  // the take after take `last`, on the straight line through the sweep's takes from take `first`
  function automatic longint next_take(input int first, input int last);
    longint span_ps;
    real cycles;
    if (last == first) begin
      return 2 * epoch_starts[last] - epoch_starts[last - 1];
    end
    span_ps = epoch_starts[last] - epoch_starts[first];
    cycles = real'(span_ps) * real'(last - first + 1) / real'(last - first) / real'(core_period_ps);
    return epoch_starts[first] + longint'($floor(cycles + 0.5)) * core_period_ps;
  endfunction

  function automatic longint free_lattice(input longint earliest_ps, input longint take_ps, input longint next_ps);
    longint best_ps;
    int most;
    for (int g = 0; g < 2; g++) begin
      for (int o = 0; o < 1024; o++) begin
        planned[g][o] = 1'b0;
      end
    end
    for (int w = timed_writes.size() - 1; w >= 0 && timed_writes[w].edge_ps >= take_ps; w--) begin
      longint offset;
      offset = (timed_writes[w].edge_ps - take_ps) / core_period_ps;
      if (offset < 1024) begin
        planned[timed_writes[w].gains][offset] = 1'b1;
      end
    end
    best_ps = earliest_ps;
    most = -1;
    for (int delay = 0; delay < 6; delay++) begin
      int met;
      met = free_lattice_met(earliest_ps + delay * ctl_period_ps, take_ps, next_ps);
      if (met > most) begin
        most = met;
        best_ps = earliest_ps + delay * ctl_period_ps;
      end
    end
    return best_ps;
  endfunction

  function automatic int free_lattice_met(input longint first_ps, input longint take_ps, input longint next_ps);
    bit met_here [2][1024];
    int met;
    bit kind;
    longint until_ps;
    for (int g = 0; g < 2; g++) begin
      for (int o = 0; o < 1024; o++) begin
        met_here[g][o] = 1'b0;
      end
    end
    met = 0;
    kind = next_write_gains;
    until_ps = next_ps + longint'(TakeToOffer + 2 * RecordSpacing) * core_period_ps;
    for (longint write_ps = first_ps; write_ps < until_ps; write_ps += 3 * ctl_period_ps) begin
      longint offset;
      offset = (write_ps - (write_ps < next_ps ? take_ps : next_ps)) / core_period_ps;
      if (offset < offset_target[0] && !offset_seen[kind][0][offset] && !planned[kind][offset]
          && !met_here[kind][offset]) begin
        met_here[kind][offset] = 1'b1;
        met++;
      end
      kind = !kind;
    end
    return met;
  endfunction

  // In a drain the epochs follow each other RecordSpacing * N cycles apart, so once one element-0
  // take of the drain is known, the first write of each later epoch is placed where the two
  // kinds meet the most offsets still missing. Offsets planned in this drain count as met.
  task automatic drain_writes();
    int known;
    longint write_ps;
    longint start_ps;
    longint length_ps;
    length_ps = longint'(offset_target[1]) * core_period_ps;
    for (int g = 0; g < 2; g++) begin
      for (int o = 0; o < 1024; o++) begin
        planned[g][o] = 1'b0;
      end
    end
    @(posedge ctl_clk);
    write_ps = now_ps() + ctl_period_ps;
    #(drive_ps * 1ps);
    known = epoch_starts.size();
    start_ps = 0;
    while (records_waiting() > 2) begin
      if (start_ps == 0 && epoch_starts.size() > known) begin
        start_ps = epoch_starts[epoch_starts.size() - 1] + length_ps;
        while (start_ps < write_ps) begin
          start_ps += length_ps;
        end
      end
      if (start_ps != 0 && write_ps + 2 * RecordSpacing * core_period_ps > start_ps) begin
        write_ps = first_drain_write(write_ps, start_ps);
        start_ps += length_ps;
      end
      write_at(write_ps);
      write_ps += RecordSpacing * core_period_ps;
    end
  endtask

  function automatic longint first_drain_write(input longint earliest_ps, input longint start_ps);
    longint best_ps;
    int most;
    void'(offsets_missing(1'b1));
    best_ps = earliest_ps;
    most = -1;
    for (longint first_ps = earliest_ps; first_ps < earliest_ps + 2 * RecordSpacing * core_period_ps;
         first_ps += ctl_period_ps) begin
      int missing;
      missing = lattice_missing(first_ps, start_ps, 1'b0);
      if (missing > most) begin
        most = missing;
        best_ps = first_ps;
      end
    end
    void'(lattice_missing(best_ps, start_ps, 1'b1));
    return best_ps;
  endfunction

  // offsets of the epoch from start_ps that a lattice from first_ps meets and that are missing
  function automatic int lattice_missing(input longint first_ps, input longint start_ps, input bit plan);
    int missing;
    bit kind;
    missing = 0;
    kind = next_write_gains;
    for (longint write_ps = first_ps; write_ps < start_ps + longint'(offset_target[1]) * core_period_ps;
         write_ps += RecordSpacing * core_period_ps) begin
      if (write_ps >= start_ps) begin
        int offset;
        offset = int'((write_ps - start_ps) / core_period_ps);
        if (!offset_seen[kind][1][offset] && !planned[kind][offset]) begin
          missing++;
        end
        if (plan) begin
          planned[kind][offset] = 1'b1;
        end
      end
      kind = !kind;
    end
    return missing;
  endfunction

  // offsets met, of one ctl phase of the take (0 or 1) or of both (2)
  function automatic int offsets_covered(input bit gains, input bit drain, input int phase);
    int count;
    count = 0;
    for (int o = 0; o < offset_target[drain]; o++) begin
      if (phase == 2 || o % 2 == phase) begin
        count += offset_seen[gains][drain][o] ? 1 : 0;
      end
    end
    return count;
  endfunction

  function automatic int offsets_of_phase(input bit drain, input int phase);
    return (offset_target[drain] + 1 - phase) / 2;
  endfunction

  task automatic run_loop_writes();
    int drains;
    int epochs;
    longint records_before;
    string state_name [2];
    string kind_name [2];
    bring_up(0, 32'h0C00_0000 + (random32() & 32'h00FF_FF00), 32'h0001_8000);
    wait_epochs(2);
    host_jitter = 1'b0;
    settings_strict = 1'b1;
    records_before = records_checked_exact;

    free_writes(60, epochs);

    // Drains of a backlog of four epochs, released on either phase of ctl_clk, with a write every
    // four ctl cycles. A record taken in the stall is known only to lie between its write and the
    // release, so no write may come near the stall.
    drains = 0;
    while (offsets_missing(1'b1) > 0 && drains < 24) begin
      core_wait(100);

      // The stall starts between two bursts, so that the takes of the drain follow the ctl phase
      // of the release. One that cut a burst would shift them by the beams left in it.
      do begin
        @(posedge core_clk);
      end while (out_beam != 0 || wgt_valid !== 1'b0);
      stall_until(4 * elements);
      @(posedge core_clk);
      if (ctl_clk != drains % 2) begin
        @(posedge core_clk);
      end
      ready_mode = ReadyHigh;
      core_wait(20);
      timed_in_drain = 1'b1;
      drain_writes();
      timed_in_drain = 1'b0;
      wait_drained(6000);
      drains++;
    end
    finish_flow();
    settings_strict = 1'b0;
    check_quiet_state("after the timed setting writes");

    // coverage of offsets and ctl phases
    state_name = '{"with the port free", "in drains"};
    kind_name = '{"loop_enable", "LOOP_GAIN"};
    for (int drain = 0; drain < 2; drain++) begin
      void'(offsets_missing(drain));
      if (phase_conflicts > 0) begin
        fail($sformatf("coverage: %0d writes %s met an offset whose parity is not the ctl phase of the take",
                       phase_conflicts, state_name[drain]));
      end
      $display("epochs %s: %0d taken on a ctl edge, %0d between ctl edges%s", state_name[drain],
               phase_epochs[drain][0], phase_epochs[drain][1],
               drain ? "" : $sformatf(", %0d to %0d core cycles long", free_shortest, free_longest));
      for (int g = 1; g >= 0; g--) begin
        $display("%s writes %s: %0d of %0d offsets, %0d of %0d with the take on a ctl edge and %0d of %0d between",
                 kind_name[g], state_name[drain], offsets_covered(g, drain, 2), offset_target[drain],
                 offsets_covered(g, drain, 0), offsets_of_phase(drain, 0),
                 offsets_covered(g, drain, 1), offsets_of_phase(drain, 1));
      end
    end
    $display("%0d writes in %0d epochs with the port free and %0d drains, %0d records checked, %0d of them told apart by a write near their take",
             timed_writes.size(), epochs, drains, strict_records, strict_told_apart);
    void'(offsets_missing(1'b0));
    void'(offsets_missing(1'b1));
    $display("FIGURE loop_write_offsets %0d", offsets_covered(1'b1, 1'b0, 2) + offsets_covered(1'b1, 1'b1, 2)
             + offsets_covered(1'b0, 1'b0, 2) + offsets_covered(1'b0, 1'b1, 2));
    $display("FIGURE loop_write_records %0d", strict_records);

    // A take held on one ctl phase reaches only one parity of offsets, so the phases are
    // reported before the offsets that they leave out.
    for (int drain = 0; drain < 2; drain++) begin
      void'(offsets_missing(drain));
      for (int phase = 0; phase < 2; phase++) begin
        if (phase_epochs[drain][phase] == 0) begin
          fail($sformatf("coverage: no epoch %s was taken %s", state_name[drain],
                         phase ? "between ctl edges" : "on a ctl edge"));
        end
      end
    end
    for (int drain = 0; drain < 2; drain++) begin
      void'(offsets_missing(drain));
      for (int g = 1; g >= 0; g--) begin
        string missed;
        int count;
        missed = "";
        count = 0;
        for (int o = 0; o < offset_target[drain]; o++) begin
          if (!offset_seen[g][drain][o]) begin
            if (count < 12) begin
              missed = {missed, $sformatf(" %0d", o)};
            end
            count++;
          end
        end
        if (count > 0) begin
          fail($sformatf("coverage: %s writes %s missed %0d of %0d offsets:%s%s", kind_name[g], state_name[drain],
                         count, offset_target[drain], missed, count > 12 ? " ..." : ""));
        end
      end
    end
    if (strict_records != records_checked_exact - records_before || strict_told_apart < 3 * strict_records / 4) begin
      fail($sformatf("%0d records checked under the timed writes, %0d exactly, %0d told apart", strict_records,
                     records_checked_exact - records_before, strict_told_apart));
    end
  endtask

  // STATUS with bit 5 kept for the model, which judges it at the end of the run
  task automatic status_read(input bit strict, output bit [31:0] data);
    host_result_t result;
    status_sample_t sample;
    host_read_access(RegStatus, 1'b0, result);
    data = result.data;
    if (!result.completed || result.response != Okay) begin
      if (!reset_overlaps(Ctl, result.issue_ps, now_ps())) begin
        fail($sformatf("read of STATUS: completed %0d response %0d", result.completed, result.response));
      end
      return;
    end
    if (data[31:6] != 0) begin
      fail($sformatf("STATUS reads %08h", data));
    end
    sample.edge_ps = result.accept_ps - ctl_period_ps;
    sample.pending = data[5];
    sample.strict = strict;
    status_samples.push_back(sample);
  endtask

  task automatic status_poll(input int cycles);
    longint until_ps;
    bit [31:0] data;
    until_ps = now_ps() + longint'(cycles) * core_period_ps;
    while (now_ps() < until_ps) begin
      status_read(1'b1, data);
    end
  endtask

  task automatic gains_write(input int kp, input int ki);
    kp_shift = kp;
    ki_shift = ki;
    reg_write(RegLoopGain, {20'h0, 4'(ki), 4'h0, 4'(kp)});
  endtask

  function automatic int other_shift(input int current, input int low, input int high);
    int value;
    do begin
      value = random_range(low, high);
    end while (value == current || value == 2 || value == 6);
    return value;
  endfunction

  // The epoch copy of the loop settings: writes at random points of an epoch, a core reset and a
  // ctl reset inside an epoch, loop_enable set together with run, and the stops of release 1.6,
  // with STATUS bit 5 read throughout. The stops also run alone as loop_stop, because the bench
  // may list no more than twelve runs.
  task automatic run_loop_epochs();
    int epoch_cycles;
    int first;
    bit [63:0] committed [32];
    bring_up(0, 32'h0E00_0000 + (random32() & 32'h00FF_FF00), 32'h0001_2000);
    wait_epochs(2);
    host_jitter = 1'b0;
    settings_strict = 1'b1;
    epoch_cycles = int'(real'(elements * epoch_samples(0)) * real'(smp_period_ps) / real'(core_period_ps)) + 1;

    // port free, each write pending until the next element-0 take, or until a second write puts
    // back what the copy holds
    for (int trial = 0; trial < 6; trial++) begin
      int kp;
      int ki;
      core_wait(random_range(0, epoch_cycles));
      kp = kp_shift;
      ki = ki_shift;
      if (trial % 2 == 0) begin
        gains_write(other_shift(kp_shift, 0, 4), other_shift(ki_shift, 3, 8));
      end else begin
        ctrl_write(1'b1, !loop_enable, set_select, 1'b1, epoch_code);
      end
      if (trial >= 4) begin
        status_poll(12);
        if (trial % 2 == 0) begin
          gains_write(kp, ki);
        end else begin
          ctrl_write(1'b1, !loop_enable, set_select, 1'b1, epoch_code);
        end
      end
      status_poll(epoch_cycles + 100);
    end
    if (!loop_enable) begin
      ctrl_write(1'b1, 1'b1, set_select, 1'b1, epoch_code);
    end

    // core reset inside an epoch, with a write before it and another while it lasts
    core_wait(random_range(0, epoch_cycles));
    gains_write(other_shift(kp_shift, 0, 4), other_shift(ki_shift, 3, 8));
    status_poll(12);
    core_wait(50);
    fork
      reset_pulse(Core, 2 * CoreResetCycles, longint'(random_range(1, int'(core_period_ps) - 1)));
      begin
        core_wait(CoreResetCycles);
        gains_write(other_shift(kp_shift, 0, 4), other_shift(ki_shift, 3, 8));
      end
    join
    wait_reset_clear(Core);
    core_wait(6);
    status_poll(40);
    gains_write(other_shift(kp_shift, 0, 4), other_shift(ki_shift, 3, 8));
    status_poll(3 * epoch_cycles);

    // ctl reset inside an epoch of a drain, with the samples stopped
    wait_epochs(2);
    stall_until(2 * elements + elements / 2);
    stream_stop();
    first = -1;
    foreach (pending[j]) begin
      if (first < 0 && j >= HeldRecords && pending[j].elem == 0) begin
        first = j;
      end
    end
    ready_mode = ReadyHigh;
    core_wait(RecordSpacing * (first + elements / 2) - 30);
    @(posedge ctl_clk);
    #(ctl_period_ps / 2 * 1ps);
    ctl_reset_loose = 1'b0;
    reset_pulse(Ctl, CtlResetCycles, ctl_period_ps / 2);
    wait_reset_clear(Ctl);
    status_poll(RecordSpacing * elements);
    wait_drained(6000);
    ctl_reset_loose = 1'b1;

    // loop_enable set in the write that sets run: the first admitted epoch (gap 31) reloads every
    // element, element 0 included
    kp_shift = other_shift(kp_shift, 0, 4);
    ki_shift = other_shift(ki_shift, 3, 8);
    reconfigure();
    load_loop_states();
    for (int e = 0; e < elements; e++) begin
      committed[e] = loop_host[e].word;
    end
    ctrl_write(1'b1, 1'b1, 1'b0, 1'b1, epoch_code);
    wait_smp_config();
    start_tracking();
    status_poll(epoch_cycles + epoch_cycles / 2);
    wait_epochs(1);
    stream_stop();
    wait_drained(6000);
    for (int e = 0; e < elements; e++) begin
      bit [63:0] word;
      loop_read(e, word);
      if (word == committed[e]) begin
        fail($sformatf("element %0d kept its committed loop word through the first epoch after run rose", e));
      end
    end

    // with the correlator stopped (release 1.6)
    loop_stops();

    finish_flow();
    settings_strict = 1'b0;
    loop_stops_covered();
    check_quiet_state("after the epoch copy checks");
    $display("%0d STATUS reads judged against the epoch copy, %0d of them with loop settings pending",
             status_checked, status_high);
    $display("FIGURE loop_status_reads %0d", status_checked);
    if (status_high < 6 || status_checked - status_high < 6) begin
      fail($sformatf("STATUS showed loop settings pending in %0d of %0d reads", status_high, status_checked));
    end
  endtask

  // run selection
  initial begin
    int limit_us;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    verbose = $test$plusargs("verbose");
    seed_random(longint'(seed) * 7919 + longint'(test_name.len()));
    init_tables();
    check_reference_vectors();
    core_period_ps = longint'($floor(core_period_ns * 1000.0 + 0.5));
    ctl_period_ps = 2 * core_period_ps;
    smp_first_ps = 20000 + longint'(random_range(0, 9999));
    lrx_first_ps = 20000 + longint'(random_range(0, 9999));
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    lrx_rst_n = 1'b1;
    limit_us = test_name == "link" ? 4000 : test_name == "loop_writes" ? 3000 : 1500;
    void'($value$plusargs("limit_us=%d", limit_us));
    fork
      begin
        #(limit_us * 1us);
        fail($sformatf("watchdog: %s still running after %0d us", test_name, limit_us));
        finish_run();
      end
    join_none
    $display("psync testbench: test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period_ns);
    trace($sformatf("first smp edge %0d ps, first lrx edge %0d ps", smp_first_ps, lrx_first_ps));
    case (test_name)
      "workload": run_workload();
      "resets": run_resets();
      "reset_host": run_reset_host();
      "reset_record": run_reset_record();
      "loop_update": run_loop_update();
      "stall": run_stall();
      "overflow": run_overflow();
      "link": run_link();
      "sample_gaps": run_sample_gaps();
      "history_reads": run_history_reads();
      "loop_writes": run_loop_writes();
      "loop_epochs": run_loop_epochs();
      "loop_stop": run_loop_stop();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end
