// Link peer with strobes after its frames, and checks of psync's echoes and measurements

  localparam int FrameNibbles = 32;
  localparam int TxTimeLsb = 80;
  localparam int EchoTimeLsb = 32;
  localparam int SequenceLsb = 21;
  localparam int EchoSequenceLsb = 10;
  localparam int EchoValidBit = 9;
  localparam int T1Lead = 2;
  localparam int ReceiveBound = 6;
  localparam longint PeerDrivePs = 2500;

  // follow-ups other than a short strobe
  localparam int FollowBadCrc = -1;
  localparam int FollowGood = -2;

  // lrx cycles queued by the run
  typedef struct {
    bit       frame;
    bit [3:0] nibble;
  } lrx_cycle_t;

  lrx_cycle_t lrx_queue [$];
  longint     lrx_edges = 0;

  initial begin
    lrx_data = 4'h0;
    lrx_frame = 1'b0;
  end

  always @(posedge lrx_clk) begin
    lrx_cycle_t cycle;
    lrx_edges++;
    if (lrx_queue.size() > 0) begin
      cycle = lrx_queue.pop_front();
    end else begin
      cycle.frame = 1'b0;
      cycle.nibble = 4'(random32());
    end
    lrx_frame <= #(PeerDrivePs * 1ps) cycle.frame;
    lrx_data <= #(PeerDrivePs * 1ps) cycle.nibble;
  end

  function automatic void queue_idle(input int cycles);
    lrx_cycle_t cycle;
    for (int c = 0; c < cycles; c++) begin
      cycle.frame = 1'b0;
      cycle.nibble = 4'(random32());
      lrx_queue.push_back(cycle);
    end
  endfunction

  function automatic void queue_strobe(input bit [127:0] frame, input int cycles);
    lrx_cycle_t cycle;
    for (int c = 0; c < cycles; c++) begin
      cycle.frame = 1'b1;
      cycle.nibble = (cycles == FrameNibbles) ? frame[127 - 4 * c -: 4] : 4'(random32());
      lrx_queue.push_back(cycle);
    end
  endfunction

  function automatic bit [127:0] build_frame(input longint tx_time, input int frame_sequence, input bit echo_valid,
                                             input int echo_sequence, input longint echo_time);
    bit [127:0] frame;
    frame = '0;
    frame[TxTimeLsb +: 48] = tx_time[47:0];
    frame[SequenceLsb +: 11] = frame_sequence[10:0];
    if (echo_valid) begin
      frame[EchoTimeLsb +: 48] = echo_time[47:0];
      frame[EchoSequenceLsb +: 11] = echo_sequence[10:0];
      frame[EchoValidBit] = 1'b1;
    end
    frame[7:0] = link_crc(frame);
    return frame;
  endfunction

  // psync's frames, read mid-cycle
  typedef struct {
    int     number;
    longint t1;
    bit     echo_valid;
    int     echo_sequence;
    longint echo_time;
    longint launch_edge;
  } psync_frame_t;

  psync_frame_t psync_frames [$];
  bit           link_watch = 1'b0;
  bit [127:0]   ltx_shift;
  int           ltx_count = 0;
  longint       ltx_launch = 0;

  // psync's counter in the smp cycle that starts at edge e is e + counter_offset
  bit     counter_known = 1'b0;
  longint counter_offset = 0;

  always @(negedge ltx_clk) begin
    if (!link_watch) begin
      ltx_count = 0;
    end else if (ltx_frame === 1'b1) begin
      if (ltx_count == 0) begin
        ltx_launch = smp_edge_at(now_ps());
      end
      ltx_shift = {ltx_shift[123:0], ltx_data};
      ltx_count++;
    end else if (ltx_count > 0) begin
      if (ltx_count != FrameNibbles) begin
        fail($sformatf("psync frame strobe high for %0d nibbles", ltx_count));
      end else begin
        psync_frame_heard(ltx_shift, ltx_launch);
      end
      ltx_count = 0;
    end
  end

  // good frames sent by the peer
  typedef struct {
    int     number;
    string  label;
    bit     measures;
    longint t1;
    longint t2;
    longint t3;
    longint start_edge;
    int     echoes;
    bit     expired;
    bit     barred;
    longint echo_time;
  } peer_frame_t;

  peer_frame_t peer_frames [$];
  int     peer_number = 0;
  longint peer_base = 0;
  int     echoes_checked = 0;
  int     latency_least = 1000;
  int     latency_worst = -1000;

  // T4 from the pins
  // The strobe is registered at lrx edge P, the one after its drive, and is high behind the
  // synchronizer from the second smp edge after P. Within 50 ps of an smp edge either edge may
  // capture it.
  function automatic longint expected_t4(input longint start_edge, output bit ambiguous);
    longint register_ps;
    longint phase;
    register_ps = lrx_edge_time(start_edge + 1);
    phase = (register_ps - smp_first_ps) % smp_period_ps;
    ambiguous = phase < 50 || phase > smp_period_ps - 50;
    return smp_edge_at(register_ps) + 2 + counter_offset;
  endfunction

  function automatic longint pin_counter(input longint start_edge);
    return smp_edge_at(lrx_edge_time(start_edge) + PeerDrivePs) + counter_offset;
  endfunction

  function automatic bit t4_fits(input longint start_edge, input longint t4);
    longint expected;
    bit ambiguous;
    expected = expected_t4(start_edge, ambiguous);
    return t4 == expected || (ambiguous && (t4 == expected - 1 || t4 == expected + 1));
  endfunction

  function automatic void psync_frame_heard(input bit [127:0] frame, input longint launch_edge);
    psync_frame_t heard;
    longint offset;
    heard.number = int'(frame[SequenceLsb +: 11]);
    heard.t1 = longint'(frame[TxTimeLsb +: 48]);
    heard.echo_valid = frame[EchoValidBit];
    heard.echo_sequence = int'(frame[EchoSequenceLsb +: 11]);
    heard.echo_time = longint'(frame[EchoTimeLsb +: 48]);
    heard.launch_edge = launch_edge;
    if (link_crc(frame) != frame[7:0]) begin
      fail($sformatf("psync frame %0d with a bad CRC", heard.number));
    end
    if (psync_frames.size() > 0 && heard.number != (psync_frames[$].number + 1) % 2048) begin
      fail($sformatf("psync frame %0d follows frame %0d", heard.number, psync_frames[$].number));
    end

    // transmit side places the counter
    offset = heard.t1 + T1Lead - launch_edge;
    if (counter_known && offset != counter_offset) begin
      fail($sformatf("psync frame %0d: T1 %0d is %0d cycles off the counter of earlier frames", heard.number,
                     heard.t1, offset - counter_offset));
    end
    counter_known = 1'b1;
    counter_offset = offset;
    psync_frames.push_back(heard);
    if (heard.echo_valid) begin
      check_echo(heard);
    end
  endfunction

  function automatic void check_echo(input psync_frame_t heard);
    int found;
    longint expected;
    longint latency;
    bit ambiguous;
    found = -1;
    for (int j = peer_frames.size() - 1; j >= 0; j--) begin
      if (peer_frames[j].number == heard.echo_sequence && !peer_frames[j].expired && peer_frames[j].echoes == 0) begin
        found = j;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("psync frame %0d echoes sequence %0d, which no good peer frame waiting for an echo carries",
                     heard.number, heard.echo_sequence));
      return;
    end
    if (peer_frames[found].barred) begin
      fail($sformatf("psync frame %0d echoes peer frame %0d (%s), whose strobe rose before the smp release, with receive time %0d",
                     heard.number, peer_frames[found].number, peer_frames[found].label, heard.echo_time));
      return;
    end
    for (int j = 0; j < found; j++) begin
      peer_frames[j].expired = 1'b1;
    end
    peer_frames[found].echoes++;
    peer_frames[found].echo_time = heard.echo_time;
    echoes_checked++;
    expected = expected_t4(peer_frames[found].start_edge, ambiguous);
    latency = heard.echo_time - pin_counter(peer_frames[found].start_edge);
    if (latency < latency_least) begin
      latency_least = int'(latency);
    end
    if (latency > latency_worst) begin
      latency_worst = int'(latency);
    end
    if (latency < 0 || latency > ReceiveBound || !t4_fits(peer_frames[found].start_edge, heard.echo_time)) begin
      fail($sformatf("psync frame %0d echoes peer frame %0d (%s) with receive time %0d, %0d sample cycles after its strobe at the pins, expected %0d (%0d after, bound %0d)",
                     heard.number, peer_frames[found].number, peer_frames[found].label, heard.echo_time, latency,
                     expected, expected - pin_counter(peer_frames[found].start_edge), ReceiveBound));
    end
  endfunction

  // peer's counter when psync's frame reached it
  function automatic longint peer_t2(input psync_frame_t echoed);
    return peer_base + (smp_edge_time(echoed.launch_edge) - lrx_first_ps) / lrx_period_ps + 1;
  endfunction

  function automatic string follow_text(input int follow);
    if (follow == FollowBadCrc) begin
      return "frame with a bad CRC";
    end
    if (follow == FollowGood) begin
      return "good frame";
    end
    return $sformatf("strobe of %0d cycles", follow);
  endfunction

  // good frame, low gap, one more strobe
  int measurements = 0;

  task automatic strobe_case(input int gap, input int follow);
    psync_frame_t echoed;
    peer_frame_t good;
    peer_frame_t second;
    bit [127:0] frame;
    int frames_before;
    int lead;
    int good_index;
    int second_index;
    int flipped;
    longint t4;
    bit ambiguous;
    bit fits;
    bit [31:0] count;
    bit [31:0] rtt;
    bit [31:0] offset;
    string label;

    frames_before = psync_frames.size();
    wait (psync_frames.size() > frames_before);
    echoed = psync_frames[$];
    frames_before = psync_frames.size();
    label = $sformatf("gap %0d, then a %s", gap, follow_text(follow));

    // peer frames
    @(posedge lrx_clk);
    #1ps;
    lead = random_range(0, 5);
    queue_idle(lead);
    good.start_edge = lrx_edges + lead;
    good.number = peer_number;
    good.label = label;
    good.measures = 1'b1;
    good.t1 = echoed.t1;
    good.t2 = peer_t2(echoed);
    good.t3 = peer_base + good.start_edge;
    good.echoes = 0;
    good.expired = 1'b0;
    good.barred = 1'b0;
    frame = build_frame(good.t3, good.number, 1'b1, echoed.number, good.t2);
    queue_strobe(frame, FrameNibbles);
    queue_idle(gap);
    peer_number = (peer_number + 1) % 2048;
    peer_frames.push_back(good);
    good_index = peer_frames.size() - 1;
    second_index = -1;

    if (follow == FollowGood) begin
      second = good;
      second.start_edge = good.start_edge + FrameNibbles + gap;
      second.number = peer_number;
      second.label = $sformatf("good frame after a gap of %0d", gap);
      second.measures = 1'b0;
      second.t3 = peer_base + second.start_edge;
      frame = build_frame(second.t3, second.number, 1'b0, 0, 0);
      queue_strobe(frame, FrameNibbles);
      peer_number = (peer_number + 1) % 2048;
      peer_frames.push_back(second);
      second_index = peer_frames.size() - 1;
    end else if (follow == FollowBadCrc) begin
      frame = build_frame(peer_base + good.start_edge + FrameNibbles + gap, peer_number, 1'b1, echoed.number,
                          good.t2);
      flipped = random_range(8, 127);
      frame[flipped] = !frame[flipped];
      if (link_crc(frame) == frame[7:0]) begin
        fail($sformatf("frame with bit %0d flipped still passes its CRC", flipped));
      end
      queue_strobe(frame, FrameNibbles);
      peer_number = (peer_number + 1) % 2048;
    end else begin
      queue_strobe('0, follow);
    end
    measurements++;

    // echo within two psync frames
    wait (psync_frames.size() >= frames_before + 2);
    if (peer_frames[good_index].echoes == 0 && !(second_index >= 0 && peer_frames[second_index].echoes == 1)) begin
      fail($sformatf("peer frame %0d (%s) not echoed by psync frames %0d and %0d", good.number, label,
                     psync_frames[frames_before].number, psync_frames[frames_before + 1].number));
    end

    // registers
    reg_read(RegLinkCount, count);
    reg_read(RegLinkRtt, rtt);
    reg_read(RegLinkOffset, offset);
    t4 = expected_t4(good.start_edge, ambiguous);
    if (peer_frames[good_index].echoes == 1 && t4_fits(good.start_edge, peer_frames[good_index].echo_time)) begin
      t4 = peer_frames[good_index].echo_time;
    end
    fits = rtt == 32'((t4 - good.t1) - (good.t3 - good.t2)) && offset == 32'((good.t2 - good.t1) - (t4 - good.t3));
    if (ambiguous && !fits) begin
      for (longint other = t4 - 1; other <= t4 + 1; other++) begin
        if (rtt == 32'((other - good.t1) - (good.t3 - good.t2))
            && offset == 32'((good.t2 - good.t1) - (other - good.t3))) begin
          fits = 1'b1;
        end
      end
    end
    if (count[15:0] != 16'(measurements)) begin
      fail($sformatf("LINK_COUNT %0d after %0d measurements (%s)", count[15:0], measurements, label));
    end
    if (!fits) begin
      fail($sformatf("LINK_RTT %0d LINK_OFFSET %0d after peer frame %0d (%s), expected %0d and %0d (T1 %0d T2 %0d T3 %0d T4 %0d)",
                     $signed(rtt), $signed(offset), good.number, label,
                     $signed(32'((t4 - good.t1) - (good.t3 - good.t2))), $signed(32'((good.t2 - good.t1) - (t4 - good.t3))),
                     good.t1, good.t2, good.t3, t4));
    end
  endtask

  task automatic run_link_strobes();
    int gaps [8] = '{1, 2, 3, 4, 5, 6, 8, 12};
    int follows [11] = '{2, 3, 4, 5, 6, 7, 8, 15, 31, FollowBadCrc, FollowGood};
    int cases;
    int seconds_echoed;
    bring_up();
    peer_base = longint'(random64() >> 17);
    link_watch = 1'b1;
    ctrl_write(1'b1, 1'b0, 1'b1, 0);

    // measurements count from psync's fourth frame
    wait (psync_frames.size() >= 5);
    cases = 0;
    seconds_echoed = 0;
    foreach (gaps[g]) begin
      foreach (follows[f]) begin
        strobe_case(gaps[g], follows[f]);
        cases++;
      end
    end
    foreach (peer_frames[j]) begin
      if (!peer_frames[j].measures && peer_frames[j].echoes > 0) begin
        seconds_echoed++;
      end
    end
    $display("%0d cases, %0d echoes checked, %0d of them of a second good frame, %0d measurements",
             cases, echoes_checked, seconds_echoed, measurements);
    $display("receive time %0d to %0d sample cycles after the strobe at the pins", latency_least, latency_worst);
    if (echoes_checked < cases) begin
      fail($sformatf("%0d echoes for %0d good frames", echoes_checked, cases));
    end
  endtask

  // smp reset released inside a good frame
  localparam int SmpResetCycles = 4;

  // The reset clears rx_ack, so the lrx side's request must be at 0 when the reset starts. Otherwise
  // the handshake is busy across the reset and the frame that spans it is dropped before smp sees it.
  bit peer_request = 1'b0;

  task automatic wait_psync_frames(input int count, input string what);
    int limit;
    limit = 64 * (count - int'(psync_frames.size()) + 2);
    for (int cycle = 0; psync_frames.size() < count; cycle++) begin
      if (cycle == limit) begin
        fail($sformatf("%0d psync frames after %0d smp cycles, expected %0d (%s)", psync_frames.size(), limit, count,
                       what));
        finish_run();
      end
      smp_wait(1);
    end
  endtask

  task automatic link_exchange();
    strobe_case(12, 4);
    peer_request = !peer_request;
  endtask

  function automatic int queue_good_frame(input int lead, input string label, input psync_frame_t echoed);
    peer_frame_t good;
    queue_idle(lead);
    good.start_edge = lrx_edges + lead;
    good.number = peer_number;
    good.label = label;
    good.measures = 1'b0;
    good.t1 = echoed.t1;
    good.t2 = peer_t2(echoed);
    good.t3 = peer_base + good.start_edge;
    good.echoes = 0;
    good.expired = 1'b0;
    good.barred = 1'b0;
    good.echo_time = 0;
    queue_strobe(build_frame(good.t3, good.number, 1'b1, echoed.number, good.t2), FrameNibbles);
    peer_number = (peer_number + 1) % 2048;
    peer_request = !peer_request;
    peer_frames.push_back(good);
    return peer_frames.size() - 1;
  endfunction

  task automatic expect_link_registers(input bit echo_seen, input string when);
    bit [31:0] status;
    bit [31:0] count;
    bit [31:0] rtt;
    bit [31:0] offset;
    reg_read(RegStatus, status);
    reg_read(RegLinkCount, count);
    reg_read(RegLinkRtt, rtt);
    reg_read(RegLinkOffset, offset);
    if (status[4] != echo_seen) begin
      fail($sformatf("STATUS bit 4 at %0d, expected %0d, %s", status[4], echo_seen, when));
    end
    if (count[15:0] != 16'(measurements)) begin
      fail($sformatf("LINK_COUNT %0d %s, expected %0d", count[15:0], when, measurements));
    end
    if (measurements == 0 && (rtt != 0 || offset != 0)) begin
      fail($sformatf("LINK_RTT %0d LINK_OFFSET %0d %s, with no measurement since the smp reset", $signed(rtt),
                     $signed(offset), when));
    end
  endtask

  // offset: lrx cycles from the frame's first nibble at the pins to the raw release
  task automatic reset_in_frame(input int offset);
    psync_frame_t echoed;
    int spanning;
    int length;
    longint release_edge;
    longint assert_ps;
    longint release_ps;
    string label;

    while (measurements == 0 || peer_request) begin
      link_exchange();
    end
    expect_link_registers(1'b1, "before the smp reset");

    // frame across the release, echoing psync's latest
    wait_psync_frames(psync_frames.size() + 1, "before the smp reset");
    echoed = psync_frames[$];
    label = $sformatf("smp release %0d cycles into it", offset);
    @(posedge lrx_clk);
    #1ps;
    spanning = queue_good_frame(16 + random_range(0, 7), label, echoed);

    // reset timing
    // Both edges of smp_rst_n are driven just after an smp edge, so exactly length edges see it low.
    release_edge = smp_edge_at(lrx_edge_time(peer_frames[spanning].start_edge) + PeerDrivePs
                               + offset * lrx_period_ps + random_range(0, int'(lrx_period_ps) - 1));
    length = random_range(SmpResetCycles, 3 * SmpResetCycles);
    assert_ps = smp_edge_time(release_edge - length) + DrivePs;
    release_ps = smp_edge_time(release_edge) + DrivePs;
    if (assert_ps <= now_ps()) begin
      fail($sformatf("smp reset for the %s due %0d ps ago", label, now_ps() - assert_ps));
    end

    // smp reset
    // The reset cuts short any psync frame at the pins, so the watch stops until psync is clear.
    #((assert_ps - now_ps()) * 1ps);
    link_watch = 1'b0;
    smp_rst_n = 1'b0;
    foreach (peer_frames[j]) begin
      peer_frames[j].barred = 1'b1;
    end
    #((release_ps - now_ps()) * 1ps);
    smp_rst_n = 1'b1;
    psync_frames.delete();
    counter_known = 1'b0;
    measurements = 0;
    smp_wait(SmpResetCycles + 1);
    link_watch = 1'b1;
    ctrl_write(1'b1, 1'b0, 1'b1, 0);

    // quiet link for psync's first five frames
    wait_psync_frames(1, label);
    if (psync_frames[0].number != 0) begin
      fail($sformatf("psync's first frame after the %s has sequence %0d", label, psync_frames[0].number));
    end
    wait_psync_frames(3, label);
    expect_link_registers(1'b0, $sformatf("after the %s", label));
    wait_psync_frames(5, label);
    foreach (psync_frames[j]) begin
      if (psync_frames[j].echo_valid) begin
        fail($sformatf("psync frame %0d after the %s has echo valid before a good frame has arrived since",
                       psync_frames[j].number, label));
      end
    end

    // first good frame after the release, a measurement
    link_exchange();
    expect_link_registers(1'b1, $sformatf("after the first good frame since the %s", label));
  endtask

  task automatic run_smp_reset_in_frame();
    int offsets [5] = '{2, 9, 16, 23, 26};
    bring_up();
    peer_base = longint'(random64() >> 17);
    link_watch = 1'b1;
    ctrl_write(1'b1, 1'b0, 1'b1, 0);
    wait_psync_frames(5, "after the first CTRL write");
    foreach (offsets[k]) begin
      reset_in_frame(offsets[k]);
    end
    $display("%0d smp releases inside a good frame, %0d echoes checked", $size(offsets), echoes_checked);
    $display("receive time %0d to %0d sample cycles after the strobe at the pins", latency_least, latency_worst);
  endtask
