Release 1.4
===========

Release 1.4 adds a 125 MHz grade (plan, section Release 1.4): core_clk at
8.0 ns and ctl_clk at 16.0 ns, with every other target as it was. One
layout, made at 8.0 ns, is signed off twice: under ``signoff/psync.toml``
at 8.51 and 17.02 ns and under ``signoff/psync_125.toml`` at 8.0 and
16.0 ns. The SDC takes the core period from each configuration's
``CORE_PERIOD`` and derives the rest. No RTL changed: the first placement
at 8.0 ns met timing, and so did every later stage. The floorplan, pins,
outline, power grid and stage scripts are those of release 1.3, but for
one change to the lead stage that this layout called for.

Every figure below comes from one clean clone of commit 30773b4, with an
empty build folder, on 8 threads, unless it names another run:

1. ``make signoff``: synthesis to GDS, the sign-off command under both
   configurations with ``--record``, and the own checks at both core
   periods.
2. ``signoff run signoff/psync.toml --release`` and the same for
   ``signoff/psync_125.toml``, each with its own ``--out``.
3. ``make handoff`` and ``make equivalence-final``.

The first placement and the path lists come from the working build of the
same sources (commit 5753dc7 and its parents, ``make placed``, ``make
global_route`` and ``flow/corner_report.tcl`` at each stage), whose
routed DEF the clean build reproduced.

First placement at 8.0 ns
-------------------------

The block was synthesized and placed at 8.0 ns with scan flops, clock
gates, the 5% derates and every uncertainty in, and timed with
``flow/corner_report.tcl``, which now lists every endpoint within 0.3 ns
of failing by unit, the paths from ``wgt_ready`` and those into the clock
gates' enables:

.. list-table::
   :header-rows: 1

   * - Stage (slow corner)
     - core_clk WNS
     - Endpoints within 0.3 ns, by unit
     - ``wgt_ready``, worst
     - Clock-gate enable, worst
     - SRAM read setup
   * - placed, ideal clocks
     - +0.036 ns
     - 32, all in ``u_estimator.u_normalise`` (``x_q``, ``y_q`` from
       ``u_record_fifo.u_read.word_i[18]``)
     - +1.01 ns into ``u_weights.u_line.space_free``
     - +1.59 ns (``u_weights.u_cordic.stage[1]``)
     - 0.576 to 1.316 ns
   * - clock tree, placement wires
     - +0.506 ns
     - none in the core
     -
     -
     -
   * - global route, routed wires
     - +0.309 ns
     - 5, all the transmit window's (``ltx_data[*]``, ``ltx_frame``)
     - +0.94 ns into the stage-1 gate's enable
     - +0.94 ns (``u_weights.u_cordic.stage[1]``)
     - 0.843 to 1.613 ns

The paths that release 1.3's report shows failing at 8.0 ns did not
appear. On the routed release 1.3 block, timed at 8.0 ns with the flow's
own extraction, two core endpoints failed: ``u_weights.u_cordic.stage[0]``
``x[19]`` by 0.141 ns and ``x[17]`` by 0.08 ns, from
``u_weights.u_line.record_count[0]`` (the sign-off command gave that path
+0.283 ns at 8.51 ns). Those gates had been sized for 8.51 ns. With the
placement's repair aimed at 8.0 ns, the same path starts with slack, and
the weight line's counts, the space compare and the stage gates' enables
keep about 1 ns. No path called for an RTL change, so none was made: the
record-to-weight chain, the latencies and the function in cycles are
those of release 1.3. Synthesis at 8.0 ns gave 31,979 cells, 329 more than
at 8.51 ns.

The lead stage on the new layout
--------------------------------

The first run of the lead stage on this layout did not converge. After
routing, eight of ten leads lay outside 0.25 to 0.35 ns (up to 0.566 ns)
and a ninth within 5 ps of its edge. Pass 0 moved those nine buffers to new
taps. From then on ``u_hist3``'s lead found no tap inside the window: its
tap gave 0.217 ns, the next one 0.378 ns and the one after that 0.205 ns,
and the stage stopped after four passes with ``u_hist3.u_macro/A_CLK``
outside. The fit was not the cause, since no candidate tap's guess lay
inside the window either. The stage picked the nearest guess each time
and swung between taps on either side of the window.

A lead buffer's own size moves its pin by tens of picoseconds, and the
timer gives that exactly on the extracted nets, since no wire changes.
``flow/sram_lead.tcl`` now times each size of the lead buffer
(``sg13g2_buf_2`` to ``sg13g2_buf_16``) on its present tap first, and
moves the tap only when no size brings the lead inside the aim. In pass 0,
eight buffers changed size and one (``u_hist1``) moved to another tap.
Pass 1 found every lead inside, none within 5 ps of an edge:

