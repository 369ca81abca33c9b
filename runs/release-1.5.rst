Release 1.5: spare cells
========================

Release 1.5 adds spare cells for metal-only changes and nothing else that
the chip sees (plan, section Spare cells (release 1.5)). This record covers
the first layout with the spares, made in a working build of commit
01067af on 8 threads, whose SRAM lead stage did not converge; the lead
stage's slide along the lead wire (b259015), with which the same working
build went on to the hold repair and a first sign-off of both
configurations; and the release itself, made from one clean clone of
commit 088f832 with an empty build folder:

1. ``make signoff``, which builds synthesis to GDS at 8.0 ns and runs the
   sign-off command with ``--record`` under ``signoff/psync.toml`` and
   ``signoff/psync_125.toml``, then the own checks at 8.51 and 8.0 ns;
2. ``signoff run signoff/psync.toml --release`` and the same for
   ``signoff/psync_125.toml``, each with its own ``--out``;
3. ``make handoff`` and ``make equivalence-final``.

The routed DEF of the clean build has the same SHA-256 as the working
build's (14af0224...), so the working build's stage reports below belong
to the released layout.

Spare plan
----------

The spare stage (stage 6_1_spares) placed 135 clusters of 23 cells on
release 1.4's floorplan and global placement. Its report
``spare_plan.rpt`` gives the keep-out boxes, the lattices and every
cluster:

.. code-block:: text

   lattice over the units at half pitch: steps of 62.3 by 58.5 um
   lattice over the core: steps of 128.9 by 129.7 um
   135 clusters (zone 51, rows 59, channel 8, fill 17), 3105 cells, 43600 um2
   reach from the anchors over the rows: 140 um at most (target 140), 68 um over the units at half pitch (target 70)

Detailed placement moved the spares by 2.5 um on average and 15.3 um at
most. The floorplan check on the placed design:

.. code-block:: text

   pass utilization over the L 56.2% (cells 785621 um2, macros 641622 um2), sized at 52%
   pass 8 chains of 905 to 906 flops (0.11% apart), 7244 of 7244 scan flops on them
   pass 135 spare clusters of 23 cells each (...), 0 short of the mix, 0 numbers missing, largest cluster 39.4 um across
   pass every spare input tied (0 untied, 0 to the wrong level), no spare tie net over 8 loads (0 over), 0 spare outputs with a load, so no spare is on a chain or a clock tree
   pass reach to a full cluster at most 132 um (limit 150, at _28020_ 274.1 145.5), 68 um over the 9768 cells of u_weights.u_line, u_weights.u_cordic.stage[0], u_weights.u_cordic.stage[1], u_estimator.u_normalise (limit 75, at rebuffer4449 958.1 1230.4)

With cluster 092 removed the check fails on the missing number and on the
reach over the named units (108 um), and with a chain flop renamed as a
spare it fails on the chain. The equivalence check of the placed netlist
with the RTL gave EQUIVALENT, and the early sign-off of both
configurations passed its four checks.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (working build of 5753dc7)
     - With the spares (01067af)
   * - Cells in the placed design
     - 37,308
     - 40,413
   * - Overflow in the placement's congestion estimate (tracks)
     - 3
     - 4
   * - Core setup at slow after the tree, at global route (ns)
     - +0.362
     - +0.217
   * - Transmit window at slow, global route (ns)
     - +0.168
     - +0.176

SRAM lead stage
---------------

The clock tree on the placed design with the spares hangs ``u_hist2``'s
lead buffer on a leaf 511 um from the pin. The stage's first pass sized it
from ``sg13g2_buf_8`` to ``sg13g2_buf_2``, which it timed at 0.342 ns, and
the rerouted lead came out at 0.355 ns. No other tap came nearer, so the
stage stopped with the lead 5 ps outside the window.

