Release 1.1
===========

Release 1.1 is release 1.0's layout with the loop-settings change made on
its routed database (runs/eco-1.1.rst; plan, section Release 1.1). It is
the layout that a clean clone of commit 6912dd0 builds. The clone got an
empty build folder, and three runs were made in it on 8 threads: the first
alone (with a CI run of the same commit beside it for its first 20
minutes), then the other two side by side:

1. ``make signoff``: release 1.0 from synthesis to GDS, then the change
   (``make eco-final``), the whole sign-off command with ``--record`` on
   each configuration and the own checks on each layout. SIGNOFF PASS for
   ``psync`` and for ``psync_eco``, every own check PASS, 49 minutes.
2. ``signoff run signoff/psync_eco.toml --release``: the release bars on
   the change's layout in the same build, with its own output folder.
   SIGNOFF PASS, record 23 of 23, 14 minutes.
3. ``make eco-handoff``: release 1.1's hand-off views, their read-back and
   the reports, 104 seconds.

Sign-off in the clean build
---------------------------

::

    make signoff, clean clone of 6912dd0, 8 threads, exit 0 after 2911 s
    SIGNOFF PASS psync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own checks on release 1.0's layout: 38 of 38 PASS
    SIGNOFF PASS psync_eco: 31 passed; not applicable: levels, faults, record
    own checks on release 1.1's layout: 38 of 38 PASS

runs/signoff.csv was unchanged by the run's ``--record``: both
configurations gave the figures that it holds. Release 1.0's figures are
those of its release (runs/release-1.0.rst), and its routed DEF equals,
byte for byte, the one that a clean clone of bcbfc3e, the release 1.0
commit, built in the same session; the two ``bench_loop_write_*`` figures are new with the testbench's
``loop_writes`` run.

Release run
-----------

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  placement    3 of 3 items passed, 28 s
    PASS  grid         7 of 7 items passed, 51 s
    PASS  antenna      1 of 1 items passed, 52 s
    PASS  parasitics   3 of 3 items passed, 81 s
    PASS  crossings    7 of 7 items passed, 82 s
    PASS  electrical   19 of 19 items passed, 83 s
    PASS  corners      12 of 12 items passed, 84 s
    PASS  slack        36 of 36 items passed, 85 s
    PASS  equiv        6 of 6 items passed, 90 s
    PASS  frozen       7 of 7 items passed, 138 s
    PASS  clocks       19 of 19 items passed, 167 s
    PASS  constrained  19 of 19 items passed, 167 s
    PASS  sdc          24 of 24 items passed, 169 s
    PASS  exceptions   3 of 3 items passed, 169 s
    PASS  macros       15 of 15 items passed, 170 s
    PASS  routing      6 of 6 items passed, 309 s
    PASS  drc          3 of 3 items passed, 546 s
    PASS  lvs          12 of 12 items passed, 547 s
    PASS  power        6 of 6 items passed, 599 s
    PASS  bench        19 of 19 items passed, 608 s
    PASS  coverage     3 of 3 items passed, 656 s
    PASS  ir           2 of 2 items passed, 720 s
    PASS  mutants      2 of 2 items passed, 776 s
    PASS  gatesim      24 of 24 items passed, 799 s
    PASS  rtl          7 of 7 items passed, 819 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    figures: bench_weights_per_cycle=1 bench_record_to_weight_cycles=32 bench_transmit_latency_cycles=2 bench_receive_latency_cycles=3 bench_loop_write_offsets=1714 bench_loop_write_records=1792 bench_loop_status_reads=912 synth_cells=30031 die_area_um2=3.3888e+06 core_area_um2=3.3607e+06 cell_area_um2=7.4454e+05 wire_length_um=2.0352e+06 power_mw=42.366 period_ns=8.51 setup_slack_ns=0.12947 hold_slack_ns=0.035125 timed_endpoints=36537 exceptions=25 excepted_endpoints=1820 max_delays_ns=35.53 multicycles=-1
    SIGNOFF PASS psync_eco: 32 passed; not applicable: levels, faults

Own checks on release 1.1's layout
----------------------------------

::

    PASS psync-own-scan-shift: chain 6 shifts in 905 cycles (stitched 905 flops), 2096 bits out, 0 wrong, 0 unknown
         (chains 0 to 5 and 7: 889 or 890 cycles, 0 wrong, 0 unknown)
    PASS psync-own-reset-known: 0 unknown of 4759 samples from 0 core cycles after the last reset release
    PASS psync-own-chain-balance: 8 chains of 889 to 905 flops, 1.77% apart (limit 5%), 7132 of 7132 scan flops
    PASS psync-own-clock-skew: core slow 0.519 ns (limit 0.6) over 2571 registers, 3 latches, 8 SRAM clock pins, clock gates not counted
    PASS psync-own-clock-insertion: core slow 1.218 ns (limit 2.7), earliest sink 0.699 ns
    PASS psync-own-clock-skew: smp slow 0.558 ns (limit 0.6) over 4066 registers, 5 latches, 2 SRAM clock pins, clock gates not counted
         (ctl 0.032 and lrx 0.019 ns at slow; every domain at typ and fast within 0.360 ns)
    PASS psync-own-transmit-skew: slow -0.167 ns at ltx_frame against ltx_clk (limit 0.4 either way)
    PASS psync-own-hold-area: 6101.8 um2 in 512 cells, 0.82% of 744541 um2 of standard cells (limit 8%)

