// Raw resets and the testbench's view of each domain's reset state

  bit     reset_raw [4];
  bit     logic_reset [4];
  bit     reset_settling [4];
  int     reset_edges [4];
  longint reset_assert_ps [4];
  longint reset_release_ps [4];
  longint reset_clear_ps [4];
  bit     monitors_on = 1'b0;
  longint reset_spans_start [4][$];
  longint reset_spans_stop [4][$];

  // a reset of the domain, from its assertion until its logic is clear, touches [start, stop]
  function automatic bit reset_overlaps(input int domain, input longint start, input longint stop);
    for (int j = reset_spans_start[domain].size() - 1; j >= 0; j--) begin
      if (reset_spans_start[domain][j] <= stop && reset_spans_stop[domain][j] >= start) begin
        return 1'b1;
      end
      if (reset_spans_stop[domain][j] < start) begin
        break;
      end
    end
    return 1'b0;
  endfunction

  // the domain's first reset has ended before this time
  function automatic bit powered_up(input int domain, input longint since_ps);
    return reset_spans_stop[domain].size() > 0 && reset_spans_stop[domain][0] != Never
        && reset_spans_stop[domain][0] < since_ps;
  endfunction

  function automatic string domain_name(input int domain);
    case (domain)
      Core: return "core";
      Ctl: return "ctl";
      Smp: return "smp";
      default: return "lrx";
    endcase
  endfunction

  function automatic void drive_reset_pin(input int domain, input bit level);
    case (domain)
      Core: core_rst_n = level;
      Ctl: ctl_rst_n = level;
      Smp: smp_rst_n = level;
      default: lrx_rst_n = level;
    endcase
  endfunction

  // logic_reset follows the synchronizer: set on the SyncStages-th edge with the pin low,
  // cleared on the SyncStages-th edge after release; reset_settling covers the edges between
  function automatic void reset_edge(input int domain);
    reset_edges[domain]++;
    if (reset_raw[domain]) begin
      reset_settling[domain] = 1'b1;
      if (reset_edges[domain] >= SyncStages) begin
        if (domain == Ctl && !logic_reset[domain]) begin
          settings_reset();
        end
        logic_reset[domain] = 1'b1;
      end
    end else if (reset_settling[domain]) begin
      if (reset_edges[domain] >= SyncStages + 1) begin
        if (domain == Core) begin
          copy_reset_loaded();
          core_reset_stop();
        end
        logic_reset[domain] = 1'b0;
        reset_settling[domain] = 1'b0;
        reset_clear_ps[domain] = now_ps();
        reset_spans_stop[domain][$] = now_ps();
      end
    end
  endfunction

  always @(posedge core_clk) begin
    core_cycles++;
    reset_edge(Core);
  end

  always @(posedge ctl_clk) begin
    reset_edge(Ctl);
  end

  always @(posedge smp_clk) begin
    reset_edge(Smp);
  end

  always @(posedge lrx_clk) begin
    reset_edge(Lrx);
  end

  task automatic own_edge(input int domain);
    case (domain)
      Core: @(posedge core_clk);
      Ctl: @(posedge ctl_clk);
      Smp: @(posedge smp_clk);
      default: @(posedge lrx_clk);
    endcase
  endtask

  function automatic int minimum_reset(input int domain);
    case (domain)
      Core: return CoreResetCycles;
      Ctl: return CtlResetCycles;
      Smp: return SmpResetCycles;
      default: return LrxResetCycles;
    endcase
  endfunction

  function automatic void reset_assert(input int domain);
    reset_raw[domain] = 1'b1;
    reset_edges[domain] = 0;
    reset_assert_ps[domain] = now_ps();
    reset_spans_start[domain].push_back(now_ps());
    reset_spans_stop[domain].push_back(Never);
    drive_reset_pin(domain, 1'b0);
    reset_asserted_hook(domain);
    trace($sformatf("%s reset asserted", domain_name(domain)));
  endfunction

  function automatic void reset_release(input int domain);
    reset_raw[domain] = 1'b0;
    reset_edges[domain] = 0;
    reset_release_ps[domain] = now_ps();
    drive_reset_pin(domain, 1'b1);
    reset_released_hook(domain);
    trace($sformatf("%s reset released", domain_name(domain)));
  endfunction

  // Asserts now, holds for `cycles` rising edges of the domain's own clock and releases
  // `release_ps` after the last of them.
  task automatic reset_pulse(input int domain, input int cycles, input longint release_ps);
    reset_assert(domain);
    repeat (cycles) own_edge(domain);
    #(release_ps * 1ps);
    reset_release(domain);
  endtask

  task automatic wait_reset_clear(input int domain);
    while (reset_raw[domain] || logic_reset[domain] || reset_settling[domain]) begin
      own_edge(domain);
    end
  endtask

  // Pulse of the minimum length, released at a random point of the last cycle
  task automatic minimum_reset_pulse(input int domain);
    longint period;
    case (domain)
      Core: period = core_period_ps;
      Ctl: period = ctl_period_ps;
      Smp: period = smp_period_ps;
      default: period = lrx_period_ps;
    endcase
    reset_pulse(domain, minimum_reset(domain), longint'(random_range(1, int'(period) - 1)));
  endtask

  task automatic all_resets_minimum();
    fork
      minimum_reset_pulse(Core);
      minimum_reset_pulse(Ctl);
      minimum_reset_pulse(Smp);
      minimum_reset_pulse(Lrx);
    join
  endtask

  // edges on which the domain's logic is surely held in reset
  function automatic bit in_reset_window(input int domain);
    if (reset_raw[domain]) begin
      return reset_edges[domain] >= SyncStages + 2;
    end
    if (reset_settling[domain]) begin
      return reset_edges[domain] <= SyncStages - 2;
    end
    return 1'b0;
  endfunction

  function automatic bit any_reset_busy();
    for (int d = 0; d < 4; d++) begin
      if (reset_raw[d] || logic_reset[d] || reset_settling[d]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction
