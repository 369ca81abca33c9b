Loop-setting writes against records in flight, release 1.0
===========================================================

The README of release 1.0 listed a weakness: no testbench run timed a
``LOOP_GAIN`` or ``CTRL.loop_enable`` write against a record in flight,
although the interface document states the outcome (a record uses
``loop_enable`` as it stands at its take and the gains at its second filter
cycle, take + 9). The testbench's model had used the gains last written and
allowed either ``loop_enable`` within a 60-cycle window, so a wrong record
near a write would have passed.

The model now follows both registers from the writes seen at the host port
and from ctl resets, finds each record's take from its beam 0 at the weight
port, and gives each record the setting that the rule gives it. A new run,
``loop_writes``, writes the two registers by turns until each kind of write
has landed at every core-cycle offset from an epoch's element-0 take, with
the weight port free (601 offsets at N = 32 and L = 16) and in drains after a
stall (256 offsets). A record whose setting the model cannot decide fails
the run. The plan's section Testbench, Loop settings against records, gives
the method. No RTL was changed.

Run: ``signoff run signoff/psync.toml --only lock,design,bench,coverage,mutants
--out build/signoff/r10-function`` at commit 8d7d8f0 (sources of release
1.0 with the new testbench).

::

    PASS  bench        18 of 18 items passed, 196 s
    PASS  coverage     3 of 3 items passed, 263 s
    PASS  mutants      2 of 2 items passed, 359 s
    figures: bench_weights_per_cycle=1 bench_record_to_weight_cycles=32
      bench_transmit_latency_cycles=2 bench_receive_latency_cycles=3
      bench_loop_write_offsets=1714 bench_loop_write_records=1792

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - runs of the testbench
     - 10
     - 11, 11.9 s together in Verilator
   * - write offsets met (free port + drain, both registers)
     - none timed
     - 1,714 of 2 · (601 + 256)
   * - records checked against the rule in ``loop_writes``
     - none
     - 1,792
   * - mutants caught
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20 (the same four survivors)

Every run also passes at N = 16 and 24 in the simulator (``make
bench-sizes``). The figures already in runs/signoff.csv did not move; the
two new ones are recorded by the next ``make signoff``. Not checked here: gate-level runs of the new run,
which the next whole sign-off makes.
