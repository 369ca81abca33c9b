// Tone stream, models of the records in write order, and weight port checks

  localparam int EpochSamples = 16;
  localparam int RecordSettle = 16;
  localparam int DrainCycles = 6000;

  // settings
  int          kp_shift = 1;
  int          ki_shift = 3;
  bit [31:0]   nominal [8][32];
  loop_state_t loop_model [32];

  // tone stream
  bit [31:0] tone_offset [32];
  bit [31:0] tone_drift = 32'h0;
  bit [31:0] tone_phase = 32'h0;
  bit        stream_on = 1'b0;
  int        stream_elem = 0;
  int        stream_position = 0;
  bit        pause_at_start = 1'b0;
  bit        realign_at_start = 1'b0;
  bit        realign_next = 1'b0;

  initial begin
    tone_valid = 1'b0;
    tone_first = 1'b0;
    tone_i = '0;
    tone_q = '0;
  end

  task automatic stream_start();
    stream_elem = 0;
    stream_position = 0;
    stream_on = 1'b1;
  endtask

  // correlator model
  bit     model_on = 1'b0;
  bit     correlator_active = 1'b0;
  int     correlator_elem = 0;
  int     correlator_round = 0;
  int     correlator_position = 0;
  bit     correlator_priming = 1'b0;
  bit     correlator_reload = 1'b1;
  int     correlator_epochs = 0;
  longint correlator_accumulator_i [32];
  longint correlator_accumulator_q [32];

  always @(posedge smp_clk) begin
    if (model_on && tone_valid === 1'b1) begin
      correlator_sample(tone_first, int'($signed(tone_i)), int'($signed(tone_q)));
    end

    #(DrivePs * 1ps);
    if (stream_on) begin
      bit [31:0] phase;
      int sample_i;
      int sample_q;
      if (realign_next) begin
        stream_elem = 0;
        stream_position = 0;
        realign_next = 1'b0;
      end
      phase = tone_offset[stream_elem] + tone_phase;
      tone_sample(phase, sample_i, sample_q);
      tone_valid = 1'b1;
      tone_first = stream_elem == 0;
      tone_i = 12'(sample_i);
      tone_q = 12'(sample_q);
      tone_phase = tone_phase + tone_drift;

      // epoch cut after element 0
      if (stream_position == 0 && pause_at_start) begin
        stream_on = 1'b0;
        pause_at_start = 1'b0;
      end
      if (stream_position == 0 && realign_at_start) begin
        realign_next = 1'b1;
        realign_at_start = 1'b0;
      end
      stream_elem = (stream_elem == elements - 1) ? 0 : stream_elem + 1;
      stream_position = (stream_position == elements * EpochSamples - 1) ? 0 : stream_position + 1;
    end else begin
      tone_valid = 1'b0;
      tone_first = 1'b0;
      tone_i = 12'(random32());
      tone_q = 12'(random32());
    end
  end

  function automatic longint wrap40(input longint value);
    return (value <<< 24) >>> 24;
  endfunction

  // samples as psync captures them
  function automatic void correlator_sample(input bit first, input int sample_i, input int sample_q);
    int elem;
    int position;
    bit dumped;
    longint mixed_i;
    longint mixed_q;
    longint sum_i;
    longint sum_q;
    if (first && (!correlator_active || correlator_elem != 0)) begin
      correlator_active = 1'b1;
      correlator_elem = 0;
      correlator_round = 0;
      correlator_priming = 1'b1;
      correlator_reload = 1'b1;
      correlator_epochs++;
    end else if (!correlator_active) begin
      return;
    end
    elem = correlator_elem;
    position = correlator_round * elements + elem;
    correlator_position = position;
    // NCO_STEP is 0, so the NCO stays at phase 0
    mix(sample_i, sample_q, 32'h0, mixed_i, mixed_q);
    sum_i = wrap40(correlator_accumulator_i[elem] + mixed_i);
    sum_q = wrap40(correlator_accumulator_q[elem] + mixed_q);
    dumped = (position % dump_stride == 0) && (position < elements * dump_stride);
    correlator_accumulator_i[elem] = dumped ? 0 : sum_i;
    correlator_accumulator_q[elem] = dumped ? 0 : sum_q;
    if (dumped && !correlator_priming) begin
      record_written(elem, round_record(sum_i), round_record(sum_q), correlator_reload ? GapReload : 1);
    end

    if (elem < elements - 1) begin
      correlator_elem = elem + 1;
    end else begin
      correlator_elem = 0;
      correlator_round++;
      if (correlator_round == EpochSamples) begin
        correlator_round = 0;
        correlator_reload = correlator_priming;
        correlator_priming = 1'b0;
        correlator_epochs++;
      end
    end
  endfunction

  // estimator and rotation model
  typedef struct {
    int        serial;
    int        elem;
    int        beam;
    bit [31:0] data;
  } weight_t;

  weight_t expected [$];
  int      record_serial = 0;
  int      last_record_elem = -1;
  int      reload_serial = -1;
  longint  weights_checked = 0;
  longint  beam0_cycle [int];
  longint  beam7_cycle [int];

  function automatic void record_written(input int elem, input int i_value, input int q_value, input int gap);
    loop_result_t result;
    weight_t weight;
    result = loop_update(loop_model[elem], measure(i_value, q_value), gap, 1'b1, kp_shift, ki_shift);
    loop_model[elem].phase = result.phase;
    loop_model[elem].frequency = result.frequency;
    for (int b = 0; b < 8; b++) begin
      weight.serial = record_serial;
      weight.elem = elem;
      weight.beam = b;
      weight.data = rotate_word(nominal[b][elem], result.angle);
      expected.push_back(weight);
    end
    if (elem == 0 && gap == GapReload) begin
      reload_serial = record_serial;
    end
    last_record_elem = elem;
    record_serial++;
  endfunction

  // weight port
  bit        ready_on = 1'b0;
  bit        port_watch = 1'b0;
  bit        port_held = 1'b0;
  bit [40:0] port_last;

  initial begin
    wgt_ready = 1'b0;
  end

  always @(posedge core_clk) begin
    #(DrivePs * 1ps);
    wgt_ready = ready_on;
  end

  always @(posedge core_clk) begin
    bit [40:0] payload;
    weight_t due;
    if (port_watch) begin
      payload = {wgt_data, wgt_elem, wgt_beam, wgt_last};
      if ($isunknown(wgt_valid) || (wgt_valid && $isunknown(payload))) begin
        fail("weight port with unknown bits");
      end
      if (port_held && (wgt_valid !== 1'b1 || payload !== port_last)) begin
        fail($sformatf("weight of element %0d beam %0d withdrawn or changed while wgt_ready was low",
                       port_last[8:4], port_last[3:1]));
      end
      if (wgt_valid === 1'b1 && wgt_ready === 1'b1) begin
        if (expected.size() == 0) begin
          fail($sformatf("weight of element %0d beam %0d with no record written", wgt_elem, wgt_beam));
        end else begin
          due = expected.pop_front();
          weights_checked++;
          if (wgt_elem != 5'(due.elem) || wgt_beam != 3'(due.beam) || wgt_last != (due.beam == 7)
              || wgt_data != due.data) begin
            fail($sformatf("record %0d: weight %08h for element %0d beam %0d (last %0d), expected %08h for element %0d beam %0d",
                           due.serial, wgt_data, wgt_elem, wgt_beam, wgt_last, due.data, due.elem, due.beam));
          end
          if (due.beam == 0) begin
            beam0_cycle[due.serial] = core_cycles;
          end
          if (due.beam == 7) begin
            beam7_cycle[due.serial] = core_cycles;
          end
        end
      end
      port_held = wgt_valid === 1'b1 && wgt_ready !== 1'b1;
      port_last = payload;
    end
  end

  task automatic wait_weights_out(input string what);
    for (int c = 0; c < DrainCycles; c++) begin
      if (expected.size() == 0) begin
        return;
      end
      @(posedge core_clk);
    end
    fail($sformatf("%s: %0d weights still due after %0d core cycles", what, expected.size(), DrainCycles));
  endtask

  // admitted epoch fully written
  task automatic wait_epoch_written();
    int start;
    start = correlator_epochs;
    while (!(correlator_epochs > start && !correlator_priming && correlator_position >= elements * dump_stride + RecordSettle)) begin
      @(posedge smp_clk);
    end
  endtask

  task automatic check_loop_states(input string what);
    bit [31:0] low;
    bit [31:0] high;
    bit [63:0] word;
    loop_state_t read;
    for (int e = 0; e < elements; e++) begin
      reg_read(LoopBase + 16'(8 * e), low);
      reg_read(LoopBase + 16'(8 * e + 4), high);
      word = {high, low};
      read = unpack_state(word);
      if (word != pack_state(loop_model[e])) begin
        fail($sformatf("loop state of element %0d %s: phase 0x%06h frequency 0x%06h reference 0x%04h, expected 0x%06h 0x%06h 0x%04h",
                       e, what, read.phase, read.frequency, read.reference, loop_model[e].phase,
                       loop_model[e].frequency, loop_model[e].reference));
      end
    end
  endtask

  // One epoch waits whole behind a low wgt_ready, and the next is cut after its element-0 record by
  // a stop or by a tone_first out of place. The first admitted epoch after the priming one is
  // written behind that record, so the drain takes element 0 twice in a row.
  task automatic same_element_case(input bit realign);
    int cut_serial;
    int next_serial;
    longint idle;
    string what;
    what = realign ? "after a realignment" : "after a stop";

    wait_epoch_written();
    wait_weights_out("port free");
    ready_on = 1'b0;
    wait_epoch_written();

    if (realign) begin
      realign_at_start = 1'b1;
    end else begin
      pause_at_start = 1'b1;
    end
    while (pause_at_start || realign_at_start) begin
      @(posedge smp_clk);
    end
    smp_wait(2);
    cut_serial = record_serial - 1;
    if (last_record_elem != 0) begin
      fail($sformatf("the cut epoch ends with element %0d", last_record_elem));
    end
    if (!realign) begin
      smp_wait(RecordSettle);
      ctrl_write(1'b0, 1'b1, 1'b0, 0);
      ctrl_write(1'b1, 1'b1, 1'b0, 0);
      correlator_active = 1'b0;
      stream_start();
    end

    // priming, then the reload epoch
    wait_epoch_written();
    stream_on = 1'b0;
    smp_wait(RecordSettle);
    next_serial = reload_serial;
    if (next_serial != cut_serial + 1) begin
      fail($sformatf("%s: record %0d reloads element 0, expected %0d", what, next_serial, cut_serial + 1));
    end
    ready_on = 1'b1;
    wait_weights_out(what);

    // takes 8 or 9 cycles apart
    idle = beam0_cycle[next_serial] - beam7_cycle[cut_serial] - 1;
    $display("%s: records %0d and %0d of element 0 drained with %0d idle cycles between them", what, cut_serial,
             next_serial, idle);
    if (idle < 0 || idle > 1) begin
      fail($sformatf("coverage: %s the records of element 0 left %0d cycles apart, not back to back", what,
                     idle));
    end
    check_loop_states(what);
    stream_on = 1'b1;
  endtask

  task automatic run_same_element_takes();
    bit [31:0] drops;
    bring_up();

    // weights, loop words, gains
    for (int e = 0; e < elements; e++) begin
      tone_offset[e] = random32();
      for (int b = 0; b < 8; b++) begin
        real magnitude;
        real angle;
        magnitude = real'(random_range(3000, 30000));
        angle = real'(random_range(0, 65535)) * 6.283185307179586 / 65536.0;
        nominal[b][e] = {16'(int'($floor(magnitude * $cos(angle) + 0.5))),
                         16'(int'($floor(magnitude * $sin(angle) + 0.5)))};
        reg_write(WeightBase + 16'(4 * (b * 32 + e)), nominal[b][e]);
      end
      loop_model[e].phase = random_range(0, PhaseMask);
      loop_model[e].frequency = random_range(0, PhaseMask);
      loop_model[e].reference = random_range(0, 65535);
      reg_write(LoopBase + 16'(8 * e), pack_state(loop_model[e]) & 64'hFFFF_FFFF);
      reg_write(LoopBase + 16'(8 * e + 4), pack_state(loop_model[e]) >> 32);
    end
    tone_drift = 32'(random_range(1 << 18, 1 << 20));
    kp_shift = random_range(1, 2);
    ki_shift = random_range(2, 4);
    reg_write(RegLoopGain, {20'h0, 4'(ki_shift), 4'h0, 4'(kp_shift)});
    reg_write(RegNcoStep, 32'h0);
    check_loop_states("as written");

    ctrl_write(1'b1, 1'b1, 1'b0, 0);
    port_watch = 1'b1;
    ready_on = 1'b1;
    model_on = 1'b1;
    stream_start();

    same_element_case(1'b0);
    same_element_case(1'b1);

    // later records of element 0
    wait_epoch_written();
    wait_epoch_written();
    stream_on = 1'b0;
    smp_wait(RecordSettle);
    wait_weights_out("at the end");
    check_loop_states("at the end");
    reg_read(RegDropCount, drops);
    if (drops[15:0] != 0) begin
      fail($sformatf("DROP_COUNT %0d, no epoch may be dropped", drops[15:0]));
    end
    $display("%0d records, %0d weights checked, kp_shift %0d ki_shift %0d", record_serial, weights_checked,
             kp_shift, ki_shift);
  endtask
