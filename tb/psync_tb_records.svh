// Tone stimulus, correlator shadow, record bookkeeping and the weight port checks

  // configuration in force
  int        elements = 24;
  int        dump_stride = 9;
  int        epoch_code = 0;
  bit [31:0] nco_step = 32'h0;
  int        kp_shift = 2;
  int        ki_shift = 6;
  bit        loop_enable = 1'b1;
  bit        set_select = 1'b0;

  function automatic int epoch_samples(input int code);
    return 16 << ((code > 12) ? 12 : code);
  endfunction

  // tone
  bit [31:0] tone_offset [32];
  bit [31:0] tone_drift = 32'h0;
  bit [31:0] tone_phase = 32'h0;
  bit        stream_on = 1'b0;
  int        stream_idle_percent = 0;
  int        stream_elem = 0;
  longint    stream_count = 0;

  initial begin
    tone_valid = 1'b0;
    tone_first = 1'b0;
    tone_i = '0;
    tone_q = '0;
  end

  task automatic stream_start();
    stream_elem = 0;
    stream_count = 0;
    tone_phase = 32'h0;
    stream_on = 1'b1;
  endtask

  task automatic stream_stop();
    stream_on = 1'b0;
    @(posedge smp_clk);
    @(posedge smp_clk);
  endtask

  // correlator shadow, a port of model/correlator.py driven by the samples psync captures
  bit          corr_tracking = 1'b0;
  bit [31:0]   corr_phase;
  bit          corr_active;
  int          corr_elem_count;
  int          corr_round;
  int          corr_countdown;
  bit          corr_priming;
  int          corr_code;
  longint      corr_acc_i [32];
  longint      corr_acc_q [32];
  int unsigned corr_since;
  int unsigned corr_epoch_gap;
  int          corr_admitted;
  int          corr_epoch = 0;
  int          drops_low = 0;
  int          drops_high = 0;

  localparam int No = 0;
  localparam int Yes = 1;
  localparam int Maybe = 2;

  function automatic void corr_reset();
    corr_phase = 32'h0;
    corr_active = 1'b0;
    corr_elem_count = 0;
    corr_round = 0;
    corr_countdown = 0;
    corr_priming = 1'b0;
    corr_code = 0;
    for (int e = 0; e < 32; e++) begin
      corr_acc_i[e] = 0;
      corr_acc_q[e] = 0;
    end
    corr_since = 32'h1 << GapReload;
    corr_epoch_gap = 32'h1 << GapReload;
    corr_admitted = No;
  endfunction

  function automatic longint wrap40(input longint value);
    return (value <<< 24) >>> 24;
  endfunction

  function automatic int unsigned gap_step(input int unsigned mask);
    int unsigned next;
    next = 0;
    for (int g = 0; g < 32; g++) begin
      if (mask[g]) begin
        next[(g + 1 > GapReload) ? GapReload : g + 1] = 1'b1;
      end
    end
    return next;
  endfunction

  // dumps on their way to the record writer
  typedef struct {
    bit     dump;
    int     elem;
    bit     priming;
    int     i_value;
    int     q_value;
    longint capture_ps;
  } dump_t;

  dump_t dump_line [$];
  bit    force_optional = 1'b0;
  longint optional_until_ps = 0;
  longint stop_capture_from_ps = Never;
  longint stop_capture_to_ps = 0;
  longint tracking_stop_ps = 0;

  function automatic dump_t corr_count(input bit first, input int sample_i, input int sample_q, input bit [31:0] angle);
    dump_t result;
    int elem;
    int rnd;
    int countdown;
    bit priming;
    bit start;
    bit last;
    bit dumped;
    longint mixed_i;
    longint mixed_q;
    longint sum_i;
    longint sum_q;
    result = '{default: 0};
    start = first && (!corr_active || corr_elem_count != 0);
    corr_active = 1'b1;
    if (start) begin
      elem = 0;
      rnd = 0;
      countdown = 0;
      priming = 1'b1;
    end else begin
      elem = corr_elem_count;
      rnd = corr_round;
      countdown = corr_countdown;
      priming = corr_priming;
    end
    last = (elem == elements - 1) && (rnd == epoch_samples(corr_code) - 1);
    if (elem == 0 && rnd == 0) begin
      corr_code = (epoch_code > 12) ? 12 : epoch_code;
    end
    mix(sample_i, sample_q, angle, mixed_i, mixed_q);
    sum_i = wrap40(corr_acc_i[elem] + mixed_i);
    sum_q = wrap40(corr_acc_q[elem] + mixed_q);
    dumped = (countdown == 0) && (rnd < dump_stride);
    corr_acc_i[elem] = dumped ? 0 : sum_i;
    corr_acc_q[elem] = dumped ? 0 : sum_q;
    corr_elem_count = (elem == elements - 1) ? 0 : elem + 1;
    if (last) begin
      corr_round = 0;
      corr_countdown = 0;
      corr_priming = 1'b0;
      corr_epoch++;
    end else begin
      corr_round = (elem == elements - 1) ? rnd + 1 : rnd;
      corr_countdown = (countdown == 0) ? dump_stride - 1 : countdown - 1;
      corr_priming = priming;
    end
    if (dumped) begin
      result.dump = 1'b1;
      result.elem = elem;
      result.priming = priming;
      result.i_value = round_record(sum_i);
      result.q_value = round_record(sum_q);
    end
    return result;
  endfunction

  // records expected at the weight port, in FIFO order
  typedef struct {
    int          serial;
    int          epoch;
    int          elem;
    int          i_value;
    int          q_value;
    int unsigned gap_mask;
    longint      write_ps;
    bit          optional;
    bit          exact;
    bit          admission_unknown;
  } record_t;

  record_t pending [$];
  int      record_serial = 0;
  int      occupancy_low = 0;
  int      occupancy_high = 0;
  longint  records_written = 0;

  // reader state seen by the writer around core resets
  function automatic int reader_ready(input longint time_ps);
    longint margin;
    margin = 40 * core_period_ps + 8 * smp_period_ps;
    if (reset_assert_ps[Core] == 0 && !reset_raw[Core]) begin
      return Yes;
    end
    if (reset_raw[Core]) begin
      return (time_ps < reset_assert_ps[Core] + 2 * core_period_ps) ? Yes
           : (time_ps < reset_assert_ps[Core] + margin) ? Maybe : No;
    end
    if (time_ps < reset_release_ps[Core]) begin
      return (time_ps < reset_assert_ps[Core] + 2 * core_period_ps) ? Yes : No;
    end
    return (time_ps < reset_release_ps[Core] + margin) ? Maybe : Yes;
  endfunction

  function automatic int admission(input int ready);
    int free_low;
    int free_high;
    int taken_ahead;
    if (ready == No) begin
      return No;
    end
    taken_ahead = occupancy_low > RecordsAhead ? RecordsAhead : occupancy_low;
    free_low = 256 - occupancy_high - 1;
    free_high = 256 - (occupancy_low - taken_ahead) + 1;
    if (free_high < elements) begin
      return No;
    end
    if (free_low >= elements && ready == Yes) begin
      return Yes;
    end
    return Maybe;
  endfunction

  // record writer, seen RecordWriteDelay cycles after the sample that dumps
  function automatic void corr_write(input dump_t item);
    int decision;
    int ready;
    int written;
    record_t record;
    ready = reader_ready(now_ps());
    if (item.dump) begin
      decision = No;
      if (item.elem == 0) begin
        decision = admission(ready);
        if (item.priming) begin
          corr_since = 32'h1 << GapReload;
        end else if (decision == Yes) begin
          corr_admitted = Yes;
          corr_epoch_gap = corr_since;
          corr_since = 32'h2;
        end else if (decision == No) begin
          corr_admitted = No;
          corr_since = gap_step(corr_since);
          drops_low++;
          drops_high++;
        end else begin
          corr_admitted = Maybe;
          corr_epoch_gap = corr_since;
          corr_since = 32'h2 | gap_step(corr_since);
          drops_high++;
        end
      end
      written = item.elem == 0 ? decision : corr_admitted;
      if (!item.priming && written != No) begin
        record.serial = record_serial++;
        record.epoch = corr_epoch;
        record.elem = item.elem;
        record.i_value = item.i_value;
        record.q_value = item.q_value;
        record.gap_mask = corr_epoch_gap;
        record.write_ps = item.capture_ps + RecordWriteDelay * smp_period_ps;
        record.optional = written == Maybe || force_optional || now_ps() < optional_until_ps || ready != Yes
                          || (item.capture_ps >= stop_capture_from_ps && item.capture_ps <= stop_capture_to_ps)
                          || reset_overlaps(Core, now_ps() - 40 * core_period_ps, now_ps());
        record.exact = corr_tracking;
        record.admission_unknown = written == Maybe;
        pending.push_back(record);
        records_written++;
        occupancy_high++;
        if (written == Yes) begin
          occupancy_low++;
        end
      end
    end
    if (ready == No) begin
      corr_since = 32'h1 << GapReload;
      corr_admitted = No;
    end else if (ready == Maybe) begin
      corr_since = corr_since | (32'h1 << GapReload);
      if (corr_admitted == Yes) begin
        corr_admitted = Maybe;
      end
    end
  endfunction

  // samples: what psync captured at this edge, then the next sample
  always @(posedge smp_clk) begin
    dump_t item;
    bit [31:0] angle;
    smp_cycles++;
    item = '{default: 0};
    if (logic_reset[Smp] || reset_raw[Smp]) begin
      force_optional = 1'b1;
      while (dump_line.size() > 0) begin
        corr_write(dump_line.pop_front());
      end
      force_optional = 1'b0;
      corr_tracking = 1'b0;
      corr_reset();
    end else if (tone_valid && corr_tracking) begin
      angle = corr_phase;
      corr_phase = corr_phase + nco_step;
      if (corr_active || tone_first) begin
        item = corr_count(tone_first, int'($signed(tone_i)), int'($signed(tone_q)), angle);
      end
    end
    if (tracking_stop_ps != 0 && now_ps() > tracking_stop_ps) begin
      corr_tracking = 1'b0;
      tracking_stop_ps = 0;
    end
    item.capture_ps = now_ps();
    dump_line.push_back(item);
    if (dump_line.size() > WriterDelay) begin
      item = dump_line.pop_front();
      corr_write(item);
    end

    #(drive_ps * 1ps);
    if (stream_on && (stream_idle_percent == 0 || random_range(0, 99) >= stream_idle_percent)) begin
      bit [31:0] phase;
      int sample_i;
      int sample_q;
      phase = tone_offset[stream_elem] + tone_phase;
      tone_sample(phase, sample_i, sample_q);
      tone_valid = 1'b1;
      tone_first = stream_elem == 0;
      tone_i = 12'(sample_i);
      tone_q = 12'(sample_q);
      tone_phase = tone_phase + nco_step + tone_drift;
      stream_elem = (stream_elem == elements - 1) ? 0 : stream_elem + 1;
      stream_count++;
    end else begin
      tone_valid = 1'b0;
      tone_first = 1'b0;
      tone_i = 12'(random32());
      tone_q = 12'(random32());
    end
  end

  // Weight port: ready pattern
  localparam int ReadyHigh = 0;
  localparam int ReadyRandom = 1;
  localparam int ReadyLow = 2;

  int ready_mode = ReadyHigh;

  initial begin
    wgt_ready = 1'b0;
  end

  always @(posedge core_clk) begin
    #(drive_ps * 1ps);
    case (ready_mode)
      ReadyHigh: wgt_ready = 1'b1;
      ReadyRandom: wgt_ready = random_range(0, 3) != 0;
      default: wgt_ready = 1'b0;
    endcase
  end

  // nominal weights as written by the host, every version with its times
  typedef struct {
    bit [31:0] value;
    int        serial;
    longint    issue_ps;
    longint    ack_ps;
    bit        doubtful;
    longint    new_from_offer;
    int        old_through_serial;
  } version_t;

  version_t weight_versions [512][$];
  int       weight_floor [512];
  int       write_serial = 0;

  int     active_set = -1;
  bit     set_pending = 1'b0;
  int     set_requested = 0;
  longint set_issue_ps = 0;
  longint set_ack_ps = 0;

  // loop state the estimator may hold, per element
  loop_state_t loop_alternatives [32][$];

  typedef struct {
    bit        valid;
    bit [63:0] word;
    longint    issue_ps;
    longint    ack_ps;
  } host_loop_t;

  host_loop_t loop_host [32];

  // history ring
  bit [31:0] history_model [2048];
  bit        history_known [2048];
  int        history_base = 0;
  int        history_pointer = 0;
  bit        history_tracking = 1'b0;
  longint    epochs_out = 0;

  function automatic void history_reset();
    history_base = 0;
    history_pointer = 0;
    for (int a = 0; a < 2048; a++) begin
      history_known[a] = 1'b0;
    end
  endfunction

  function automatic int history_address(input int elem);
    int slots;
    slots = HistoryWords / elements;
    if (elem == 0) begin
      history_base = history_pointer;
      history_pointer = history_pointer + elements;
      if (history_pointer >= slots * elements) begin
        history_pointer = 0;
      end
    end
    return history_base + elem;
  endfunction

  // weight output
  typedef struct {
    int        elem;
    bit [31:0] data [8];
    longint    offer_ps;
    longint    offer_index;
    longint    ready_low_ps;
    int        offers_since_low;
    longint    accept_ps [8];
  } output_t;

  output_t out_record;
  int      out_beam = 0;
  bit      out_offered = 1'b0;
  bit      out_stalled = 1'b0;
  bit [40:0] out_payload;
  longint  weights_accepted = 0;
  longint  throughput_target = -1;
  longint  throughput_done_ps = 0;
  longint  records_offered = 0;
  longint  records_out = 0;
  longint  content_loose_until_ps = 0;
  longint  stall_start_ps = 0;
  longint  records_checked_exact = 0;
  longint  records_checked_loose = 0;
  longint  last_ready_low_ps = 0;
  int      offers_since_low = 0;
  longint  latency_worst_ps = 0;
  longint  latency_checked = 0;
  bit      content_checks = 1'b1;

  always @(posedge core_clk) begin
    bit [40:0] payload;
    if (monitors_on) begin
      payload = {wgt_data, wgt_elem, wgt_beam, wgt_last};
      if (!wgt_ready) begin
        if (last_ready_low_ps < now_ps() - core_period_ps - 1000) begin
          stall_start_ps = now_ps();
        end
        last_ready_low_ps = now_ps();
        offers_since_low = 0;
      end
      if (logic_reset[Core]) begin
        if (in_reset_window(Core) && wgt_valid !== 1'b0) begin
          fail("wgt_valid not low while core is in reset");
        end
        if (out_beam != 0 || out_offered) begin
          trace($sformatf("record of element %0d cut by core reset after %0d weights", out_record.elem, out_beam));
        end
        out_beam = 0;
        out_offered = 1'b0;
        out_stalled = 1'b0;
      end else begin
        if ($isunknown(wgt_valid)) begin
          fail("wgt_valid unknown");
        end
        if (out_stalled && (wgt_valid !== 1'b1 || payload !== out_payload)) begin
          fail($sformatf("weight withdrawn or changed while wgt_ready was low (was elem %0d beam %0d)",
                         out_payload[8:4], out_payload[3:1]));
        end
        if (wgt_valid === 1'b1) begin
          if ($isunknown(payload)) begin
            fail($sformatf("weight with unknown bits: %h", payload));
          end
          if (!out_offered) begin
            out_offered = 1'b1;
            out_record.offer_ps = now_ps();
            out_record.offer_index = records_offered++;
            out_record.ready_low_ps = last_ready_low_ps;
            out_record.offers_since_low = ++offers_since_low;
            occupancy_low = occupancy_low > 0 ? occupancy_low - 1 : 0;
            occupancy_high = occupancy_high > 0 ? occupancy_high - 1 : 0;
          end
          if (wgt_ready) begin
            weight_taken(payload);
          end
        end
        out_stalled = wgt_valid === 1'b1 && !wgt_ready;
        out_payload = payload;
      end
    end
  end

  function automatic void weight_taken(input bit [40:0] payload);
    int beam;
    int elem;
    beam = int'(payload[3:1]);
    elem = int'(payload[8:4]);
    weights_accepted++;
    if (weights_accepted == throughput_target) begin
      throughput_done_ps = now_ps();
    end
    if (beam != out_beam) begin
      fail($sformatf("weight for beam %0d where beam %0d was due (element %0d)", beam, out_beam, elem));
    end
    if (payload[0] != (out_beam == 7)) begin
      fail($sformatf("wgt_last %0d on beam %0d", payload[0], out_beam));
    end
    if (out_beam == 0) begin
      out_record.elem = elem;
    end else if (elem != out_record.elem) begin
      fail($sformatf("element changes from %0d to %0d inside a record", out_record.elem, elem));
    end
    if (elem >= elements) begin
      fail($sformatf("weight for element %0d of %0d", elem, elements));
    end
    out_record.data[out_beam] = payload[40:9];
    out_record.accept_ps[out_beam] = now_ps();
    out_beam++;
    if (out_beam == 8 || payload[0]) begin
      record_out(out_record);
      out_beam = 0;
      out_offered = 1'b0;
    end
  endfunction

  // records waiting in psync and their weights, for the throughput figure
  function automatic int records_waiting();
    int count;
    longint now;
    now = now_ps();
    count = 0;
    foreach (pending[j]) begin
      if (!pending[j].optional && pending[j].write_ps <= now) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int weights_waiting();
    return 8 * records_waiting() - out_beam;
  endfunction

  // match an output to the FIFO order; optional records before it may be missing
  function automatic int match_record(input output_t out);
    int candidates [$];
    longint slack;
    slack = 2 * smp_period_ps;
    for (int j = 0; j < pending.size(); j++) begin
      if (pending[j].write_ps > out.offer_ps + slack) begin
        break;
      end
      if (pending[j].elem == out.elem) begin
        candidates.push_back(j);
      end
      if (!pending[j].optional) begin
        break;
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end

    // Records leave in write order, so the oldest candidate whose weights fit exactly is the one. Every epoch
    // starts with element 0, and an epoch whose admission the model could not decide offers one candidate each.
    if (candidates.size() > 1 && content_checks) begin
      foreach (candidates[k]) begin
        if (check_record(pending[candidates[k]], out, 1'b0)) begin
          return candidates[k];
        end
      end
    end
    return candidates[candidates.size() - 1];
  endfunction

  bit     previous_free = 1'b0;
  longint previous_last_ps = 0;
  int     last_epoch_out = -1;
  longint last_epoch_out_ps = 0;

  function automatic void record_out(input output_t out);
    int chosen;
    record_t record;
    longint latency;
    bit free;
    records_out++;
    chosen = match_record(out);
    if (chosen < 0) begin
      if (pending.size() > 0) begin
        fail($sformatf("record of element %0d at the port where element %0d (record %0d, epoch %0d%s) was due",
                       out.elem, pending[0].elem, pending[0].serial, pending[0].epoch,
                       pending[0].optional ? ", optional" : ""));
      end else begin
        fail($sformatf("record of element %0d at the port with none written", out.elem));
      end
      return;
    end
    for (int j = 0; j < chosen; j++) begin
      trace($sformatf("optional record %0d (element %0d) not delivered", pending[0].serial, pending[0].elem));
      if (epoch_was_dropped(pending[0])) begin
        trace($sformatf("epoch %0d was dropped", pending[0].epoch));
        drops_low = drops_low < drops_high ? drops_low + 1 : drops_high;
      end
      occupancy_high = occupancy_high > 0 ? occupancy_high - 1 : 0;
      void'(pending.pop_front());
    end
    record = pending.pop_front();
    stop_record_out(record);

    // Every epoch between two delivered ones was dropped, so the epoch last delivered fixes the gap of an
    // element-0 record, and of the rest of its epoch, where the model could not decide the admissions.
    if (record.elem == 0 && last_epoch_out >= 0 && !reset_since(last_epoch_out_ps)) begin
      int gap;
      gap = record.epoch - last_epoch_out;
      gap = gap > GapReload ? GapReload : gap;
      if (gap > 0 && record.gap_mask[gap] && record.gap_mask != 32'h1 << gap) begin
        trace($sformatf("epoch %0d follows epoch %0d, gap %0d", record.epoch, last_epoch_out, gap));
        record.gap_mask = 32'h1 << gap;
        foreach (pending[j]) begin
          if (pending[j].epoch == record.epoch) begin
            pending[j].gap_mask = record.gap_mask;
          end
        end
      end
    end
    last_epoch_out = record.epoch;
    last_epoch_out_ps = now_ps();

    // write to last weight, for a record that no backpressure held: wgt_ready high from its write on,
    // and the record before it free as well or already out by then
    free = !record.optional && record.write_ps > last_ready_low_ps
           && (previous_free || previous_last_ps < record.write_ps);
    previous_free = free;
    previous_last_ps = out.accept_ps[7];
    if (free) begin
      latency = out.accept_ps[7] - record.write_ps;
      latency_checked++;
      if (latency > latency_worst_ps) begin
        latency_worst_ps = latency;
      end
      if (latency > LatencyLimit * core_period_ps) begin
        fail($sformatf("record %0d (element %0d): last weight %0.2f core cycles after its write, limit %0d",
                       record.serial, record.elem, real'(latency) / real'(core_period_ps), LatencyLimit));
      end
    end

    if (record.elem == 0) begin
      epochs_out++;
    end
    if (content_checks) begin
      void'(check_record(record, out, 1'b1));
    end
  endfunction

  // An epoch of undecided admission whose first record was passed over was dropped, unless a reset
  // could have discarded its records instead.
  function automatic bit epoch_was_dropped(input record_t record);
    return record.elem == 0 && record.admission_unknown && !reset_since(record.write_ps);
  endfunction

  // a reset near or after this time, which may have discarded records or restarted the gap count
  function automatic bit reset_since(input longint time_ps);
    longint since;
    since = time_ps - 2 * (40 * core_period_ps + 8 * smp_period_ps);
    return reset_overlaps(Core, since, now_ps()) || reset_overlaps(Smp, since, now_ps())
        || reset_overlaps(Ctl, since, now_ps());
  endfunction

  // Content of a record's weights

  localparam int RetireCycles = 2300;
  localparam int MaxAlternatives = 6;
  localparam int SetSwitchCycles = 120;
  localparam int LoopWriteCycles = 60;

  function automatic int weight_address(input int set, input int beam, input int elem);
    return set * 256 + beam * 32 + elem;
  endfunction

  // oldest version of a word that a record offered at offer_ps may still use
  function automatic int version_floor(input int address, input output_t out, input bit switching);
    int floor;
    floor = weight_floor[address];
    for (int i = weight_versions[address].size() - 1; i > floor; i--) begin
      version_t version;
      version = weight_versions[address][i];
      if (version.doubtful) begin
        continue;
      end
      if (switching && version.ack_ps < set_issue_ps) begin
        floor = i;
        break;
      end
      if (version.ack_ps > last_ready_low_ps && out.offer_ps - version.ack_ps > RetireCycles * core_period_ps) begin
        floor = i;
        break;
      end
      if (out.offer_index >= version.new_from_offer) begin
        floor = i;
        break;
      end
    end
    return floor;
  endfunction

  // a version the record may have read
  function automatic bit version_usable(input int address, input int index, input output_t out, input int serial);
    return weight_versions[address][index].issue_ps < out.offer_ps
        && serial > weight_versions[address][index].old_through_serial;
  endfunction

  typedef int chosen_t [8];

  function automatic bit weights_exact(input output_t out, input int serial, input int set, input int angle,
                                       input bit switching, output chosen_t chosen);
    for (int b = 0; b < 8; b++) begin
      int address;
      int floor;
      address = weight_address(set, b, out.elem);
      floor = version_floor(address, out, switching);
      chosen[b] = -1;
      for (int i = weight_versions[address].size() - 1; i >= floor; i--) begin
        if (version_usable(address, i, out, serial)
            && rotate_word(weight_versions[address][i].value, angle) == out.data[b]) begin
          chosen[b] = i;
          break;
        end
      end
      if (chosen[b] < 0) begin
        return 1'b0;
      end
    end
    return versions_consistent(out, set, chosen);
  endfunction

  // the 8 words of a record come from one state of the weight memory
  function automatic bit versions_consistent(input output_t out, input int set, input chosen_t chosen);
    int top;
    top = -1;
    for (int b = 0; b < 8; b++) begin
      int serial;
      serial = weight_versions[weight_address(set, b, out.elem)][chosen[b]].serial;
      if (serial > top) begin
        top = serial;
      end
    end
    for (int b = 0; b < 8; b++) begin
      int address;
      address = weight_address(set, b, out.elem);
      for (int i = chosen[b] + 1; i < weight_versions[address].size(); i++) begin
        if (weight_versions[address][i].serial <= top && !weight_versions[address][i].doubtful) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic real magnitude_tolerance(input real magnitude);
    return 6.0 + magnitude / 2048.0;
  endfunction

  // without the exact model: each weight is a nominal word turned by one angle common to the record
  function automatic bit weights_loose(input output_t out, input int serial, input int set, input bit switching,
                                       output chosen_t chosen, output int angle);
    int first_angle;
    for (int b = 0; b < 8; b++) begin
      int address;
      int floor;
      real magnitude;
      address = weight_address(set, b, out.elem);
      floor = version_floor(address, out, switching);
      magnitude = weight_magnitude(out.data[b]);
      chosen[b] = -1;
      for (int i = weight_versions[address].size() - 1; i >= floor; i--) begin
        real nominal;
        nominal = weight_magnitude(weight_versions[address][i].value);
        if (version_usable(address, i, out, serial)
            && magnitude > nominal - magnitude_tolerance(nominal)
            && magnitude < nominal + magnitude_tolerance(nominal)) begin
          chosen[b] = i;
          break;
        end
      end
      if (chosen[b] < 0) begin
        return 1'b0;
      end
      angle = (weight_angle(weight_versions[address][chosen[b]].value) - weight_angle(out.data[b])) & PhaseMask;
      if (b == 0) begin
        first_angle = angle;
      end else begin
        real limit;
        limit = real'(1 << PhaseBits) * (8.0 / nominal_magnitude(address, chosen[b])) / 6.283 + 600.0;
        if (real'(wrap24(longint'(angle) - longint'(first_angle))) > limit
            || real'(wrap24(longint'(angle) - longint'(first_angle))) < -limit) begin
          return 1'b0;
        end
      end
    end
    angle = first_angle;
    return versions_consistent(out, set, chosen);
  endfunction

  function automatic real nominal_magnitude(input int address, input int index);
    return weight_magnitude(weight_versions[address][index].value);
  endfunction

  typedef struct {
    loop_state_t state;
    bit          override;
    loop_state_t override_state;
  } start_t;

  // With commit at 0 it only tells whether the weights fit the record exactly, and changes nothing.
  function automatic bit check_record(input record_t record, input output_t out, input bit commit);
    int          sets [$];
    start_t      starts [$];
    loop_state_t next_states [$];
    int          measured;
    bit          matched;
    bit          switching;
    int          used_set;
    chosen_t     used_versions;
    int          history_words [$];
    int          address;
    bit          exact;
    int          elem;
    take_t       take;
    setting_t    choices [$];
    setting_t    used_setting;
    loop_state_t used_state;
    int          used_gap;
    bit          may_write;

    elem = record.elem;
    take = take_window(record.write_ps, out.offer_ps, out.ready_low_ps, out.offers_since_low);
    record_settings(elem, take, choices);
    may_write = 1'b0;
    foreach (choices[c]) begin
      may_write |= choices[c].enable;
    end

    // sets this record may use
    if (active_set < 0) begin
      sets = '{0, 1};
    end else if (elem == 0 && set_pending && out.offer_ps > set_issue_ps) begin
      if (out.offer_ps > set_ack_ps + SetSwitchCycles * core_period_ps && last_ready_low_ps < set_ack_ps
          && !older_write_may_block()) begin
        sets = '{set_requested};
      end else begin
        sets = '{active_set, set_requested};
      end
    end else begin
      sets = '{active_set};
    end

    // loop states it may start from
    for (int i = 0; i < loop_alternatives[elem].size(); i++) begin
      start_t start;
      start.state = loop_alternatives[elem][i];
      start.override = 1'b0;
      starts.push_back(start);
    end
    if (loop_host[elem].valid && out.offer_ps > loop_host[elem].issue_ps) begin
      start_t start;
      loop_state_t host_state;
      host_state = unpack_state(loop_host[elem].word);
      if (out.offer_ps > loop_host[elem].ack_ps + LoopWriteCycles * core_period_ps) begin
        starts.delete();
      end else begin
        foreach (starts[i]) begin
          starts[i].override = 1'b1;
          starts[i].override_state = host_state;
        end
      end
      start.state = host_state;
      start.override = 1'b0;
      starts.push_back(start);
      if (commit) begin
        loop_host[elem].valid = 1'b0;
      end
    end

    exact = record.exact && starts.size() > 0 && out.offer_ps > content_loose_until_ps;
    matched = 1'b0;
    if (!commit && !exact) begin
      return 1'b0;
    end
    if (commit) begin
      trace($sformatf("record %0d element %0d written %0d ps offered %0d ps, %0d starting states", record.serial, elem,
                      record.write_ps, out.offer_ps, starts.size()));
    end
    address = (history_tracking && commit) ? history_address(elem) : -1;

    if (exact) begin
      measured = measure(record.i_value, record.q_value);
      foreach (starts[s]) begin
        for (int gap = 1; gap < 32; gap++) begin
          if (!record.gap_mask[gap]) begin
            continue;
          end
          foreach (choices[c]) begin
          foreach (sets[k]) begin
            loop_result_t result;
            chosen_t chosen;
            loop_state_t next;
            switching = sets[k] != active_set;
            result = loop_update(starts[s].state, measured, gap, choices[c].enable, choices[c].kp, choices[c].ki);
            if (!weights_exact(out, record.serial, sets[k], result.angle, switching, chosen)) begin
              continue;
            end
            next = starts[s].state;
            if (result.write) begin
              next.phase = result.phase;
              next.frequency = result.frequency;
            end
            if (starts[s].override) begin
              next = starts[s].override_state;
            end
            if (!has_state(next_states, next)) next_states.push_back(next);
            history_words.push_back(result.history);
            matched = 1'b1;
            used_set = sets[k];
            used_versions = chosen;
            used_setting = choices[c];
            used_state = starts[s].state;
            used_gap = gap;
          end
          end
        end
      end
      if (!commit) begin
        return matched;
      end
      if (!matched) begin
        report_mismatch(record, out, starts, sets, measured, choices[0]);
      end
      records_checked_exact++;
    end else begin
      foreach (sets[k]) begin
        chosen_t chosen;
        int angle;
        switching = sets[k] != active_set;
        if (!matched && weights_loose(out, record.serial, sets[k], switching, chosen, angle)) begin
          matched = 1'b1;
          used_set = sets[k];
          used_versions = chosen;
        end
      end
      if (!matched) begin
        fail($sformatf("record %0d (element %0d): weights are not the nominal words of set %0d turned by one angle",
                       record.serial, elem, sets[0]));
        for (int b = 0; b < 8; b++) begin
          trace($sformatf("  beam %0d: %08h", b, out.data[b]));
        end
      end
      records_checked_loose++;
    end

    record_taken(elem, take);
    trace($sformatf("record %0d element %0d taken at %0d ps (or %0d to %0d ps), %0d settings, used %s", record.serial,
                    elem, take.exact_ps, take.early_ps, take.late_ps, choices.size(), setting_text(used_setting)));
    if (settings_strict) begin
      strict_records++;
      if (!exact) begin
        fail($sformatf("record %0d (element %0d): not checked exactly while the loop settings are timed",
                       record.serial, elem));
      end else if (choices.size() != 1) begin
        fail($sformatf("record %0d (element %0d): outcome undecided, taken at %0d ps or from %0d to %0d ps, %0d settings possible",
                       record.serial, elem, take.exact_ps, take.early_ps, take.late_ps, choices.size()));
      end else if (matched) begin
        count_told_apart(used_state, measured, used_gap, used_setting, take);
      end else begin
        diagnose_setting(record, out, starts[0].state, measured, sets[0], take, choices[0]);
      end
    end

    // adopt what the record showed
    if (matched) begin
      for (int b = 0; b < 8; b++) begin
        int word;
        word = weight_address(used_set, b, elem);
        if (used_versions[b] > weight_floor[word]) begin
          weight_floor[word] = used_versions[b];
        end
      end
      if (used_set != active_set) begin
        if (active_set >= 0 && !(set_pending && used_set == set_requested)) begin
          fail($sformatf("record %0d uses set %0d with no change requested", record.serial, used_set));
        end
        active_set = used_set;
        if (set_pending && used_set == set_requested) begin
          set_pending = 1'b0;
        end
      end
    end
    if (exact && matched && next_states.size() <= MaxAlternatives) begin
      loop_alternatives[elem] = next_states;
    end else if (may_write) begin
      loop_alternatives[elem].delete();
    end
    if (address >= 0) begin
      history_known[address] = 1'b0;
      if (exact && matched) begin
        history_known[address] = 1'b1;
        history_model[address] = history_words[0];
        foreach (history_words[i]) begin
          if (history_words[i] != history_words[0]) begin
            history_known[address] = 1'b0;
          end
        end
      end
    end
    return matched;
  endfunction

  // a record that fits none of its epoch's settings: which setting near its take does it fit
  function automatic void diagnose_setting(input record_t record, input output_t out, input loop_state_t state,
                                           input int measured, input int set, input take_t take,
                                           input setting_t expected);
    setting_t near [$];
    settings_over(take.exact_ps - 60 * core_period_ps, take.exact_ps + 60 * core_period_ps, near);
    foreach (near[k]) begin
      for (int gap = 1; gap < 32; gap++) begin
        loop_result_t result;
        chosen_t chosen;
        if (!record.gap_mask[gap] || near[k] == expected) begin
          continue;
        end
        result = loop_update(state, measured, gap, near[k].enable, near[k].kp, near[k].ki);
        if (weights_exact(out, record.serial, set, result.angle, 1'b0, chosen)) begin
          fail($sformatf("split epoch: record %0d (element %0d, epoch %0d, taken at %0d ps) used %s where its epoch's copy holds %s",
                         record.serial, record.elem, record.epoch, take.exact_ps, setting_text(near[k]),
                         setting_text(expected)));
          return;
        end
      end
    end
  endfunction

  // a weight write accepted before the set request may still sit in the posted buffer
  function automatic bit older_write_may_block();
    for (int a = 0; a < 512; a++) begin
      for (int i = 0; i < weight_versions[a].size(); i++) begin
        if (weight_versions[a][i].issue_ps < set_issue_ps
            && weight_versions[a][i].ack_ps > set_issue_ps - RetireCycles * core_period_ps) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic bit has_state(input loop_state_t states [$], input loop_state_t state);
    foreach (states[i]) begin
      if (states[i] == state) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void report_mismatch(input record_t record, input output_t out, input start_t starts [$],
                                          input int sets [$], input int measured, input setting_t setting);
    loop_result_t result;
    int gap;
    int address;
    gap = 1;
    for (int g = 31; g >= 1; g--) begin
      if (record.gap_mask[g]) begin
        gap = g;
      end
    end
    result = loop_update(starts[0].state, measured, gap, setting.enable, setting.kp, setting.ki);
    fail($sformatf("record %0d (element %0d, epoch %0d, gap %0d, set %0d, %s): weights differ from the model",
                   record.serial, record.elem, record.epoch, gap, sets[0], setting_text(setting)));
    $display("  record I %0d Q %0d measured 0x%06h, state ref 0x%04h freq 0x%06h phase 0x%06h, angle 0x%06h",
             record.i_value, record.q_value, measured, starts[0].state.reference, starts[0].state.frequency,
             starts[0].state.phase, result.angle);
    for (int b = 0; b < 8; b++) begin
      address = weight_address(sets[0], b, record.elem);
      $display("  beam %0d: got %08h, expected %08h (nominal %08h)", b, out.data[b],
               rotate_word(weight_versions[address][$].value, result.angle), weight_versions[address][$].value);
    end
  endfunction

  // The testbench's copy of the datapath against the models' vectors
  bit [31:0] vector_words [0:4095];

  function automatic int vector_signed(input bit [31:0] value, input int bits);
    return signed_bits(longint'(value), bits);
  endfunction

  function automatic int read_vectors(input string name);
    for (int j = 0; j < 4096; j++) begin
      vector_words[j] = 32'h0;
    end
    $readmemh({"tb/vectors/", name, ".hex"}, vector_words);
    if (vector_words[0] == 0) begin
      fail($sformatf("reference vectors tb/vectors/%s.hex missing or empty", name));
    end
    return int'(vector_words[0]);
  endfunction

  function automatic void check_reference_vectors();
    int count;
    int bad;
    int position;
    bad = 0;

    count = read_vectors("measure");
    for (int n = 0; n < count; n++) begin
      int z;
      z = measure(vector_signed(vector_words[1 + 3 * n], 32), vector_signed(vector_words[2 + 3 * n], 32));
      if (z != int'(vector_words[3 + 3 * n])) begin
        bad++;
      end
    end

    count = read_vectors("loop");
    for (int n = 0; n < count; n++) begin
      loop_state_t state;
      loop_result_t result;
      bit [31:0] control;
      state = unpack_state({vector_words[1 + 8 * n], vector_words[2 + 8 * n]});
      control = vector_words[4 + 8 * n];
      result = loop_update(state, int'(vector_words[3 + 8 * n]), int'(control[4:0]), control[5],
                           int'(control[11:8]), int'(control[15:12]));
      if (result.phase != int'(vector_words[5 + 8 * n]) || result.frequency != int'(vector_words[6 + 8 * n])
          || result.angle != int'(vector_words[7 + 8 * n]) || result.history != int'(vector_words[8 + 8 * n])) begin
        bad++;
      end
    end

    count = read_vectors("rotate");
    for (int n = 0; n < count; n++) begin
      if (rotate_word(vector_words[1 + 3 * n], int'(vector_words[2 + 3 * n])) != vector_words[3 + 3 * n]) begin
        bad++;
      end
    end

    count = read_vectors("correlator");
    position = 1;
    for (int stream = 0; stream < count; stream++) begin
      int records;
      int samples;
      int since;
      int checked;
      int saved_elements;
      int saved_code;
      bit [31:0] saved_step;
      bit [31:0] phase;
      saved_elements = elements;
      saved_code = epoch_code;
      saved_step = nco_step;
      elements = int'(vector_words[position]);
      epoch_code = int'(vector_words[position + 1]);
      samples = (int'(vector_words[position + 2]) * elements) << (4 + epoch_code);
      nco_step = vector_words[position + 3];
      dump_stride = stride(elements);
      for (int e = 0; e < elements; e++) begin
        tone_offset[e] = vector_words[position + 4 + e];
      end
      position = position + 4 + elements;
      records = int'(vector_words[position]);
      position++;
      corr_reset();
      phase = 32'h0;
      since = GapReload;
      checked = 0;
      for (int t = 0; t < samples; t++) begin
        dump_t item;
        bit [31:0] angle;
        int sample_i;
        int sample_q;
        tone_sample(tone_offset[t % elements] + phase, sample_i, sample_q);
        phase = phase + nco_step;
        angle = corr_phase;
        corr_phase = corr_phase + nco_step;
        item = corr_count(t % elements == 0, sample_i, sample_q, angle);
        if (item.dump) begin
          int gap;
          gap = since;
          if (item.elem == 0) begin
            since = item.priming ? GapReload : 1;
          end
          if (!item.priming) begin
            if (checked < records) begin
              if (item.elem != int'(vector_words[position]) || item.i_value != vector_signed(vector_words[position + 1], 32)
                  || item.q_value != vector_signed(vector_words[position + 2], 32)
                  || (item.elem == 0 && gap != int'(vector_words[position + 3]))) begin
                bad++;
              end
            end
            position += 4;
            checked++;
          end
        end
      end
      if (checked != records) begin
        bad++;
      end
      elements = saved_elements;
      epoch_code = saved_code;
      nco_step = saved_step;
      dump_stride = stride(elements);
      corr_reset();
      corr_epoch = 0;
    end
    if (bad != 0) begin
      fail($sformatf("the testbench's datapath copy differs from the model vectors in %0d cases", bad));
    end
  endfunction
