Release 1.0
===========

Release 1.0 is the layout that a clean clone of commit d0ab5e4 builds. The
clone got an empty build folder, and three runs were made in it, one after
the other, on 8 threads:

1. ``make signoff``: synthesis to GDS, the whole sign-off command with
   ``--record``, then the own checks. SIGNOFF PASS, own checks PASS, 22
   minutes (runs/signoff-closure.rst has its figures and worst paths).
2. ``signoff run signoff/psync.toml --release``: the release bars on the
   same build. SIGNOFF PASS, 11 minutes.
3. ``make handoff``: the hand-off views, their read-back and the reports,
   55 seconds. It was run first with the hand-off scripts of d0ab5e4 and
   then again, in the same build, after the clone was brought to commit
   906eeed, which adds the fitted pin loads of the Liberty models
   (runs/handoff-models.rst) and changes nothing that the layout reads. The
   layout was not rebuilt. The views listed below are from the second run.

Release run
-----------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 21 s
    PASS  placement    3 of 3 items passed, 25 s
    PASS  grid         7 of 7 items passed, 44 s
    PASS  antenna      1 of 1 items passed, 45 s
    PASS  crossings    7 of 7 items passed, 69 s
    PASS  equiv        6 of 6 items passed, 69 s
    PASS  parasitics   3 of 3 items passed, 76 s
    PASS  electrical   19 of 19 items passed, 77 s
    PASS  corners      12 of 12 items passed, 78 s
    PASS  slack        36 of 36 items passed, 80 s
    PASS  macros       15 of 15 items passed, 120 s
    PASS  constrained  19 of 19 items passed, 165 s
    PASS  clocks       19 of 19 items passed, 165 s
    PASS  exceptions   3 of 3 items passed, 165 s
    PASS  sdc          24 of 24 items passed, 166 s
    PASS  bench        17 of 17 items passed, 275 s
    PASS  coverage     3 of 3 items passed, 326 s
    PASS  routing      6 of 6 items passed, 327 s
    PASS  power        6 of 6 items passed, 498 s
    PASS  drc          3 of 3 items passed, 511 s
    PASS  lvs          12 of 12 items passed, 518 s
    PASS  ir           2 of 2 items passed, 588 s
    PASS  mutants      2 of 2 items passed, 602 s
    PASS  rtl          7 of 7 items passed, 646 s
    PASS  gatesim      20 of 20 items passed, 669 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS psync: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's 20 figures with runs/signoff.csv, which
the first run wrote, and every one agreed. The figures were:

::

    figures: bench_weights_per_cycle=1 bench_record_to_weight_cycles=32 bench_transmit_latency_cycles=2 bench_receive_latency_cycles=3 synth_cells=29927 die_area_um2=3.3888e+06 core_area_um2=3.3607e+06 cell_area_um2=7.4251e+05 wire_length_um=2.0189e+06 power_mw=42.25 period_ns=8.51 setup_slack_ns=0.12947 hold_slack_ns=0.034936 timed_endpoints=36466 exceptions=25 excepted_endpoints=1820 max_delays_ns=35.53 multicycles=-1

Hand-off views
--------------

All in build/handoff/, each read back by ``make check-handoff``:

=============================  =============  ==========================================
View                           Size (bytes)   Contents
=============================  =============  ==========================================
psync.gds                      51,184,568     layout with the SRAMs merged, no fill
psync.lef                      140,005        abstract with the L outline
psync.v                        8,338,357      routed netlist
psync_slow.spef                39,753,670     parasitics, slow corner
psync_typ.spef                 39,753,667     parasitics, typical corner
psync_fast.spef                39,753,670     parasitics, fast corner
psync_func_slow.lib            698,822        timing model, func, slow
psync_func_fast.lib            709,141        timing model, func, fast
psync_shift_slow.lib           534,660        timing model, shift, slow
psync_shift_fast.lib           543,830        timing model, shift, fast
psync_func_slow.sdc            9,614          constraints, func, slow, values resolved
psync_func_typ.sdc             9,612          constraints, func, typical
psync_func_fast.sdc            9,614          constraints, func, fast
psync_shift_slow.sdc           3,932          constraints, shift, slow
psync_shift_typ.sdc            3,940          constraints, shift, typical
psync_shift_fast.sdc           3,942          constraints, shift, fast
psync_hold.rpt                 2,071          hold repair by cause (runs/hold-repair.rst)
psync_models.rpt               5,060          models against the block
psync_integration.rpt          3,544          figures of the integration notes
=============================  =============  ==========================================

Each hand-off SDC read back alone in a fresh timer session with the
netlist and the kit's Liberty, with the same number of clocks and
exceptions as the implementation's session (func 5 and 17, shift 2 and 4)
and no warning.

Against the closure run
-----------------------

The release run timed, checked and simulated the same build as the closure
run and gave the same figures (setup +0.129 ns, hold +0.035 ns, 42.25 mW,
29 of 30 and 17 of 20 mutants, coverage 99.93% of lines and 99.17% of
branches). The hold report gives 496 cells and 5,896.8 um2 (0.79%), as the
own check did in the closure run. The models agree with the block within
4.7 ps outside the transmit window, where a model cannot see the clock
path that the data and the forwarded clock share.

Not checked
-----------

- The release run left out the kit's extra DRC rules, which it skips for a
  block over 10,000 cells. The closure run ran them on the same GDS and
  found no marker.
- Metal density and fill, by design (integration notes, section Outline,
  notch and fill).
- signoff/pending still holds one row of the project's own, which the
  command does not judge: four mutants survive that no port can show, for
  the reasons in the plan's section on mutants that no port shows.
- The SRAMs are black boxes in LVS and are timed from the kit's Liberty
  views.
- The smp domain's skew is 0.558 ns at the slow corner, inside the 0.6 ns
  limit by 0.042 ns.
