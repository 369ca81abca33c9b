// Mutant probes: psync driven from its pins, every output change printed
`timescale 1ns/1ps

module probe_tb;

  string  probe = "status";
  int     seed = 1;
  int     elements = 32;
  longint core_period_ps = 8510;
  longint smp_period_ps = 9995;
  longint lrx_period_ps = 10003;
  longint smp_first_ps = 13137;
  longint lrx_first_ps = 16011;
  longint drive_ps = 1500;
  longint scan_period_ps = 40000;

  // Pins
  logic core_clk = 0, ctl_clk = 0, smp_clk = 0, lrx_clk = 0, scan_clk = 0;
  logic core_rst_n = 1, ctl_rst_n = 1, smp_rst_n = 1, lrx_rst_n = 1;
  logic scan_mode = 0, scan_en = 0;
  logic [7:0] scan_in = 0;
  wire  [7:0] scan_out;
  logic [11:0] tone_i = 0, tone_q = 0;
  logic tone_valid = 0, tone_first = 0;
  logic [3:0] lrx_data = 0;
  logic lrx_frame = 0;
  wire [3:0] ltx_data;
  wire ltx_frame, ltx_clk;
  wire [31:0] wgt_data;
  wire [4:0] wgt_elem;
  wire [2:0] wgt_beam;
  wire wgt_last, wgt_valid;
  logic wgt_ready = 1;
  logic host_awvalid = 0, host_wvalid = 0, host_bready = 0, host_arvalid = 0, host_rready = 0;
  logic [15:0] host_awaddr = 0, host_araddr = 0;
  logic [31:0] host_wdata = 0;
  logic [3:0] host_wstrb = 0;
  wire host_awready, host_wready, host_bvalid, host_arready, host_rvalid, host_irq;
  wire [1:0] host_bresp, host_rresp;
  wire [31:0] host_rdata;

  psync dut (.*);

  // A netlist has none of the RTL's names, so an RTL copy of the original
  // design on the same inputs times the sweeps and gives the counts.
`ifdef PROBE_TIMER
  psync_timer timer (.*, .scan_out(), .ltx_data(), .ltx_frame(), .ltx_clk(), .wgt_data(), .wgt_elem(),
                     .wgt_beam(), .wgt_last(), .wgt_valid(), .host_awready(), .host_wready(), .host_bvalid(),
                     .host_bresp(), .host_arready(), .host_rvalid(), .host_rdata(), .host_rresp(), .host_irq());