A trial that let the stage also use ``sg13g2_buf_1`` (the pin's slew then
0.47 ns against the SRAM's 0.595 ns at slow) swung the lead between
0.355 ns on ``sg13g2_buf_2`` and 0.239 ns on ``sg13g2_buf_1`` over four
passes, and that change was not kept.

With the slide (plan, section SRAM leads beside the spares) the stage
converged in the working build of b259015, and again in the clean build:

.. code-block:: text

   pass 0: 7 leads outside; six take a smaller size on their tap
   pass 1: u_hist2.u_macro/A_CLK slides +160 um from its tap's driver on sg13g2_buf_2, lead expected at 0.299 ns
   pass 2: u_hist2.u_macro/A_CLK lead 0.289 ns; every lead inside the window, 0 within 0.005 ns of its edges

Hold repair and clock trees
---------------------------

The hold repair on the extracted block added 138 cells and rerouted 242
nets (release 1.4: 203 and 358), with no router or antenna violation. The
trees at slow after it, from the stage's report:

.. code-block:: text

   clock  corner  sinks     min_ns    mean_ns     max_ns    skew_ns sram_lead_ns
   core   slow     2574      1.373      1.439      1.494      0.121 0.291,0.275,0.289,0.329,0.342,0.328,0.312,0.308
   ctl    slow      365      1.012      1.063      1.073      0.061
   smp    slow     4183      1.326      1.398      1.466      0.140 0.267,0.268
   lrx    slow      133      0.727      0.747      0.752      0.026
   tree cells 1399, 30320 um2

The SRAM leads are 0.267 to 0.342 ns at slow (release 1.4: 0.259 to
0.330 ns). The ctl tree's insertion rose from 0.868 to 1.063 ns at slow,
which brings ctl_clk's registers nearer core_clk's, and the hold cells on
the ctl to core crossing fell from 158 to 25.

Spare report on the routed block
--------------------------------

``make spare-report`` on the routed DEF of the working build of 088f832
(the released layout) found every cluster full and the reach within the
limits in each region:

.. code-block:: text

   135 clusters, 135 full.
   left arm (link, correlator)                       33  0  13816  132  _28020_ (275.0, 145.5)
   top arm, left (history, host)                     43  0  14086  132  u_weights.u_output.wgt_data\[12\]$_DFF_PP0_ (905.0, 1831.4)
   top arm, right (estimator, rotation, records)     59  0  11502  128  _38443_ (977.8, 1109.4)
   named units (line, CORDIC stages 0 and 1, ...)     -  -   9529   68  _42798_ (1043.5, 1287.1)

   domain     leaf within 150 um  largest leaf um  at cluster   buffer needed
   core                51 of 135             1441         058              84
   ctl                 25 of 135             1761         004             110
   smp                 12 of 135             2445         004             123
   lrx                  5 of 135             1869         131             130

Most clusters would need their ``buf_4`` to clock a used flop, because
most ungated leaves already carry 8 sinks. The report on the first layout
offered ``ltx_clock_leaf_net``, the transmit group's own leaf, as the smp
leaf of 43 clusters; it now leaves that leaf out (8881c2d), which moved
two smp clusters to "buffer needed".

Sign-off in the clean build
---------------------------

::

    make signoff, clean clone of 088f832, 8 threads, exit 2 after 151 minutes
    signoff run signoff/psync.toml --record
    PASS  drc          3 of 3 items passed, 3493 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... synth_cells=31979 ... cell_area_um2=8.2065e+05 ... power_mw=26.086 period_ns=8.51
             setup_slack_ns=0.12942 hold_slack_ns=0.076266 timed_endpoints=37163 exceptions=25 excepted_endpoints=1796
    SIGNOFF PASS psync: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    signoff run signoff/psync_125.toml --record
    figures: ... power_mw=26.624 period_ns=8 setup_slack_ns=0.12942 hold_slack_ns=0.076266 ...
    SIGNOFF PASS psync_125: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    == own checks with core_clk at 8.51 ns
    FAIL scan chain 0: trace stops after 358 flops, at a net with 0 scan inputs
    FAIL psync-own-chain-balance: 2 of 8 chains traced
    PASS psync-own-clock-skew: core slow 0.445 ns (limit 0.6) over 2571 registers, 3 latches, 8 SRAM clock pins, clock gates not counted
    PASS psync-own-hold-area: 5523.0 um2 in 601 cells, 0.71% of 777048 um2 of standard cells (limit 8%)

Both configurations gave SIGNOFF PASS, and the two runs wrote their
figures to runs/signoff.csv, which was then committed. The lock check was
not applicable in these two runs because the clean clone stood where the
specification's lock could not be found; the release runs below compared
it and passed. Of the own checks, 37 of 38 passed at each period. The
chain-balance check failed in six chains: its trace followed buffers and
hold cells only, and in this layout the repairs after stitching had split
shared Q nets of scan flops with inverter pairs (for example
``u_correlator.u_accumulator_bank.pointer[4]`` to ``rebuffer3400``, an
``sg13g2_inv_1``). The scan shift simulation through the same netlist
shifted every chain with 0 wrong bits, so the chains were whole and the
check was wrong. Commit cb2b78c makes the trace follow inverters and
count them, fails on a scan input reached inverted, and requires that
refusal in ``make chain-lengths-fails`` (tests/cases/chain_inverted.sed).
``make own-checks`` at cb2b78c in the same build, with nothing rebuilt,
then gave:

::

    make own-checks at cb2b78c, the same build, 8 threads, exit 0 after 15 minutes
    == own checks with core_clk at 8.51 ns
    PASS psync-own-chain-balance: 8 chains of 905 to 906 flops, 0.11% apart (limit 5%), 7244 of 7244 scan flops, 270 spare flops off the chains
    PASS psync-own-hold-area: 5523.0 um2 in 601 cells, 0.71% of 777048 um2 of standard cells (limit 8%)
    == own checks with core_clk at 8.0 ns
    PASS psync-own-chain-balance: 8 chains of 905 to 906 flops, 0.11% apart (limit 5%), 7244 of 7244 scan flops, 270 spare flops off the chains

All 38 own checks passed at each period, 76 in all. A second clean clone,
of 74a750d (the code of cb2b78c), with an empty build folder, then ran
``make signoff`` once more on 8 threads. Its routed DEF has the same
SHA-256, and it exited 0 after 118 minutes:

::

    SIGNOFF PASS psync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS psync_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS psync-own-chain-balance: 8 chains of 905 to 906 flops, 0.11% apart (limit 5%), 7244 of 7244 scan flops, 270 spare flops off the chains

with all 76 own checks passing and the lock compared, since that clone
stood where the specification's lock is found. The release runs, hand-off
and equivalence above come from the first build.

The timing figures of the two grades, from the sign-off command's reports:

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - Release 1.4 at 8.51 / 8.0 ns
     - Release 1.5 at 8.51 ns
     - Release 1.5 at 8.0 ns
   * - core register to register
     - +0.712 / +0.202 ns
     - +0.657 ns
     - +0.147 ns (``u_weights.u_line.word_read[0]`` to ``u_weights.u_cordic.stage[0].x[19]``)
   * - transmit window (``ltx_data[1]``), slow / fast
     - +0.153 / +0.129 ns
     - +0.153 / +0.129 ns
     - +0.153 / +0.129 ns
   * - hold, worst (func and shift, fast)
     - +0.066 ns (``u_wgt`` data input)
     - +0.076 ns (``u_loop`` data input)
     - +0.076 ns
   * - workload power (typical corner)
     - 26.31 / 26.86 mW
     - 26.09 mW
     - 26.62 mW
   * - static IR drop, VDD / VSS
     - 0.042% / 0.054%
     - 0.047% / 0.077%
     - 0.050% / 0.082%

The core paths lost 55 ps against release 1.4 at both periods, on the
same path from the weight line into the rotation CORDIC's first stage.
The power fell by about 0.2 mW at both grades although the spares add
3,105 cells, which draw leakage alone; the hold repair is smaller and the
trees differ. The excepted endpoints went from 1,794 to 1,796 and the
timed ones from 37,162 to 37,163. The lists of excepted endpoints hold
scan-data pins where a chain passes between clocks, which follow the
stitch order and so the placement; the two were not identified one by
one.

Release runs
------------

::

    signoff run signoff/psync.toml --release --out build/signoff/release_psync
    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1480 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS psync: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/psync_125.toml --release --out build/signoff/release_psync_125
    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1107 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS psync_125: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release runs ran in the clean build against the rows that
``make signoff`` had just recorded, the first while the 125 MHz
configuration was still being signed off.

Hand-off
--------

``make handoff`` wrote one set of views and an SDC set for each grade, and
read every view back (9 min 14 s on 8 threads, beside the sign-off runs).
The models agree with the block within 10.2 ps away from the transmit
pins (``host_awvalid`` setup at slow, the model pessimistic, as in release
1.4) and differ by up to 146.6 ps at them (release 1.4: 143.8 ps). The ctl_clk pin skew that the chip
must hold narrows to 0.308 ns later and 0.118 ns earlier than core_clk at
either grade (release 1.4: 0.446 and 0.157 ns), set by hold at the fast
corner, because the ctl tree's insertion rose against core's. ``make
equivalence-final`` found the routed netlist EQUIVALENT to the RTL.

Against release 1.4
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (30773b4 build)
     - Release 1.5 (088f832 build)
   * - cells after synthesis
     - 31,979
     - 31,979
   * - standard-cell area, sign-off figure
     - 780,756 um2
     - 820,650 um2, of which the spares 43,600 um2
   * - utilization over the L, placed
     - not recorded (the floorplan is sized for 52%)
     - 56.2%
   * - congestion estimate overflow, placed (tracks)
     - 3
     - 4
   * - hold-repair area
     - 5,971.2 um2, 595 cells, 0.76%
     - 5,523.0 um2, 601 cells, 0.71% of 777,048 um2 without the spares
   * - hold area by traced cause: SRAM pins, crossing, shift, I/O, within one clock
     - 4,245.7, 1,442.4, 283.0, 0, 0 um2
     - 3,614.3, 181.4, 225.0, 7.3, 1,495.1 um2
   * - SRAM leads at slow after the hold repair
     - 0.259 to 0.330 ns
     - 0.267 to 0.342 ns
   * - skew at slow, core / smp / ctl / lrx
     - 0.448 / 0.424 / 0.029 / 0.044 ns
     - 0.445 / 0.267 / 0.048 / 0.017 ns
   * - insertion, worst
     - 1.219 ns (smp, slow)
     - 1.162 ns (smp, slow)
   * - clock tree cells
     - 1,389 (30,308 um2)
     - 1,399 (30,320 um2)
   * - scan chains
     - 905 to 906 flops (0.11%)
     - 905 to 906 flops (0.11%), 270 spare flops off the chains
   * - transmit skew (own check), slow / fast
     - -0.167 / -0.072 ns at ``ltx_frame``
     - -0.167 / -0.072 ns at ``ltx_frame``
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean

The hold repair by traced cause changed shape. The ctl tree's insertion
rose from 0.868 to 1.063 ns at slow (the stage's mean), so the ctl to core
crossing needed 25 cells where it needed 158. The hold-area check now
traces 206 cells of 1,495.1 um2, which the repair added in shift mode, to
paths that func mode times within ctl_clk and smp_clk with no timed
crossing, so it counts them as within one clock. The repair named all
206 as shift cells, and the clocks the check finds at their two ends are
ctl_clk and smp_clk, whose hold paths func mode leaves out in both
directions. Read against the classifier, the likely case is a scan-mode
path from one of these trees to the other (both run on scan_clk in shift
mode) through a cell that also lies on some func path with hold to spare,
so the classifier's test for a shift-only cell fails. This was not
checked cell by cell, and why this layout needed more such cells than
release 1.4 (35 shift cells) was not traced.

What went unchecked
-------------------

The chain-balance check's fix was made after the first ``make signoff``;
the second clean run, of the fixed sources, passed every own check. The SRAM read setup per macro, which earlier
records took from the flow's corner reports, was not taken for release
1.5; the sign-off's setup slack covers every SRAM input. The 206 hold
cells counted within one clock were not traced to their cause. A used
spare flop's clock and its effect on skew were not tried on the layout.
The release runs skip the kit's extra DRC rules, which ``make signoff``
ran and passed. Power is measured at the typical corner over one workload
run, as in release 1.4.