.. list-table::
   :header-rows: 1

   * - SRAM clock pin
     - Lead after routing (ns)
     - Change
     - Lead after the stage (ns)
   * - ``u_hist0`` A
     - 0.420
     - ``buf_8`` to ``buf_2``
     - 0.305
   * - ``u_hist1`` A
     - 0.566
     - new tap
     - 0.286
   * - ``u_hist2`` A
     - 0.362
     - ``buf_8`` to ``buf_4``
     - 0.275
   * - ``u_hist3`` A
     - 0.357
     - ``buf_8`` to ``buf_4``
     - 0.259
   * - ``u_loop`` A
     - 0.360
     - ``buf_8`` to ``buf_4``
     - 0.284
   * - ``u_rec_i`` A (smp)
     - 0.358
     - ``buf_8`` to ``buf_2``
     - 0.307
   * - ``u_rec_i`` B
     - 0.338
     - none
     - 0.330
   * - ``u_rec_q`` A (smp)
     - 0.353
     - ``buf_8`` to ``buf_2``
     - 0.297
   * - ``u_rec_q`` B
     - 0.444
     - ``buf_8`` to ``buf_2``
     - 0.278
   * - ``u_wgt`` A
     - 0.349
     - ``buf_8`` to ``buf_2``
     - 0.307

After the hold repair the leads are 0.259 to 0.330 ns at slow and 0.109 to
0.145 ns at fast. The smaller buffers drive the same wires with slower
edges, and the sign-off command's slew, capacitance and fanout checks pass
at every corner in both modes.

Sign-off in the clean build
---------------------------

::

    make signoff, clean clone of 30773b4, 8 threads, exit 0 after 102 minutes
    signoff run signoff/psync.toml --record
    PASS  lock         3 of 3 items passed
    PASS  bench        19 of 19 items passed
    PASS  goals        4 of 4 items passed
    figures: ... synth_cells=31979 ... cell_area_um2=7.8076e+05 power_mw=26.308 period_ns=8.51
             setup_slack_ns=0.12908 hold_slack_ns=0.065625 ...
    SIGNOFF PASS psync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff run signoff/psync_125.toml --record
    figures: bench_weights_per_cycle=1 bench_record_to_weight_cycles=32 ... bench_loop_write_records=1824
             ... power_mw=26.861 period_ns=8 setup_slack_ns=0.12908 hold_slack_ns=0.065625 ...
    SIGNOFF PASS psync_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    == own checks with core_clk at 8.51 ns
    PASS psync-own-clock-skew: core slow 0.448 ns (limit 0.6) over 2571 registers, 3 latches, 8 SRAM clock pins
    PASS psync-own-hold-area: 5971.2 um2 in 595 cells, 0.76% of 780756 um2 of standard cells (limit 8%)
    == own checks with core_clk at 8.0 ns
    PASS psync-own-reset-known: 0 unknown of 4717 samples from 0 core cycles after the last reset release
    PASS psync-own-chain-balance: 8 chains of 905 to 906 flops, 0.11% apart (limit 5%), 7244 of 7244 scan flops

All 38 own checks passed at each period, 76 in all. The two runs wrote
their figures to runs/signoff.csv, a row set for each configuration, which
was then committed. The routed DEF of the clean build has the same SHA-256
as the working build's (f3fac3f2...), so the path lists above belong to the
signed-off layout. The 125 MHz bench runs all twelve runs at 8.0 ns on the
RTL and at gate level; its workload writes 1,824 records where the
117.5 MHz one writes 1,760, and its record-to-weight figure is 32 core
cycles against 31.99. ``make bench-sizes BENCH_SIZES="16 24 32"
BENCH_PERIODS="8.51 8.0"`` on commit 897856d passed all 72 runs in
4 minutes.