`define PROBED timer
`else
`define PROBED dut
`endif

  // Output trace, ltx_clk aside (smp_clk through a buffer)
  wire [96:0] outputs = {scan_out, ltx_data, ltx_frame, wgt_data, wgt_elem, wgt_beam, wgt_last, wgt_valid,
                         host_awready, host_wready, host_bvalid, host_bresp, host_arready, host_rvalid,
                         host_rdata, host_rresp, host_irq};
  bit tracing = 0;
  always @(outputs) begin
    if (tracing) $display("T %0d %h", now_ps(), outputs);
  end

  // Random streams
  // Each process draws from a stream of its own, so that the order in which
  // the simulator runs processes of one time step changes no number.
  localparam int SWEEP = 0, SAMPLES = 1, WEIGHTS = 2, TRAFFIC = 3;
  longint unsigned streams [4] = '{default: 0};
  function automatic int unsigned rand32(input int stream);
    longint unsigned x;
    x = streams[stream];
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    streams[stream] = x;
    return x[47:16];
  endfunction
  function automatic int range(input int stream, input int low, input int high);
    return low + int'(rand32(stream) % (high - low + 1));
  endfunction

  // Clock edges
  // Domains: 0 core, 1 ctl, 2 smp, 3 lrx. Every input changes off the
  // edges of the domain that samples it, so that no result depends on the
  // order of events within a time step.
  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction
  function automatic longint first_edge(input int domain);
    case (domain)
      0, 1: return core_period_ps / 2;
      2: return smp_first_ps;
      default: return lrx_first_ps;
    endcase
  endfunction
  function automatic longint period(input int domain);
    case (domain)
      0: return core_period_ps;
      1: return 2 * core_period_ps;
      2: return smp_period_ps;
      default: return lrx_period_ps;
    endcase
  endfunction
  function automatic bit at_edge(input int domain, input longint time_ps);
    return time_ps >= first_edge(domain) && (time_ps - first_edge(domain)) % period(domain) == 0;
  endfunction
  // an edge of any domain, or the drive point after one
  function automatic bit busy(input longint time_ps);
    for (int domain = 0; domain < 4; domain++) begin
      if (at_edge(domain, time_ps) || at_edge(domain, time_ps - drive_ps)) return 1;
    end
    return 0;
  endfunction

  task automatic wait_ps(input longint delay);
    #(delay * 1ps);
  endtask
  // ends off every edge and drive point
  task automatic settle(input int ns);
    wait_ps(longint'(ns) * 1000);
    while (busy(now_ps())) #1ps;
  endtask
  task automatic own_edge(input int domain);
    case (domain)
      0: @(posedge core_clk);
      1: @(posedge ctl_clk);
      2: @(posedge smp_clk);
      default: @(posedge lrx_clk);
    endcase
  endtask

  bit clocks_run = 0;
  initial begin
    wait (clocks_run);
    forever begin
      wait_ps(core_period_ps / 2);
      core_clk = 1;
      ctl_clk = !ctl_clk;
      wait_ps(core_period_ps - core_period_ps / 2);
      core_clk = 0;
    end
  end
  initial begin
    wait (clocks_run);
    wait_ps(smp_first_ps - smp_period_ps / 2);
    forever begin
      wait_ps(smp_period_ps / 2);
      smp_clk = 1;
      wait_ps(smp_period_ps - smp_period_ps / 2);
      smp_clk = 0;
    end
  end
  initial begin
    wait (clocks_run);
    wait_ps(lrx_first_ps - lrx_period_ps / 2);
    forever begin
      wait_ps(lrx_period_ps / 2);
      lrx_clk = 1;
      wait_ps(lrx_period_ps - lrx_period_ps / 2);
      lrx_clk = 0;
    end
  end

  // Counts
  longint core_cycles = 0;
  int resets_done [4] = '{default: 0};
  int status_resets = 0;
  int reader_takes = 0;
  int reader_moves = 0;
  int history_reads = 0;
  int history_refusals = 0;
  int scan_cases = 0;
  int scan_seen = 0;
  int host_timeouts = 0;
  longint last_second_start = -1000;
  longint take_margin = 1000;
  bit status_sync_last = 0;
  bit status_at_reset = 0;
  longint reset_acted_ps = 0;

  always @(posedge core_clk) if (tracing) core_cycles++;

  // cycles in which a mutated expression takes another value than the original's
  always @(negedge core_clk) begin
    if (tracing) begin
      if (`PROBED.u_record_fifo.u_read.phase == 3'd2 && `PROBED.u_record_fifo.u_read.writer_down) begin
        reader_takes++;
        if (`PROBED.u_record_fifo.u_read.write_count != `PROBED.u_record_fifo.u_read.read_count) reader_moves++;
      end
      if (`PROBED.u_host.u_window.take && core_cycles - last_second_start < take_margin) begin
        take_margin = core_cycles - last_second_start;
      end
      if (`PROBED.u_estimator.u_history_writer.hist_req && `PROBED.u_estimator.u_history_writer.ack_q
          && !`PROBED.u_estimator.u_history_writer.host_wait_q && !`PROBED.u_estimator.u_history_writer.quiesce) begin
        if (`PROBED.u_estimator.u_history_writer.hist_write) history_refusals++;
        else history_reads++;
        last_second_start = core_cycles;
      end
    end
    status_sync_last = `PROBED.u_smp_bridge.status_toggle_sync;
  end
  // without its reset, status_seen loads the synchronizer at the edge at which the reset acts
  always @(negedge `PROBED.ctl_reset_n) begin
    status_at_reset = status_sync_last;
    reset_acted_ps = now_ps();
    if (tracing && status_sync_last) status_resets++;
  end

  // Samples, one element per smp cycle
  int gap_percent = 0;
  int element = 0;
  always @(posedge smp_clk) begin
    wait_ps(drive_ps);
    tone_valid = range(SAMPLES, 0, 99) >= gap_percent;
    tone_first = tone_valid && element == 0;
    tone_i = 12'(rand32(SAMPLES));
    tone_q = 12'(rand32(SAMPLES));
    if (tone_valid) element = (element + 1) % elements;
  end

  // Link looped back through the peer's clock
  logic [3:0] loop_data = 0;
  logic loop_frame = 0;
  always @(negedge ltx_clk) begin
    loop_data <= ltx_data;
    loop_frame <= ltx_frame;
  end
  always @(posedge lrx_clk) begin
    wait_ps(drive_ps);
    lrx_data = loop_data;
    lrx_frame = loop_frame;
  end

  // Weight port, ready in 90% of the cycles
  int stall_percent = 10;
  always @(posedge core_clk) begin
    wait_ps(drive_ps);
    wgt_ready = range(WEIGHTS, 0, 99) >= stall_percent;
  end

  // Resets
  bit raw_low [4] = '{default: 0};
  task automatic set_reset(input int domain, input bit low);
    while (busy(now_ps())) #1ps;
    case (domain)
      0: core_rst_n = !low;
      1: ctl_rst_n = !low;
      2: smp_rst_n = !low;
      default: lrx_rst_n = !low;
    endcase
    raw_low[domain] = low;
  endtask
  function automatic int min_cycles(input int domain);
    return domain == 0 ? 8 : 4;
  endfunction
  // Released at a random point of the last cycle. Branches of a fork take
  // their numbers from the caller, since the order in which they run is
  // not fixed.
  function automatic longint release_delay(input int domain);
    return longint'(range(SWEEP, 1, int'(period(domain)) - 1));
  endfunction
  task automatic release_reset(input int domain, input int cycles, input longint delay);
    repeat (cycles) own_edge(domain);
    wait_ps(delay);
    set_reset(domain, 0);
  endtask
  task automatic pulse(input int domain, input int cycles, input longint delay);
    set_reset(domain, 1);
    resets_done[domain]++;
    release_reset(domain, cycles, delay);
  endtask
  task automatic min_pulse(input int domain);
    pulse(domain, min_cycles(domain), release_delay(domain));
  endtask
  task automatic all_resets_min();
    longint delays [4];
    for (int domain = 0; domain < 4; domain++) delays[domain] = release_delay(domain);
    fork
      pulse(0, min_cycles(0), delays[0]);
      pulse(1, min_cycles(1), delays[1]);
      pulse(2, min_cycles(2), delays[2]);
      pulse(3, min_cycles(3), delays[3]);
    join
  endtask

  // Host master
  // One access at a time. The master drives and reads the pins 1.5 ns after
  // a ctl edge: what it reads there holds at the next edge, where the
  // handshakes it sees complete. A ctl reset drops the access.
  task automatic axi_write(input bit [15:0] address, input bit [31:0] value, output bit [1:0] response, output bit ok);
    bit address_taken, data_taken, response_taken;
    int cycles = 0;
    ok = 0;
    host_awvalid = 1; host_awaddr = address; host_wvalid = 1; host_wdata = value; host_wstrb = 4'hF; host_bready = 1;
    forever begin
      address_taken = host_awvalid && host_awready;
      data_taken = host_wvalid && host_wready;
      response_taken = host_bready && host_bvalid;
      if (response_taken) response = host_bresp;
      @(posedge ctl_clk);
      wait_ps(drive_ps);
      if (raw_low[1]) break;
      if (address_taken) host_awvalid = 0;
      if (data_taken) host_wvalid = 0;
      if (response_taken) begin
        ok = 1;
        break;
      end
      if (++cycles > 4000) begin
        host_timeouts++;
        break;
      end
    end
    host_awvalid = 0; host_wvalid = 0; host_bready = 0;
  endtask
  task automatic axi_read(input bit [15:0] address, output bit [31:0] value, output bit [1:0] response, output bit ok);
    bit address_taken, data_taken;
    int cycles = 0;
    ok = 0;
    host_arvalid = 1; host_araddr = address; host_rready = 1;
    forever begin
      address_taken = host_arvalid && host_arready;
      data_taken = host_rready && host_rvalid;
      if (data_taken) begin
        value = host_rdata;
        response = host_rresp;
      end
      @(posedge ctl_clk);
      wait_ps(drive_ps);
      if (raw_low[1]) break;
      if (address_taken) host_arvalid = 0;
      if (data_taken) begin
        ok = 1;
        break;
      end
      if (++cycles > 4000) begin
        host_timeouts++;
        break;
      end
    end
    host_arvalid = 0; host_rready = 0;
  endtask
  task automatic host_start_edge();
    @(posedge ctl_clk);
    wait_ps(drive_ps);
  endtask
  task automatic reg_write(input bit [15:0] address, input bit [31:0] value);
    bit [1:0] response;
    bit ok;
    host_start_edge();
    axi_write(address, value, response, ok);
  endtask
  task automatic reg_read(input bit [15:0] address, output bit [31:0] value);
    bit [1:0] response;
    bit ok;
    value = 0;
    host_start_edge();
    axi_read(address, value, response, ok);
  endtask
  task automatic reg_peek(input bit [15:0] address);
    bit [31:0] value;
    reg_read(address, value);
  endtask
  function automatic bit [15:0] hist_address(input int stream);
    return 16'h4000 + 16'(4 * range(stream, 0, 2047));
  endfunction

  // Weights of set 0 once, then the registers after every ctl reset
  task automatic configure(input bit weights);
    if (weights) begin
      for (int beam = 0; beam < 8; beam++) begin
        for (int e = 0; e < elements; e++) begin
          reg_write(16'h2000 + 16'(4 * (32 * beam + e)), rand32(SWEEP));
        end
      end
    end
    reg_write(16'h0010, 32'h7);
    reg_write(16'h0014, 32'h0800_0000 + (rand32(SWEEP) & 32'h00FF_FF00));
    reg_write(16'h0018, 32'h0000_0602);
    reg_write(16'h0004, 32'h0000_000B);
  endtask

  // Background host traffic, paused while a sweep places its own accesses
  bit host_free = 0;
  bit host_idle = 1;
  initial begin
    wait (clocks_run);
    forever begin
      @(posedge ctl_clk);
      if (host_free && !raw_low[1]) begin
        host_idle = 0;
        case (range(TRAFFIC, 0, 9))
          0: reg_peek(16'h0008);
          1: reg_peek(16'h002C);
          2: reg_peek(16'h0020);
          3: reg_peek(16'h001C);
          4: reg_peek(16'h000C);
          5: reg_peek(16'h1000 + 16'(8 * range(TRAFFIC, 0, elements - 1)));
          6: reg_peek(16'h2000 + 16'(4 * range(TRAFFIC, 0, 511)));
          7: reg_write(16'h000C, 32'h7);
          default: reg_peek(hist_address(TRAFFIC));
        endcase
        host_idle = 1;
        repeat (range(TRAFFIC, 0, 6)) @(posedge ctl_clk);
      end
    end
  end
  task automatic pause_host();
    host_free = 0;
    while (!host_idle) @(posedge ctl_clk);
  endtask

  task automatic recover(input bit ctl);
    settle(200);
    if (ctl) configure(0);
  endtask

  // Status crossing: each reset at each point of a status transfer
  task automatic sweep_status();
    for (int kind = 0; kind < 4; kind++) begin
      for (int offset = 0; offset < 64; offset++) begin
        pause_host();
        @(`PROBED.u_smp_bridge.status_toggle);
        wait_ps(longint'(offset) * 1700 + longint'(range(SWEEP, 1, 1699)));
        case (kind)
          0: min_pulse(1);
          1: min_pulse(2);
          2: begin
            longint ctl_delay, smp_delay;
            ctl_delay = release_delay(1);
            smp_delay = release_delay(2);
            fork
              pulse(1, min_cycles(1), ctl_delay);
              pulse(2, min_cycles(2), smp_delay);
            join
          end
          default: all_resets_min();
        endcase
        // status read from the first cycle after the release
        reg_peek(16'h002C);
        reg_peek(16'h0020);
        reg_peek(16'h0008);
        recover(kind != 1);
        host_free = 1;
        settle(range(SWEEP, 300, 1200));
      end
    end
  endtask

  // Record reader: resets in a record transfer, and smp against core
  task automatic wait_record_write(input int half_cycles);
    @(posedge `PROBED.u_record_fifo.u_write.sram_write);
    wait_ps(longint'(half_cycles) * core_period_ps / 2 + longint'(range(SWEEP, 1, int'(core_period_ps / 2) - 1)));
  endtask
  task automatic sweep_reader();
    host_free = 1;
    // smp, core, and both, in each half core cycle around a record write
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 52; offset++) begin
        int smp_cycles, core_cycles_low;
        longint smp_delay, core_delay;
        wait_record_write(offset);
        smp_cycles = range(SWEEP, 4, 13);
        core_cycles_low = range(SWEEP, 8, 20);
        smp_delay = release_delay(2);
        core_delay = release_delay(0);
        case (kind)
          0: pulse(2, smp_cycles, smp_delay);
          1: pulse(0, core_cycles_low, core_delay);
          default: fork pulse(2, smp_cycles, smp_delay); pulse(0, core_cycles_low, core_delay); join
        endcase
        settle(range(SWEEP, 2000, 6000));
      end
    end
    // smp reset asserted at each point of the reader's restart after a core reset
    for (int delay = -20; delay < 140; delay++) begin
      longint core_delay, smp_start, smp_delay;
      int smp_cycles;
      core_delay = release_delay(0);
      smp_start = delay >= 0 ? longint'(delay) * 1300 + longint'(range(SWEEP, 1, 1299)) : 0;
      smp_cycles = range(SWEEP, 4, 13);
      smp_delay = release_delay(2);
      fork
        pulse(0, min_cycles(0), core_delay);
        begin
          wait_ps(smp_start);
          pulse(2, smp_cycles, smp_delay);
        end
      join
      settle(range(SWEEP, 2500, 5000));
    end
    // two smp resets, the second meeting the reader's restart after the first
    for (int gap = 0; gap < 160; gap++) begin
      pulse(2, range(SWEEP, 4, 8), release_delay(2));
      wait_ps(longint'(gap) * 1100 + longint'(range(SWEEP, 1, 1099)));
      pulse(2, range(SWEEP, 4, 13), release_delay(2));
      settle(range(SWEEP, 2500, 5000));
    end
    // core reset ending as the smp reset begins or ends
    for (int delay = -60; delay < 60; delay++) begin
      int smp_cycles;
      longint smp_delay, core_delay;
      smp_cycles = range(SWEEP, 4, 13);
      smp_delay = release_delay(2);
      core_delay = release_delay(0);
      fork
        pulse(2, smp_cycles, smp_delay);
        begin
          if (delay > 0) wait_ps(longint'(delay) * 1500);
          pulse(0, 8, core_delay);
        end
      join
      settle(range(SWEEP, 2500, 5000));
    end
  endtask

  // History window: host history reads and writes with ctl and core resets in each cycle
  task automatic hist_access(input bit write);
    hist_access_at(write, hist_address(SWEEP), rand32(SWEEP));
  endtask
  task automatic hist_access_at(input bit write, input bit [15:0] address, input bit [31:0] data);
    bit [31:0] value;
    bit [1:0] response;
    bit ok;
    if (write) axi_write(address, data, response, ok);
    else axi_read(address, value, response, ok);
  endtask
  task automatic sweep_history();
    host_free = 0;
    // back to back without reset, while records write the history
    for (int k = 0; k < 400; k++) begin
      host_start_edge();
      hist_access(range(SWEEP, 0, 3) == 0);
      if (range(SWEEP, 0, 1)) hist_access(0);
      repeat (range(SWEEP, 0, 3)) @(posedge ctl_clk);
    end
    for (int write = 0; write < 2; write++) begin
      for (int kind = 0; kind < 3; kind++) begin
        for (int offset = 0; offset < 48; offset++) begin
          bit [15:0] address;
          bit [31:0] data;
          longint start, core_delay, ctl_delay;
          address = hist_address(SWEEP);
          data = rand32(SWEEP);
          start = longint'(offset) * core_period_ps / 2 + longint'(range(SWEEP, 1, int'(core_period_ps / 2) - 1));
          core_delay = release_delay(0);
          ctl_delay = release_delay(1);
          host_start_edge();
          fork
            hist_access_at(write, address, data);
            begin
              wait_ps(start);
              case (kind)
                0: pulse(1, min_cycles(1), ctl_delay);
                1: pulse(0, min_cycles(0), core_delay);
                default: fork pulse(0, min_cycles(0), core_delay); pulse(1, min_cycles(1), ctl_delay); join
              endcase
            end
          join
          // history read from the first cycle after the release, then another access
          hist_access(0);
          hist_access(range(SWEEP, 0, 1));
          if (kind != 1) configure(0);
          settle(range(SWEEP, 100, 1500));
        end
      end
    end
  endtask

  // scan_mode around a ctl reset
  // The ctl reset acts at the fourth ctl edge after its assertion, and
  // scan_mode rises in one of the six ctl cycles from the second edge on,
  // with every reset asserted (as the interface allows) or the ctl reset
  // alone. Shift mode then runs 0 to 2 scan_clk cycles, and scan_mode
  // falls before any reset is released. It changes only while every clock
  // is low, so that the clock muxes make no edge.
  task automatic scan_switch(input bit level);
    while (core_clk || ctl_clk || smp_clk || lrx_clk || busy(now_ps())) #1ps;
    scan_mode = level;
    scan_en = level;
  endtask
  task automatic scan_pulse();
    wait_ps(scan_period_ps / 2);
    while (busy(now_ps())) #1ps;
    scan_clk = 1;
    wait_ps(scan_period_ps / 2);
    while (busy(now_ps())) #1ps;
    scan_clk = 0;
  endtask
  task automatic sweep_scan();
    for (int kind = 0; kind < 2; kind++) begin
      for (int shifts = 0; shifts < 3; shifts++) begin
        for (int cycle = 0; cycle < 6; cycle++) begin
          // the cycle after the reset acts four times as often
          repeat (cycle == 2 ? 16 : 4) begin
            pause_host();
            wait_ps(longint'(range(SWEEP, 1, 40000)));
            pulse_ctl_scan(kind == 0, cycle, shifts);
            // status read from the first cycle after the release
            reg_peek(16'h002C);
            reg_peek(16'h0020);
            reg_peek(16'h0008);
            reg_peek(16'h000C);
            recover(1);
            host_free = 1;
            settle(range(SWEEP, 300, 1200));
          end
        end
      end
    end
  endtask
  task automatic pulse_ctl_scan(input bit all_domains, input int cycle, input int shifts);
    longint delays [4];
    set_reset(1, 1);
    resets_done[1]++;
    repeat (2) own_edge(1);
    wait_ps(longint'(cycle) * period(1) + longint'(range(SWEEP, 1, int'(period(1)) - 1)));
    if (all_domains) begin
      for (int domain = 0; domain < 4; domain++) begin
        if (domain != 1) begin
          set_reset(domain, 1);
          resets_done[domain]++;
        end
      end
    end
    scan_switch(1);
    scan_cases++;
    if (`PROBED.u_ctl_reset_sync.chain_q[3] === 1'b0 && now_ps() - reset_acted_ps < period(1) && status_at_reset) scan_seen++;
    repeat (shifts) scan_pulse();
    wait_ps(scan_period_ps / 2);
    scan_switch(0);
    for (int domain = 0; domain < 4; domain++) delays[domain] = release_delay(domain);
    fork
      release_reset(1, min_cycles(1), delays[1]);
      if (all_domains) release_reset(0, min_cycles(0), delays[0]);
      if (all_domains) release_reset(2, min_cycles(2), delays[2]);
      if (all_domains) release_reset(3, min_cycles(3), delays[3]);
    join
  endtask

  // Run
  initial begin
    bit [31:0] id;
    void'($value$plusargs("probe=%s", probe));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("elements=%d", elements));
    void'($value$plusargs("gaps=%d", gap_percent));
    for (int stream = 0; stream < 4; stream++) begin
      streams[stream] = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D) ^ (longint'(stream) << 56);
      repeat (4) void'(rand32(stream));
    end
    smp_first_ps = smp_first_ps + range(SWEEP, 0, 9999);
    lrx_first_ps = lrx_first_ps + range(SWEEP, 0, 9999);
    clocks_run = 1;

    // First reset, from whatever state the start left
    // The raw resets start high for five edges of each domain, so that
    // every synchronizer's output is high before they are asserted. A
    // register with an asynchronous reset takes its reset value in
    // simulation only when the reset falls, so a start with an output
    // already low would leave registers behind a stopped clock gate at
    // their start values.
    begin
      longint delays [4];
      for (int domain = 0; domain < 4; domain++) delays[domain] = release_delay(domain);
      fork
        begin repeat (5) own_edge(0); pulse(0, 8, delays[0]); end
        begin repeat (5) own_edge(1); pulse(1, 4, delays[1]); end
        begin repeat (5) own_edge(2); pulse(2, 4, delays[2]); end
        begin repeat (5) own_edge(3); pulse(3, 4, delays[3]); end
      join
      for (int domain = 0; domain < 4; domain++) resets_done[domain] = 0;
    end
    tracing = 1;
    settle(300);
    reg_read(16'h0000, id);
    if (id[7:0] != 8'(elements)) begin
      $display("ERROR ID reads %h, not %0d elements", id, elements);
      $finish;
    end
    configure(1);
    settle(3000);
    case (probe)
      "status": sweep_status();
      "reader": sweep_reader();
      "history": sweep_history();
      "scan": sweep_scan();
      default: begin
        $display("ERROR no probe %s", probe);
        $finish;
      end
    endcase
    pause_host();
    settle(2000);
    $display("SUMMARY probe %s seed %0d elements %0d core_cycles %0d resets_core %0d resets_ctl %0d resets_smp %0d resets_lrx %0d status_resets %0d reader_takes %0d reader_moves %0d history_reads %0d history_refusals %0d scan_cases %0d scan_seen %0d host_timeouts %0d take_margin %0d",
             probe, seed, elements, core_cycles, resets_done[0], resets_done[1], resets_done[2], resets_done[3],
             status_resets, reader_takes, reader_moves, history_reads, history_refusals, scan_cases, scan_seen,
             host_timeouts, take_margin);
    $finish;
  end

endmodule