Hand-off views
--------------

All in build/eco/handoff/, each read back by the hand-off's own checks:

=============================  =============  ===========================================
View                           Size (bytes)   Contents
=============================  =============  ===========================================
psync.gds                      51,385,306     layout with the SRAMs merged, no fill
psync.lef                      139,688        abstract with the L outline
psync.v                        8,350,660      routed netlist
psync_slow.spef                39,969,091     parasitics, slow corner
psync_typ.spef                 39,969,088     parasitics, typical corner
psync_fast.spef                39,969,091     parasitics, fast corner
psync_func_slow.lib            699,887        timing model, func, slow
psync_func_fast.lib            709,230        timing model, func, fast
psync_shift_slow.lib           534,519        timing model, shift, slow
psync_shift_fast.lib           544,117        timing model, shift, fast
psync_func_slow.sdc            9,611          constraints, func, slow, values resolved
psync_func_typ.sdc             9,613          constraints, func, typical
psync_func_fast.sdc            9,616          constraints, func, fast
psync_shift_slow.sdc           3,931          constraints, shift, slow
psync_shift_typ.sdc            3,940          constraints, shift, typical
psync_shift_fast.sdc           3,928          constraints, shift, fast
psync_hold.rpt                 4,030          hold repair by cause (runs/hold-repair.rst)
psync_models.rpt               5,060          models against the block
psync_integration.rpt          3,544          figures of the integration notes
=============================  =============  ===========================================

Each hand-off SDC read back alone in a fresh timer session with the
netlist and the kit's Liberty, with the same number of clocks and
exceptions as the implementation's session (func 5 and 17, shift 2 and 4)
and no warning. Each timing model was written in a session of its own, with
one corner loaded. The models agree with the block within 3.6 ps outside
the transmit window; at ``ltx_data`` and ``ltx_frame`` they differ by up
to 146.8 ps, as in release 1.0, since a model cannot see the clock path
that the data and the forwarded clock share (integration notes). The
abstract LEF differs from release 1.0's only in the antenna areas of input
pins whose nets were routed again.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure (same build)
     - Release 1.0
     - Release 1.1
   * - cells in the reference synthesis
     - 29,927
     - 30,031
   * - standard-cell area without fill
     - 742,512 um2
     - 744,541 um2 (+2,029)
   * - wire length
     - 2,018,881 um
     - 2,035,159 um
   * - setup, worst (func, fast) / at slow
     - +0.129 / +0.152 ns
     - +0.129 / +0.152 ns
   * - hold, worst (fast)
     - +0.0349 ns
     - +0.0351 ns
   * - workload power
     - 42.25 mW
     - 42.37 mW
   * - timed endpoints
     - 36,466
     - 36,537
   * - scan chains
     - 889 to 890 flops (0.11%)
     - 889 to 905 flops (1.77%)
   * - core_clk skew / insertion, slow (own check)
     - 0.519 / 1.218 ns, 2,555 registers
     - 0.519 / 1.218 ns, 2,571 registers
   * - hold-repair area (own check)
     - 5,896.8 um2, 496 cells, 0.79%
     - 6,101.8 um2, 512 cells, 0.82%
   * - coverage, lines / branches
     - 99.93% / 99.17%
     - 99.93% / 99.18%
   * - mutants, all / control
     - 29 of 30 / 17 of 20
     - 29 of 30 / 18 of 20

The change's own figures, from the frozen check: 106 cells added (bound
116), 0 moved, 6 removed, 0 resized, 234 nets rerouted; ports, pins,
pin order, outline, placement and clock tree unchanged outside the listed
exceptions (runs/eco-1.1.rst).

Not checked
-----------

- The release run left out the kit's extra DRC rules, which it skips for a
  block over 10,000 cells. ``make signoff`` ran them on the same GDS and
  found no marker.
- Metal density and fill, by design (integration notes, section Outline,
  notch and fill).
- signoff/pending still holds one row of the project's own, which the
  command does not judge: three mutants of the patched sources survive
  that no port can show (four in release 1.0).
- The SRAMs are black boxes in LVS and are timed from the kit's Liberty
  views.
- The new logic has no test patterns: its 17 registers were shifted
  through chain 6 in simulation, but no capture pattern was written.
- The new paths' own hold slacks were not listed; the block's worst hold
  slack bounds them.
- The own checks' timing session extracts with the platform's rules, not
  sign-off's, so its slacks are not quoted.
- ``STATUS`` bit 5 stays high while the correlator is stopped, and the ID
  register's version reads 1 in both releases (README, known weaknesses).
