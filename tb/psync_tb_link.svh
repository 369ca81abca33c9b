// Link checks: psync's frames, its echoes and timestamps, and the measurements it reports

  typedef struct {
    longint t1;
    longint t2;
    longint t3;
    longint t4;
    bit [31:0] rtt;
    bit [31:0] offset;
    int        count;
    int        count_low;
    longint    publish_ps;
    bit        known;
  } measurement_t;

  measurement_t measurements [$];
  int     link_frames_seen = 0;
  int     link_peer_index = 0;
  bit     link_counter_known = 1'b0;
  longint link_counter_offset = 0;
  longint link_last_load = -1;
  int     link_last_sequence = -1;
  int     link_next_sequence = 0;
  int     link_frames_since_reset = 0;
  int     link_echo_checked = 0;
  int     link_measure_count = 0;
  int     link_measure_low = 0;
  bit     link_checks = 1'b1;
  bit     link_seen_echo = 1'b0;
  bit     link_sequence_known = 1'b0;
  bit     link_fresh = 1'b1;

  // psync frames since the link restarted: load edge, sequence and T1
  longint dut_t1 [2048];
  longint dut_loads [$];
  int     dut_sequences [$];
  localparam int LinkAcceptSlack = 2;

  // per peer frame, when psync took it and its T4
  typedef struct {
    longint accept_edge;
    longint pin_ps;
    longint strobe_edge;
    longint t4;
    bit     t4_seen;
    bit     ambiguous;
    bit     echoed;
  } peer_rx_t;

  peer_rx_t peer_rx [$];

  function automatic longint counter_at_edge(input longint index);
    return index + link_counter_offset;
  endfunction

  // first smp edge strictly after a time
  function automatic longint smp_edge_after(input longint time_ps);
    if (time_ps < smp_first_ps) begin
      return 0;
    end
    return (time_ps - smp_first_ps) / smp_period_ps + 1;
  endfunction

  function automatic bit near_smp_edge(input longint time_ps);
    longint distance;
    distance = (time_ps - smp_first_ps) % smp_period_ps;
    return distance < 3 || distance > smp_period_ps - 3;
  endfunction

  // spans in which psync's counter may stop, restart or jump
  longint timebase_from [$];
  longint timebase_to [$];

  function automatic bit timebase_changed(input longint start, input longint stop);
    for (int j = timebase_from.size() - 1; j >= 0; j--) begin
      if (timebase_from[j] <= stop && timebase_to[j] >= start) begin
        return 1'b1;
      end
      if (timebase_from[j] < start - 1000000000) begin
        break;
      end
    end
    return reset_overlaps(Smp, start, stop);
  endfunction

  function automatic void link_counter_stop();
    bit open;
    open = 1'b0;
    foreach (timebase_to[j]) begin
      if (timebase_to[j] == Never) begin
        open = 1'b1;
      end
    end
    if (!open) begin
      timebase_from.push_back(now_ps());
      timebase_to.push_back(Never);
    end
    link_forget_timebase();
  endfunction

  function automatic void link_counter_start();
    foreach (timebase_to[j]) begin
      if (timebase_to[j] == Never) begin
        timebase_to[j] = now_ps() + 2000000;
      end
    end
    link_forget_timebase();
  endfunction

  function automatic void link_forget_timebase();
    link_counter_known = 1'b0;
    link_last_load = -1;
  endfunction

  // a frame whose strobe or hand-over came near a counter stop or restart has no predictable T4
  function automatic bit peer_timebase_uncertain(input int index);
    return timebase_changed(peer_rx[index].pin_ps - 300000,
                            smp_edge_time(peer_rx[index].accept_edge) + 300000);
  endfunction

  // counter stopped or frames paused: a new time base and cadence, the sequence goes on
  function automatic void link_timebase_lost();
    timebase_from.push_back(now_ps());
    timebase_to.push_back(now_ps() + 1000000);
    link_counter_known = 1'b0;
    link_last_load = -1;
    link_sequence_known = 1'b0;
  endfunction

  function automatic void link_restart();
    link_fresh = 1'b1;
    link_counter_known = 1'b0;
    link_last_load = -1;
    link_last_sequence = -1;
    link_next_sequence = 0;
    link_frames_since_reset = 0;
    dut_loads.delete();
    dut_sequences.delete();
    measurements.delete();
    link_measure_count = 0;
    link_measure_low = 0;
    link_seen_echo = 1'b0;
    link_sequence_known = 1'b0;
    for (int j = 0; j < peer_rx.size(); j++) begin
      peer_rx[j].echoed = 1'b1;
    end
  endfunction

  // what psync does with a peer frame: strobe timestamp and the edge it takes the frame
  function automatic void peer_frame_timing(input int index);
    peer_rx_t rx;
    longint pin;
    longint capture_ps;
    longint first_edge;
    longint toggle_ps;
    longint rx_edge;
    pin = peer.peer_frames[index].pin_ps;
    rx = '{default: 0};
    rx.pin_ps = pin;
    capture_ps = pin - peer.drive_delay_ps + lrx_period_ps;
    first_edge = smp_edge_after(capture_ps);
    rx.strobe_edge = first_edge + LinkStrobeEdges;
    toggle_ps = pin - peer.drive_delay_ps + 34 * lrx_period_ps;
    rx.accept_edge = smp_edge_after(toggle_ps) + 5;
    rx.ambiguous = near_smp_edge(capture_ps) || near_smp_edge(toggle_ps);
    rx.echoed = 1'b0;
    peer_rx.push_back(rx);
  endfunction

  // psync takes a peer frame when it is sent whole and no smp or lrx reset touches it. An lrx
  // reset after the hand-over has started may or may not be in time to cancel it.
  function automatic int peer_status(input int index);
    longint capture;
    longint handed;
    longint stop;
    if (peer.peer_frames[index].muted || peer.peer_frames[index].corrupted) begin
      return No;
    end
    capture = peer_rx[index].pin_ps - peer.drive_delay_ps + lrx_period_ps;
    handed = capture + 33 * lrx_period_ps;
    stop = smp_edge_time(peer_rx[index].accept_edge);

    // a raw reset reaches the registers SyncStages edges after it falls
    if (reset_overlaps(Smp, capture + 3 * smp_period_ps, stop - (SyncStages + 1) * smp_period_ps)
        || reset_overlaps(Lrx, capture + 2 * lrx_period_ps, handed - (SyncStages + 1) * lrx_period_ps)) begin
      return No;
    end
    if (reset_overlaps(Smp, capture - 10 * smp_period_ps, stop + 2 * smp_period_ps)
        || reset_overlaps(Lrx, capture - 6 * lrx_period_ps, stop + 2 * smp_period_ps)) begin
      return Maybe;
    end
    return Yes;
  endfunction

  function automatic bit peer_good(input int index);
    return peer_status(index) != No;
  endfunction

  // Pins to timestamp, in sample cycles. The counter leaves psync only in T1 and T4 (TIME is up to
  // 13 cycles old), so each direction is timed against the counter as the other one places it: receive
  // against T1 with the transmit lead, transmit against T4 with the receive pipeline of the plan.
  longint tx_latency_worst = -1;
  longint rx_latency_worst = -1;
  int     tx_latency_checked = 0;
  int     rx_latency_checked = 0;
  bit     rx_anchor_known = 1'b0;
  longint rx_anchor_offset = 0;
  longint rx_anchor_ps = 0;

  function automatic void check_receive_latency(input int index, input longint t4);
    longint pin_edge;
    longint latency;
    pin_edge = smp_edge_after(peer_rx[index].pin_ps - 1);
    latency = t4 - counter_at_edge(pin_edge - 1);
    rx_latency_checked++;
    if (latency > rx_latency_worst) begin
      rx_latency_worst = latency;
    end
    if (latency > RxLatencyLimit || latency < 0) begin
      fail($sformatf("peer frame %0d: receive timestamp %0d sample cycles after the pin, limit %0d",
                     index, latency, RxLatencyLimit));
    end
  endfunction

  // counter of the smp cycle that starts at an edge, from a T4 whose strobe was clear of smp edges
  function automatic void take_rx_anchor(input int index, input longint t4);
    rx_anchor_known = 1'b1;
    rx_anchor_offset = t4 - peer_rx[index].strobe_edge;
    rx_anchor_ps = peer_rx[index].pin_ps;
  endfunction

  // the cycle in which psync's strobe is at its ltx pins, against the T1 that the frame carries
  function automatic void check_transmit_latency(input int index, input longint launch_edge);
    longint latency;
    if (!rx_anchor_known
        || timebase_changed(rx_anchor_ps - 300000, peer.dut_frames[index].launch_ps + smp_period_ps)) begin
      return;
    end
    latency = launch_edge + rx_anchor_offset - peer.dut_frames[index].tx_time;
    tx_latency_checked++;
    if (latency > tx_latency_worst) begin
      tx_latency_worst = latency;
    end
    if (latency > TxLatencyLimit || latency < 0) begin
      fail($sformatf("psync frame %0d: strobe at the pins %0d sample cycles after its T1 %0d, limit %0d",
                     peer.dut_frames[index].number, latency, peer.dut_frames[index].tx_time, TxLatencyLimit));
      $display("  strobe at the pins from %0d ps (edge %0d), counter placed by the T4 of the peer frame at %0d ps",
               peer.dut_frames[index].launch_ps, launch_edge, rx_anchor_ps);
    end
  endfunction

  function automatic void print_link_latencies();
    $display("FIGURE transmit_latency_cycles %0d", tx_latency_worst);
    $display("FIGURE receive_latency_cycles %0d", rx_latency_worst);
  endfunction

  // a frame from psync, as the peer decoded it
  function automatic void dut_frame(input int index);
    longint launch_edge;
    longint load_edge;
    longint offset;
    int     echo_index;
    launch_edge = (peer.dut_frames[index].launch_ps - smp_first_ps + smp_period_ps / 2) / smp_period_ps;
    load_edge = launch_edge - 1;
    offset = peer.dut_frames[index].tx_time + LinkT1Lead - launch_edge;
    link_frames_seen++;
    if (!link_checks || peer.dut_frames[index].launch_ps < reset_assert_ps[Smp] + smp_period_ps) begin
      return;
    end
    link_frames_since_reset++;
    if (!peer.dut_frames[index].crc_good) begin
      return;
    end
    if (link_fresh) begin
      if (peer.dut_frames[index].number != 0) begin
        fail($sformatf("first frame after a link restart carries sequence %0d", peer.dut_frames[index].number));
      end
      link_fresh = 1'b0;
      link_next_sequence = 0;
      link_sequence_known = 1'b1;
    end
    if (timebase_changed(peer.dut_frames[index].launch_ps - 70 * smp_period_ps, peer.dut_frames[index].launch_ps)) begin
      link_last_load = -1;
      link_counter_known = 1'b0;
      link_next_sequence = (peer.dut_frames[index].number + 1) % 2048;
      dut_t1[peer.dut_frames[index].number] = peer.dut_frames[index].tx_time;
      dut_loads.push_back(load_edge);
      dut_sequences.push_back(peer.dut_frames[index].number);
      for (int j = peer_rx.size() - 1; j >= 0 && j > peer_rx.size() - 40; j--) begin
        if (peer_rx[j].accept_edge < load_edge) begin
          peer_rx[j].echoed = 1'b1;
        end
      end
      return;
    end

    // transmit time base and cadence
    if (!link_counter_known) begin
      link_counter_known = 1'b1;
      link_counter_offset = offset;
      if (link_sequence_known && peer.dut_frames[index].number != link_next_sequence) begin
        fail($sformatf("frame sequence %0d, expected %0d", peer.dut_frames[index].number, link_next_sequence));
      end
      link_sequence_known = 1'b1;
    end else begin
      if (offset != link_counter_offset) begin
        fail($sformatf("frame %0d: T1 %0d is %0d cycles off the counter seen in earlier frames",
                       peer.dut_frames[index].number, peer.dut_frames[index].tx_time, offset - link_counter_offset));
        link_counter_offset = offset;
      end
      if (link_last_load >= 0 && load_edge - link_last_load != 64) begin
        fail($sformatf("frames %0d sample cycles apart", load_edge - link_last_load));
      end
      if (peer.dut_frames[index].number != link_next_sequence) begin
        fail($sformatf("frame sequence %0d, expected %0d", peer.dut_frames[index].number, link_next_sequence));
      end
    end
    dut_t1[peer.dut_frames[index].number] = peer.dut_frames[index].tx_time;
    dut_loads.push_back(load_edge);
    dut_sequences.push_back(peer.dut_frames[index].number);
    link_next_sequence = (peer.dut_frames[index].number + 1) % 2048;

    // echo rule: the latest frame taken since the previous load, and only once
    echo_index = -1;
    for (int j = peer_rx.size() - 1; j >= 0 && j > peer_rx.size() - 40; j--) begin
      if (!peer_rx[j].echoed && peer_rx[j].accept_edge < load_edge && peer_good(j)
          && (link_last_load < 0 || peer_rx[j].accept_edge >= link_last_load)) begin
        echo_index = j;
        break;
      end
    end
    if (peer.dut_frames[index].echo_valid) begin
      int found;
      found = -1;
      for (int j = peer_rx.size() - 1; j >= 0 && j > peer_rx.size() - 40; j--) begin
        if (peer.peer_frames[j].number == peer.dut_frames[index].echo_sequence && !peer_rx[j].echoed
            && peer_good(j) && peer_rx[j].accept_edge < load_edge + LinkAcceptSlack) begin
          found = j;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("frame %0d echoes sequence %0d, which psync has not taken or has echoed before",
                       peer.dut_frames[index].number, peer.dut_frames[index].echo_sequence));
        for (int j = peer_rx.size() - 1; j >= 0 && j > peer_rx.size() - 8; j--) begin
          $display("  peer frame %0d: sequence %0d strobe %0d ps, taken at edge %0d (%0d ps), good %0d, echoed %0d",
                   j, peer.peer_frames[j].number, peer_rx[j].pin_ps, peer_rx[j].accept_edge,
                   smp_edge_time(peer_rx[j].accept_edge), peer_good(j), peer_rx[j].echoed);
        end
        $display("  this frame loaded at edge %0d (%0d ps)", load_edge, smp_edge_time(load_edge));
      end else begin
        if (found != echo_index && !link_boundary(found, load_edge)
            && !(echo_index >= 0 && link_boundary(echo_index, load_edge))) begin
          fail($sformatf("frame %0d echoes peer frame %0d where %0d was due", peer.dut_frames[index].number,
                         found, echo_index));
        end
        if (peer.dut_frames[index].echo_time != (counter_at_edge(peer_rx[found].strobe_edge) & 64'hFFFF_FFFF_FFFF)
            && !peer_rx[found].ambiguous && !peer_timebase_uncertain(found)) begin
          fail($sformatf("frame %0d: echoed receive time %0d, expected %0d from the strobe at %0d ps",
                         peer.dut_frames[index].number, peer.dut_frames[index].echo_time,
                         counter_at_edge(peer_rx[found].strobe_edge), peer_rx[found].pin_ps));
        end
        if (!peer_timebase_uncertain(found)) begin
          check_receive_latency(found, peer.dut_frames[index].echo_time);
          if (!peer_rx[found].ambiguous) begin
            take_rx_anchor(found, peer.dut_frames[index].echo_time);
          end
        end
        peer_rx[found].t4 = peer.dut_frames[index].echo_time;
        peer_rx[found].t4_seen = 1'b1;
        for (int j = found; j >= 0 && !peer_rx[j].echoed; j--) begin
          peer_rx[j].echoed = 1'b1;
        end
        link_echo_checked++;
      end
    end else if (echo_index >= 0 && !link_boundary(echo_index, load_edge) && peer_status(echo_index) == Yes) begin
      fail($sformatf("frame %0d carries no echo though peer frame %0d was taken before it",
                     peer.dut_frames[index].number, echo_index));
      for (int j = peer_rx.size() - 1; j >= 0 && j > peer_rx.size() - 6; j--) begin
        $display("  peer frame %0d: sequence %0d strobe %0d ps, taken at edge %0d (%0d ps), status %0d, echoed %0d",
                 j, peer.peer_frames[j].number, peer_rx[j].pin_ps, peer_rx[j].accept_edge,
                 smp_edge_time(peer_rx[j].accept_edge), peer_status(j), peer_rx[j].echoed);
      end
      $display("  this frame loaded at edge %0d (%0d ps), previous load %0d", load_edge, smp_edge_time(load_edge),
               link_last_load);
    end
    check_transmit_latency(index, launch_edge);
    link_last_load = load_edge;
  endfunction

  // a peer frame taken so near a load that either load may echo it
  function automatic bit link_boundary(input int index, input longint load_edge);
    longint accept;
    accept = peer_rx[index].accept_edge;
    if (peer_rx[index].ambiguous) begin
      return 1'b1;
    end
    if (accept >= load_edge - LinkAcceptSlack && accept <= load_edge + LinkAcceptSlack) begin
      return 1'b1;
    end
    return link_last_load >= 0 && accept >= link_last_load - LinkAcceptSlack
        && accept <= link_last_load + LinkAcceptSlack;
  endfunction

  // measurement that a peer frame gives psync
  function automatic void peer_measurement(input int index);
    measurement_t m;
    int distance;
    int echoed;
    int loaded;
    int next_sequence;
    if (!peer_good(index) || !peer.peer_frames[index].echo_valid) begin
      return;
    end
    loaded = 0;
    next_sequence = 0;
    foreach (dut_loads[j]) begin
      if (dut_loads[j] < peer_rx[index].accept_edge) begin
        loaded++;
        next_sequence = (dut_sequences[j] + 1) % 2048;
      end
    end
    echoed = peer.peer_frames[index].echo_sequence;
    distance = (next_sequence - echoed + 2048) % 2048;
    if (distance < 1 || distance > LinkEchoDepth || loaded < LinkEchoDepth) begin
      return;
    end
    m.t1 = dut_t1[echoed];
    m.t2 = peer.peer_frames[index].echo_time;
    m.t3 = peer.peer_frames[index].tx_time;
    m.t4 = peer_rx[index].t4_seen ? peer_rx[index].t4 : counter_at_edge(peer_rx[index].strobe_edge);
    m.known = peer_rx[index].t4_seen || (link_counter_known && !peer_timebase_uncertain(index));
    m.rtt = 32'((m.t4 - m.t1) - (m.t3 - m.t2));
    m.offset = 32'((m.t2 - m.t1) - (m.t4 - m.t3));
    link_measure_count++;
    if (peer_status(index) == Yes) begin
      link_measure_low++;
    end else begin
      m.known = 1'b0;
    end
    m.count = link_measure_count;
    m.count_low = link_measure_low;
    m.publish_ps = smp_edge_time(peer_rx[index].accept_edge + 1);
    measurements.push_back(m);
  endfunction

  // follow the peer's logs
  int peer_rx_done = 0;
  int dut_frames_done = 0;
  int peer_measure_done = 0;

  always @(posedge smp_clk) begin
    // psync's frames before the first resets come from its power-up state
    if (!monitors_on) begin
      dut_frames_done = peer.dut_frames.size();
      peer.errors.delete();
      peer.short_frames.delete();
    end
    while (peer_rx.size() < peer.peer_frames.size()) begin
      peer_frame_timing(peer_rx.size());
    end
    while (dut_frames_done < peer.dut_frames.size()) begin
      dut_frame(dut_frames_done);
      dut_frames_done++;
    end
    while (peer_measure_done < peer_rx.size()
           && smp_edge_time(peer_rx[peer_measure_done].accept_edge) < now_ps() - 80 * smp_period_ps) begin
      peer_measurement(peer_measure_done);
      peer_measure_done++;
    end
    while (peer.errors.size() > 0) begin
      fail(peer.errors.pop_front());
    end
    while (peer.short_frames.size() > 0) begin
      longint end_ps;
      end_ps = peer.short_frames.pop_front();
      // before the first smp reset the link pins hold whatever the flops powered up with
      if (powered_up(Smp, end_ps - 400000) && !reset_overlaps(Smp, end_ps - 400000, end_ps)
          && !timebase_changed(end_ps - 400000, end_ps)) begin
        fail($sformatf("psync frame cut short at %0d ps", end_ps));
      end
    end
  end

  // the latest measurement published before a time
  function automatic int measurement_before(input longint time_ps);
    int found;
    found = -1;
    foreach (measurements[j]) begin
      if (measurements[j].publish_ps < time_ps) begin
        found = j;
      end
    end
    return found;
  endfunction

  // LINK_COUNT, LINK_RTT and LINK_OFFSET once the peer has gone quiet
  task automatic check_link_registers(input string what);
    bit [31:0] count;
    bit [31:0] rtt;
    bit [31:0] offset;
    int last;
    reg_read(RegLinkCount, count);
    reg_read(RegLinkRtt, rtt);
    reg_read(RegLinkOffset, offset);
    last = measurement_before(now_ps());
    if (last < 0) begin
      if (count[15:0] != 0) begin
        fail($sformatf("%s: LINK_COUNT %0d with no measurement expected", what, count[15:0]));
      end
      return;
    end
    if (count[15:0] > 16'(measurements[last].count) || count[15:0] < 16'(measurements[last].count_low)) begin
      fail($sformatf("%s: LINK_COUNT %0d, expected %0d to %0d", what, count[15:0], measurements[last].count_low,
                     measurements[last].count));
    end
    if (measurements[last].known && (rtt != measurements[last].rtt || offset != measurements[last].offset)) begin
      fail($sformatf("%s: LINK_RTT %0d LINK_OFFSET %0d, expected %0d and %0d (T1 %0d T2 %0d T3 %0d T4 %0d)", what,
                     $signed(rtt), $signed(offset), $signed(measurements[last].rtt), $signed(measurements[last].offset),
                     measurements[last].t1, measurements[last].t2, measurements[last].t3, measurements[last].t4));
    end
    trace($sformatf("%s: LINK_COUNT %0d RTT %0d OFFSET %0d", what, count[15:0], $signed(rtt), $signed(offset)));
  endtask

  // sample counter against the counter seen in the frames
  task automatic check_time_registers();
    host_result_t result;
    bit [31:0] high;
    longint low_edge;
    longint high_edge;
    longint value;
    host_read_access(RegTimeLo, 1'b0, result);
    if (!result.completed || result.response != Okay || !link_counter_known) begin
      return;
    end
    reg_read(RegTimeHi, high);
    value = {high[15:0], result.data};
    low_edge = smp_edge_at(result.issue_ps) - TimeSnapshotAge;
    high_edge = smp_edge_at(result.done_ps);
    if (link_counter_known && !reset_overlaps(Smp, result.issue_ps - 2000000, result.done_ps)
        && (value < counter_at_edge(low_edge) || value > counter_at_edge(high_edge))) begin
      fail($sformatf("TIME reads %0d, the counter ran from %0d to %0d during the read", value,
                     counter_at_edge(low_edge), counter_at_edge(high_edge)));
    end
  endtask
