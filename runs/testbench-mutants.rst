Testbench: transmit timestamps and the surviving mutants
========================================================

The sign-off draw at RTL freeze left seven mutants alive (27 of 30 and 16 of
20 caught). Three of them change what the ports show, in cases that no run
reached. ``table_valid`` stuck at 1 turns the accumulator ring on idle
sample cycles, and every run streamed one valid sample per cycle. The hold
input of ``epoch_dropped`` stuck at 1 raises a false epoch-dropped event
after every smp reset, and the overflow run's check of that interrupt was
already satisfied by an event from bring-up. The inverted ``host_wait_q``
term delays every ``HIST`` read by one core cycle after half of the core
resets, which no run timed.

We added two runs and two checks. ``sample_gaps`` leaves ``tone_valid`` low
in 30% and then 75% of the cycles, ``history_reads`` times ``HIST`` reads
against ``LOOP_HI`` reads after 15 core resets, and ``resets`` now expects
no epoch-dropped interrupt after its smp reset. The other four survivors
cannot change a port, and the plan gives the reasons (section Mutants that
no port shows). We ran each of them beside the original design through
every run at N = 32 and compared all outputs at every clock edge: no output
differed, while the mutated register differed in up to 1,413 edges of a run.

The testbench also times transmit pins to timestamp now. Both directions
give the same worst figures at N = 16, 24 and 32, in the four-state
simulator (``make bench-sizes``) and in the sign-off command's bench check.

From the sign-off command's function checks on commit a889bc5
(``signoff run signoff/psync.toml --only bench,coverage,mutants``)::

    PASS  bench        17 of 17 items passed, 281 s
    PASS  mutants      2 of 2 items passed, 602 s
            note: survivor 26 (all): rtl/psync_smp_bridge.sv:195: u_smp_bridge.status_seen is never reset
            note: survivor 95 (control): rtl/psync_record_fifo_read.sv:83: '!writer_down' stuck at 1, ...
            note: survivor 97 (control): rtl/psync_history_writer.sv:98: '~ack_q' stuck at 1, ...
            note: survivor 109 (control): rtl/psync_correlator.sv:156: u_correlator.mixed_dump is never reset
    figures: bench_weights_per_cycle=1 bench_record_to_weight_cycles=32 bench_transmit_latency_cycles=2 bench_receive_latency_cycles=3

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (testbench of 5e21644)
     - After (testbench of a889bc5)
   * - mutants caught, all modules
     - 27 of 30
     - 29 of 30
   * - mutants caught, control
     - 16 of 20
     - 17 of 20
   * - runs
     - 8
     - 10
   * - transmit pins to timestamp
     - not measured
     - 2 cycles (limit 4)
   * - receive pins to timestamp
     - checked, not printed
     - 3 cycles (limit 6)

The counter leaves psync only as T1, T4 and the ``TIME`` snapshot, so the
two timestamp figures are each measured against the counter as the other
direction places it. Their sum is exact, but the split between them rests on
the plan's receive pipeline. ``make bench-latency-fails`` shows the check
refusing frames whose T1 is three cycles old (5 cycles against 4).

Still failing or unchecked: the stall and overflow runs at N = 24, which are
listed in ``signoff/pending``. The four-state simulator prints one failed
``burst_taken_when_accepted`` assertion of ``psync_weights`` in every run
at every size, also with the testbench of the previous commit; the runs end
with ``BENCH PASS`` and ``make bench-sizes`` reads only that line.