The timing figures of the two grades, from the sign-off command's reports:

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - Release 1.3 at 8.51 ns
     - Release 1.4 at 8.51 ns
     - Release 1.4 at 8.0 ns
   * - core register to register
     - +0.283 ns (``record_count[0]`` to ``stage[0].x[19]``)
     - +0.712 ns
     - +0.202 ns (``word_read[3]`` to ``stage[0].y[19]``)
   * - transmit window (``ltx_data[0]``), slow / fast
     - +0.141 / +0.127 ns
     - +0.153 / +0.129 ns
     - +0.153 / +0.129 ns
   * - ``wgt_ready`` into the stage-1 gate, fast
     -
     - +2.902 ns
     - +2.392 ns
   * - hold, worst (func and shift, fast)
     - +0.061 ns (``u_loop`` address)
     - +0.066 ns (``u_wgt`` data input)
     - +0.066 ns
   * - SRAM read setup (flow's extraction)
     - 1.32 ns (``u_wgt``)
     - 1.287 ns (``u_hist0``, ``u_hist3``)
     - 0.777 ns (``u_hist0``, ``u_hist3``)
   * - workload power (typical corner)
     - 26.45 mW
     - 26.31 mW
     - 26.86 mW

Hold does not depend on the period, and the two configurations report the
same hold slack at every corner in both modes. The power of each grade
comes from its own workload run at its own periods. The 125 MHz grade's
26.86 mW lies well under the 28.1 mW that the plan allowed by scaling
release 1.3's core and ctl shares.

Release runs
------------

::

    signoff run signoff/psync.toml --release --out build/signoff/release_psync, 40 minutes
    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1695 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS psync: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/psync_125.toml --release --out build/signoff/release_psync_125, 39 minutes
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS psync_125: 30 passed; not applicable: frozen, rebuilt, levels, faults

The two release runs ran side by side in the clean build after ``make
signoff``, each comparing its figures with its own rows of
runs/signoff.csv as that run had just recorded them.

Hand-off
--------

``make handoff`` wrote one set of views and an SDC set for each grade, and
read every view back (4 min 45 s on 4 threads). The models agree with the
block within 10.0 ps away from the transmit pins (``host_awvalid`` setup
at slow, the model pessimistic; every other check within 3.0 ps) and differ
by 143.8 ps at them, as a model must. The remainder on ``host_awvalid``
was 4.8 ps in release 1.3 and was not traced. The ctl/core pin skew that
the chip must hold is 0.446 ns later to 0.157 ns earlier at either grade,
since hold at the fast corner sets both ends. ``make equivalence-final``
found the routed netlist EQUIVALENT to the RTL.

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (3c11b0d build)
     - Release 1.4 (30773b4 build)
   * - cells after synthesis
     - 31,650
     - 31,979
   * - standard-cell area
     - 779,519 um2
     - 780,756 um2
   * - hold-repair area
     - 5,477.7 um2, 511 cells, 0.70%
     - 5,971.2 um2, 595 cells, 0.76%
   * - hold area by traced cause: SRAM pins, crossing, shift, I/O
     - 4,075.1, 1,250.1, 152.4, 0 um2
     - 4,245.7, 1,442.4, 283.0, 0 um2
   * - SRAM leads at slow after the hold repair
     - 0.288 to 0.344 ns
     - 0.259 to 0.330 ns
   * - skew at slow, core / smp / ctl / lrx
     - 0.360 / 0.379 / 0.021 / 0.043 ns
     - 0.448 / 0.424 / 0.029 / 0.044 ns
   * - skew at fast, core / smp / ctl / lrx
     - 0.155 / 0.163 / 0.010 / 0.019 ns
     - 0.193 / 0.184 / 0.013 / 0.018 ns
   * - insertion, worst
     - 1.200 ns (core, slow)
     - 1.219 ns (smp, slow)
   * - scan chains
     - 905 to 906 flops (0.11%)
     - 905 to 906 flops (0.11%)
   * - transmit skew (own check), slow / fast
     -
     - -0.167 / -0.072 ns at ``ltx_frame``
   * - static IR drop, VDD / VSS
     - 0.047% / 0.049%
     - 0.042% / 0.054%
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean

The core skew rose from 0.360 to 0.448 ns at slow. The own check times
the clock pins on its own extraction, and there the core registers spread
over 0.203 ns (0.972 to 1.175 ns, release 1.3: 0.160 ns) and the SRAM pins
over 0.114 ns (0.726 to 0.840 ns, release 1.3: 0.016 ns), since the lead
buffers now differ in size. The earliest SRAM pin and the latest register
set the skew, and the 0.6 ns limit leaves 0.15 ns.

What went unchecked
-------------------

The figures at both grades come from one layout made at 8.0 ns. No layout
was made at 8.51 ns from these sources, so how much of the area growth
comes from the faster grade was not measured beyond synthesis (329 cells).
The own checks' layout scripts (skew, insertion, transmit skew, hold area)
ran at both periods and gave the same figures, as they should, since
none of them depends on the period. Power is measured at the typical
corner only, with the sample clocks 0.05% off their signed-off period, as
in release 1.3. The release runs skip the kit's extra DRC rules, which
``make signoff`` ran. ``make handoff`` ran in the clean build while the
second configuration was still being signed off, from the routed files that
the first had judged.
