// Loop settings with the correlator stopped (release 1.6)

  // Coverage of the stop run. A stop is placed by the first smp edge after the CTRL write that
  // clears run, counted from the nearest dump. A setting write is placed in ctl cycles after the
  // edge of the first STATUS read that shows the handshake complete (bit 3 low), or after the
  // stop's own write. Reads and writes both land on ctl edges, so every other core cycle is the
  // finest step a host can make, and a write can follow a read or write 3 ctl cycles after its
  // edge at the earliest.
  localparam int WriteFirst = 3;
  localparam int WriteOffsets = 7;
  localparam int StallStops = 4;
  localparam int Families = 5;

  // offsets are kept with OffsetBase added
  localparam int OffsetBase = 16;

  int     stop_offset_count [32];
  int     write_offset_count [Families][32];
  int     late_dump_count [32][32];
  int     latest_dump = -1000;
  longint stop_dump_ps = -1;
  bit     block_stopped = 1'b0;
  int     stop_trials = 0;
  int     epoch_stop_count = 0;
  int     stall_stop_count = 0;
  int     quick_run_count = 0;
  int     reset_fall_count [4];

  longint stop_seen_ps = 0;
  longint stop_write_ps = 0;

  // The core's stop is seen at the ports only through STATUS reads, with the bench kept outside the
  // design so that it also runs on the netlist. Reads go back to back, one every 3 ctl cycles.
  task automatic stop_status(output bit [31:0] data, output longint edge_ps);
    host_result_t result;
    status_sample_t sample;
    host_read_access(RegStatus, 1'b1, result);
    data = result.data;
    edge_ps = -1;
    if (!result.completed || result.response != Okay) begin
      if (!reset_overlaps(Ctl, result.issue_ps, now_ps())) begin
        fail($sformatf("read of STATUS: completed %0d response %0d", result.completed, result.response));
      end
      return;
    end
    edge_ps = result.accept_ps - ctl_period_ps;
    trace($sformatf("STATUS at %0d ps: %08h", edge_ps, data));
    sample.edge_ps = edge_ps;
    sample.pending = data[5];
    sample.strict = 1'b0;
    status_samples.push_back(sample);
  endtask

  task automatic stop_handshake(output longint seen_ps);
    bit [31:0] data;
    longint read_ps;
    for (int tries = 0; tries < 200; tries++) begin
      stop_status(data, read_ps);
      if (read_ps >= 0 && !data[3]) begin
        seen_ps = read_ps;
        return;
      end
    end
    fail("STATUS keeps the smp configuration update pending with run cleared");
    seen_ps = now_ps();
  endtask

  // Reads until bit 5 has read 0 `enough` times. The reads are spaced so that one falls on the ctl
  // edge StopWait core cycles after the last read that saw the handshake complete, which is where
  // the rule first allows no more doubt when the stop alone sets the bound.
  task automatic stop_poll_fall(input int limit_cycles, input int enough, output bit fell, output longint fall_ps);
    bit [31:0] data;
    longint read_ps;
    longint until_ps;
    longint bound_ps;
    bit pending;
    int low_reads;
    until_ps = now_ps() + longint'(limit_cycles) * core_period_ps;
    bound_ps = stop_seen_ps + StopWait * core_period_ps;
    if (stop_open() && stops[stops.size() - 1].last_ps != Never) begin
      bound_ps = stops[stops.size() - 1].last_ps + (StopWait + 1) * core_period_ps;
    end
    pending = 1'b0;
    low_reads = 0;
    fell = 1'b0;
    fall_ps = -1;
    while (now_ps() < until_ps && low_reads < enough) begin
      while ((bound_ps - now_ps() - ctl_period_ps + drive_ps) % (3 * ctl_period_ps) != 0
             && now_ps() + ctl_period_ps - drive_ps < bound_ps) begin
        @(posedge ctl_clk);
        #(drive_ps * 1ps);
      end
      stop_status(data, read_ps);
      if (read_ps < 0) begin
        continue;
      end
      if (pending && !data[3]) begin
        bound_ps = read_ps + StopWait * core_period_ps;
      end
      pending = data[3];
      if (!data[5] && !data[3]) begin
        if (low_reads == 0) begin
          fall_ps = read_ps;
        end
        low_reads++;
      end
    end
    fell = low_reads > 0;
  endtask

  task automatic stop_setting_write(input bit gains, output longint edge_ps);
    host_result_t result;
    bit [15:0] address;
    bit [31:0] value;
    if (gains) begin
      kp_shift = other_shift(kp_shift, 0, 4);
      ki_shift = other_shift(ki_shift, 3, 8);
      address = RegLoopGain;
      value = {20'h0, 4'(ki_shift), 4'h0, 4'(kp_shift)};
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
    edge_ps = result.accept_ps - ctl_period_ps;
  endtask

  // smp edges from the nearest dump of an admitted epoch to the first smp edge after a ctl edge,
  // predicted from the shadow while the samples run without gaps; 1000 where no dump is near
  int dump_sample;

  function automatic int dump_offset(input longint edge_ps);
    longint edge_now;
    longint edge_write;
    longint length;
    longint first;
    int best;
    dump_sample = -1;
    if (!corr_tracking || !stream_on || !corr_active) begin
      return 1000;
    end
    edge_now = smp_cycles - 1;
    edge_write = smp_edge_after(edge_ps);
    length = longint'(elements) * longint'(epoch_samples(corr_code));
    first = longint'(corr_round) * elements + corr_elem_count;
    best = 1000;
    for (int d = -dump_stride; d <= dump_stride; d++) begin
      longint sample;
      int offset;
      sample = first + (edge_write + d - edge_now) - 1;
      if (sample < 0 || (sample < length && corr_priming)) begin
        continue;
      end
      sample = sample % length;
      if (sample % dump_stride != 0 || sample >= longint'(dump_stride) * elements) begin
        continue;
      end
      offset = -d;
      if (offset * offset < best * best || (offset * offset == best * best && offset > best)) begin
        best = offset;
        dump_sample = int'(sample);
      end
    end
    return best;
  endfunction

  function automatic int stop_offset_least();
    int chosen;
    chosen = -(dump_stride - 1) / 2;
    for (int k = chosen; k <= dump_stride / 2; k++) begin
      if (stop_offset_count[k + OffsetBase] < stop_offset_count[chosen + OffsetBase]) begin
        chosen = k;
      end
    end
    return chosen;
  endfunction

  function automatic int write_offset_least(input int family);
    int chosen;
    int first;
    first = WriteFirst;
    chosen = first;
    for (int j = first; j < first + WriteOffsets; j++) begin
      if (write_offset_count[family][j] < write_offset_count[family][chosen]) begin
        chosen = j;
      end
    end
    return chosen;
  endfunction

  // Clears run at the ctl edge whose next smp edge lies `target` smp edges after a dump. The shadow
  // writes every dump it counts until the stop can have reached smp, and those from the write on
  // are optional, because the dump at the smp edge that takes run 0 is still written. The shadow
  // counts one more sample after tracking_stop_ps, so that is set one smp cycle before the window
  // closes.
  // With first, the stop comes at or before the element-0 dump of an epoch, at any offset.
  task automatic stop_at_dump(input int target, input bit first, output int offset);
    int waited;
    longint stop_ps;
    waited = 0;
    forever begin
      @(posedge ctl_clk);
      #(drive_ps * 1ps);
      waited++;
      offset = dump_offset(now_ps() - drive_ps + 2 * ctl_period_ps);
      if (first ? dump_sample == 0 && offset <= 0 : offset == target) begin
        break;
      end
      if (waited > 4000 && offset < 1000) begin
        break;
      end
    end
    if (dump_sample == 0 && offset <= 0) begin
      epoch_stop_count++;
    end
    stop_ps = now_ps() - drive_ps + 2 * ctl_period_ps;
    stop_capture_from_ps = stop_ps - ctl_period_ps;
    stop_capture_to_ps = stop_ps + 4 * ctl_period_ps + 8 * smp_period_ps;
    tracking_stop_ps = stop_capture_to_ps - smp_period_ps;
    ctrl_write(1'b0, loop_enable, set_select, 1'b1, epoch_code);
    stop_write_ps = config_write_ps;
    if (stop_write_ps != stop_ps) begin
      offset = 1000;
    end
  endtask

  // Sets run again and waits for the priming epoch, and with settle for the first admitted one
  // too. That epoch reloads every element (gap 31), so its updates do not depend on the gains.
  task automatic stop_restart(input bit settle);
    if (stream_on) begin
      stream_stop();
    end
    ctrl_write(1'b1, 1'b1, set_select, 1'b1, epoch_code);
    stop_capture_from_ps = Never;
    block_stopped = 1'b0;
    wait_smp_config();
    start_tracking();
    wait_epochs(settle ? 2 : 1);
  endtask

  // the latest record delivered from the dumps that a stop left optional
  function automatic void stop_record_out(input record_t record);
    longint capture;
    capture = record.write_ps - RecordWriteDelay * smp_period_ps;
    if (capture >= stop_capture_from_ps && capture <= stop_capture_to_ps && capture > stop_dump_ps) begin
      stop_dump_ps = capture;
    end
  endfunction

  // A stop around a dump, then a gain or loop_enable write. Families 0 and 1 write a number of ctl
  // cycles after the handshake is seen complete, families 2 to 4 after the stop itself, before
  // the host can know. Family 2 runs in an epoch whose updates depend on the gains, and stops at
  // the offset whose dump was the latest seen written after a stop, which puts a dump at the smp
  // edge that takes run 0. Its gain write then lands before or after the core first sees the
  // stop while that dump's record is still on its way to the FIFO. Family 4 writes the gains
  // early at any offset, mostly with nothing left to capture, so that the wait alone holds bit 5.
  // Even families write the gains, odd ones loop_enable.
  task automatic stop_trial(input int number, input int family);
    int target;
    int offset;
    int write_offset;
    int dumped;
    bit gains;
    bit blind;
    bit quick;
    bit fell;
    longint fall_ps;
    longint write_ps;
    longint from_ps;

    gains = family % 2 == 0;
    blind = family >= 2;
    quick = family != 2 && number % 3 == 1;
    if (block_stopped) begin
      stop_restart(family == 2);
    end else if (family == 2) begin
      wait_epochs(1);
    end
    target = family == 2 && latest_dump > -OffsetBase ? number % 2 - latest_dump : stop_offset_least();
    write_offset = write_offset_least(family);
    core_wait(random_range(0, RecordSpacing * elements));
    stop_dump_ps = -1;
    stop_at_dump(target, family != 2 && number % 7 == 3, offset);
    block_stopped = 1'b1;
    if (offset >= -(dump_stride - 1) / 2 && offset <= dump_stride / 2) begin
      stop_offset_count[offset + OffsetBase]++;
    end
    if (!blind) begin
      stop_handshake(stop_seen_ps);
    end

    // Before a write that comes ahead of the handshake, STATUS is read back to back up to the
    // write, so that the last read with bit 3 high bounds the core's first sight of the stop
    // closely and lands on the handshake's own ctl edge at some write offsets.
    from_ps = blind ? stop_write_ps : stop_seen_ps;
    while (now_ps() < from_ps + longint'(write_offset - 1) * ctl_period_ps) begin
      longint gap_ps;
      gap_ps = from_ps + longint'(write_offset) * ctl_period_ps - (now_ps() - drive_ps + ctl_period_ps);
      if (blind && gap_ps >= 3 * ctl_period_ps && gap_ps % (3 * ctl_period_ps) == 0) begin
        bit [31:0] data;
        longint read_ps;
        stop_status(data, read_ps);
      end else begin
        @(posedge ctl_clk);
        #(drive_ps * 1ps);
      end
    end
    stop_setting_write(gains, write_ps);
    write_offset = int'((write_ps - from_ps) / ctl_period_ps);
    if (write_offset >= WriteFirst && write_offset < WriteFirst + WriteOffsets) begin
      write_offset_count[family][write_offset]++;
    end
    if (blind) begin
      stop_handshake(stop_seen_ps);
    end
    stream_on = 1'b0;

    // with quick, run is set right after the read that first shows bit 5 low
    stop_poll_fall(200, quick ? 1 : 5, fell, fall_ps);
    if (!fell) begin
      fail($sformatf("loop settings pending did not fall after stop %0d with the correlator stopped", number));
    end
    if (quick && fell) begin
      quick_run_count++;
      stop_restart(1'b0);
    end else begin
      wait_drained(2000);
      core_wait(LatencyLimit + RecordSpacing);
    end

    // where the stop's last dump fell
    dumped = -1000;
    if (stop_dump_ps >= 0) begin
      dumped = int'(smp_edge_at(stop_dump_ps) - smp_edge_after(stop_write_ps));
      if (dumped > latest_dump) begin
        latest_dump = dumped;
      end
    end
    if (family == 2 && dumped >= 0 && dumped < OffsetBase && write_offset >= WriteFirst
        && write_offset < WriteFirst + WriteOffsets) begin
      late_dump_count[dumped][write_offset]++;
    end
    trace($sformatf("stop %0d: offset %0d from a dump, stop at %0d ps, last dump %0d smp edges after it, handshake seen at %0d ps, %s written at %0d ps",
                    number, offset, stop_write_ps, dumped, stop_seen_ps, gains ? "gains" : "loop_enable", write_ps));
  endtask

  // Family 2 writes at an offset that came with a record dumped at the latest smp edge seen to
  // take a dump after a stop, or one edge before it, because that edge moves by one with the
  // phase of smp_clk
  function automatic int late_writes_at(input int write_offset);
    int count;
    count = 0;
    for (int dumped = latest_dump - 1; dumped <= latest_dump; dumped++) begin
      if (dumped >= 0 && dumped < OffsetBase) begin
        count += late_dump_count[dumped][write_offset];
      end
    end
    return count;
  endfunction

  function automatic int late_writes();
    int count;
    count = 0;
    for (int j = WriteFirst; j < WriteFirst + WriteOffsets; j++) begin
      count += late_writes_at(j);
    end
    return count;
  endfunction

  function automatic int trial_missing(input int family);
    int missing;
    missing = 0;
    for (int j = WriteFirst; j < WriteFirst + WriteOffsets; j++) begin
      missing += write_offset_count[family][j] == 0;
      if (family == 2) begin
        missing += late_writes_at(j) == 0;
      end
    end
    return missing;
  endfunction

  // A stop during a stall, the gains written, and the drain after it. The read side then holds
  // its last record in the output register with the pointers equal, and bit 5 must stay high
  // until that record has passed its state capture.
  task automatic stop_stalled(input int number);
    bit fell;
    longint fall_ps;
    longint write_ps;
    if (block_stopped) begin
      stop_restart(1'b1);
    end
    stall_until(elements / 2 + random_range(0, elements));
    if (number % 2 == 1) begin
      ready_mode = ReadyHigh;
      core_wait(random_range(0, 3 * RecordSpacing));
    end
    stop_capture_from_ps = now_ps();
    stop_capture_to_ps = now_ps() + 6 * ctl_period_ps + 8 * smp_period_ps;
    tracking_stop_ps = stop_capture_to_ps - smp_period_ps;
    ctrl_write(1'b0, loop_enable, set_select, 1'b1, epoch_code);
    stop_handshake(stop_seen_ps);
    stream_stop();
    core_wait(random_range(0, 2 * StopWait));
    stop_setting_write(1'b1, write_ps);
    if (records_waiting() == 0) begin
      fail($sformatf("stall stop %0d: the FIFO was empty before the drain", number));
    end else begin
      stall_stop_count++;
    end
    core_wait(random_range(0, 40));
    ready_mode = ReadyHigh;
    stop_poll_fall(RecordSpacing * (records_waiting() + 8) + 200, 5, fell, fall_ps);
    if (!fell) begin
      fail($sformatf("loop settings pending did not fall after the drain of stall stop %0d", number));
    end
    wait_drained(6000);
    block_stopped = 1'b1;
  endtask

  // A reset of one domain while the block is stopped and the copy follows, then a gain write:
  // bit 5 must fall again
  task automatic stop_reset(input int domain);
    bit fell;
    longint fall_ps;
    longint write_ps;
    if (block_stopped) begin
      stop_restart(1'b0);
    end
    stop_capture_from_ps = now_ps();
    stop_capture_to_ps = now_ps() + 6 * ctl_period_ps + 8 * smp_period_ps;
    tracking_stop_ps = stop_capture_to_ps - smp_period_ps;
    ctrl_write(1'b0, loop_enable, set_select, 1'b1, epoch_code);
    stop_handshake(stop_seen_ps);
    stream_stop();
    wait_drained(6000);
    stop_poll_fall(200, 5, fell, fall_ps);

    ctl_reset_loose = 1'b0;
    minimum_reset_pulse(domain);
    wait_reset_clear(domain);
    if (domain == Ctl) begin
      reconfigure();
    end
    stop_handshake(stop_seen_ps);
    stop_setting_write(1'b1, write_ps);
    stop_poll_fall(200, 5, fell, fall_ps);
    if (fell) begin
      reset_fall_count[domain]++;
    end else begin
      fail($sformatf("loop settings pending did not fall after the %s reset with the correlator stopped",
                     domain_name(domain)));
    end
    ctl_reset_loose = 1'b1;
    block_stopped = 1'b1;
  endtask

  // The stops, from a running correlator with samples flowing or not. The run ends stopped.
  task automatic loop_stops();
    int missing;
    host_jitter = 1'b0;
    settings_strict = 1'b1;
    if (!stream_on) begin
      ctrl_write(1'b0, loop_enable, set_select, 1'b1, epoch_code);
      wait_smp_config();
      block_stopped = 1'b1;
    end

    // stops around dumps until every offset has been met by a stop and by each family of write
    stop_trials = 0;
    do begin
      int family;
      family = stop_trials % Families;
      for (int f = 0; f < Families && trial_missing(family) == 0; f++) begin
        family = (family + 1) % Families;
      end
      stop_trial(stop_trials, family);
      stop_trials++;
      missing = 0;
      for (int k = -(dump_stride - 1) / 2; k <= dump_stride / 2; k++) begin
        missing += stop_offset_count[k + OffsetBase] == 0;
      end
      for (int f = 0; f < Families; f++) begin
        missing += trial_missing(f);
      end
    end while (missing > 0 && stop_trials < 100);

    for (int number = 0; number < StallStops; number++) begin
      stop_stalled(number);
    end

    stop_reset(Ctl);
    stop_reset(Core);
    stop_reset(Smp);
    reg_expect(RegId, {IdCodeVersion, 8'(elements)}, 32'hFFFF_FFFF, "ID");
  endtask

  // coverage of the stops, once the STATUS reads are judged
  function automatic void loop_stops_covered();
    for (int k = -(dump_stride - 1) / 2; k <= dump_stride / 2; k++) begin
      if (stop_offset_count[k + OffsetBase] == 0) begin
        fail($sformatf("coverage: no stop %0d smp edges from a dump", k));
      end
    end
    for (int f = 0; f < Families; f++) begin
      for (int j = WriteFirst; j < WriteFirst + WriteOffsets; j++) begin
        if (write_offset_count[f][j] == 0) begin
          fail($sformatf("coverage: no %s write %0d ctl cycles after the %s (family %0d)",
                         f % 2 == 0 ? "gain" : "loop_enable", j, f >= 2 ? "stop" : "handshake", f));
        end
      end
    end
    if (latest_dump < 0 || latest_dump >= OffsetBase) begin
      fail("coverage: no record dumped after a stop was delivered");
    end else begin
      for (int j = WriteFirst; j < WriteFirst + WriteOffsets; j++) begin
        if (late_writes_at(j) == 0) begin
          fail($sformatf("coverage: no gain write %0d ctl cycles after a stop whose dump %0d or %0d smp edges after it was written",
                         j, latest_dump - 1, latest_dump));
        end
      end
    end
    if (stall_stop_count < StallStops) begin
      fail($sformatf("coverage: %0d of %0d stops with records in the FIFO", stall_stop_count, StallStops));
    end
    if (epoch_stop_count == 0) begin
      fail("coverage: no stop at or before the element-0 dump of an epoch");
    end
    if (quick_run_count == 0) begin
      fail("coverage: run never set as soon as bit 5 fell");
    end
    foreach (reset_fall_count[d]) begin
      if (d != Lrx && reset_fall_count[d] == 0) begin
        fail($sformatf("coverage: bit 5 never fell after a %s reset while stopped", domain_name(d)));
      end
    end
    if (status_following < stop_trials || status_held < stop_trials) begin
      fail($sformatf("coverage: %0d reads judged with the copy following and %0d with the copy held, for %0d stops",
                     status_following, status_held, stop_trials));
    end
    $display("%0d stops around dumps (%0d at an element-0 dump), %0d in a stall, %0d STATUS reads judged, %0d of them after the copy must follow, %0d while it must hold",
             stop_trials, epoch_stop_count, stall_stop_count, status_checked, status_following, status_held);
    $display("latest dump written %0d smp edges after a stop, gain writes after such a stop at %0d to %0d ctl cycles: %0d",
             latest_dump, WriteFirst, WriteFirst + WriteOffsets - 1, late_writes());
  endfunction

  task automatic run_loop_stop();
    bring_up(0, 32'h0E00_0000 + (random32() & 32'h00FF_FF00), 32'h0001_2000);
    wait_epochs(2);
    loop_stops();
    finish_flow();
    settings_strict = 1'b0;
    loop_stops_covered();
    $display("FIGURE loop_stop_reads %0d", status_checked);
  endtask
