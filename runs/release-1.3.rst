Release 1.3
===========

Release 1.3 prepares the faster grade (plan, section Release 1.3): the
testbench runs at any core period, ``ID`` reads version 2, and a new stage
on the routed block sets the SRAM clock leads with extracted wires. No
latency, port timing or cycle of the function changes. The block was laid
out again from the sources on the same floorplan, pins, outline and power
grid.

Every figure below comes from one clean clone of commit 3c11b0d, with an
empty build folder, on 8 threads, unless it names another run:

1. ``make signoff``: synthesis to GDS, the whole sign-off command with
   ``--record`` and the own checks. SIGNOFF PASS, 38 of 38 own checks PASS,
   exit 0 after 51 minutes (a CI run shared the machine for the first 17).
2. ``signoff run signoff/psync.toml --release --out build/signoff/release``.
3. ``make handoff`` and ``make equivalence-final``.

The later commits change documents and run records only.

Sign-off in the clean build
---------------------------

::

    make signoff, clean clone of 3c11b0d, 8 threads, exit 0 after 3088 s
    PASS  lock         2 of 2 items passed
    PASS  bench        19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    figures: bench_weights_per_cycle=1 bench_record_to_weight_cycles=31.99 ... bench_loop_write_records=1760
             synth_cells=31650 ... cell_area_um2=7.7952e+05 wire_length_um=2.3558e+06 power_mw=26.454
             period_ns=8.51 setup_slack_ns=0.12658 hold_slack_ns=0.061068 ...
    SIGNOFF PASS psync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS psync-own-clock-skew: core slow 0.360 ns (limit 0.6) over 2571 registers, 3 latches, 8 SRAM clock pins
    PASS psync-own-clock-skew: smp slow 0.379 ns (limit 0.6) over 4178 registers, 5 latches, 2 SRAM clock pins
    PASS psync-own-chain-balance: 8 chains of 905 to 906 flops, 0.11% apart (limit 5%), 7244 of 7244 scan flops
    PASS psync-own-hold-area: 5477.7 um2 in 511 cells, 0.70% of 779519 um2 of standard cells (limit 8%)

The run wrote its 21 figures to runs/signoff.csv, which was then
committed. Three bench figures moved with the new sample clocks:
``bench_loop_write_records`` 1,792 to 1,760, ``bench_loop_status_reads``
912 to 911, and ``bench_record_to_weight_cycles`` 32 to 31.99, since record
writes are no longer on the core clock's grid. The twelve runs took 22.1 s
together in the sign-off bench. Coverage is 99.93% of lines and 99.18% of
branches, and the mutant draw catches 29 of 30 and 18 of 20, as in
release 1.2.

The workload power is 26.45 mW, against 26.77 mW for release 1.2. The
sign-off command's power check notes that the workload ran ``smp_clk`` at
9.995 ns and ``lrx_clk`` at 10.003 ns, where the mode signs them off at
10.0 ns, so the figure is 0.05% high for the smp domain's share.

Release run
-----------

::

    signoff run signoff/psync.toml --release --out build/signoff/release, 23 minutes
    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1041 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS psync: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run compared its figures with runs/signoff.csv as the
``make signoff`` run had just recorded it.

Hand-off
--------

``make handoff`` wrote every view and read it back: the abstract LEF, the
Liberty models for both modes at the slow and fast corners, the SPEF of
each corner, the netlist, the six SDCs (each read alone with no warning)
and the GDS. The models agree with the block within 4.8 ps away from the
transmit pins (``host_awvalid`` setup at slow) and differ by 144.5 ps at
them, where a model cannot take the derate off the clock path that data
and forwarded clock share. The abstract LEF differs from release 1.2's only
in ANTENNA lines (release 1.2's written by ``make handoff`` in a clean
clone of 4be5bed this session, whose integration report gives release
1.2's figures again, core skew 0.578 ns). The tolerated skew between the
``ctl_clk`` and ``core_clk`` pins is now 0.434 ns later and 0.156 ns
earlier (release 1.2: 0.525 and 0.177), set by the ctl-to-core hold at the
fast corner. ``make equivalence-final`` found the routed netlist
EQUIVALENT to the RTL.

Testbench at any core period
----------------------------

The sample clocks now run at 9.995 ns (``smp_clk``) and 10.003 ns
(``lrx_clk``), and ``loop_writes`` places its writes from the element-0
takes that it measures (plan, section Testbench, Loop settings against
records). With ``make bench-sizes BENCH_SIZES="16 24 32" BENCH_PERIODS="8.51
8.0"`` on the testbench's commit 103ce2b, all 72 runs passed (twelve runs,
three sizes, two periods) in 3 minutes, and ``loop_writes`` met every
offset with both kinds of write:

.. list-table::
   :header-rows: 1

   * - N
     - Core period (ns)
     - Offsets per kind, port free (even + odd) + drains
     - Epochs, port free (take on / between ctl edges)
     - Records checked
   * - 16
     - 8.51
     - 300 (150 + 150) + 128
     - 23 (15 / 8)
     - 1,056
   * - 16
     - 8.0
     - 319 (160 + 159) + 128
     - 24 (12 / 12)
     - 944
   * - 24
     - 8.51
     - 451 (226 + 225) + 192
     - 13 (6 / 7)
     - 1,008
   * - 24
     - 8.0
     - 479 (240 + 239) + 192
     - 24 (12 / 12)
     - 1,584
   * - 32
     - 8.51
     - 601 (301 + 300) + 256
     - 19 (7 / 12)
     - 1,760
   * - 32
     - 8.0
     - 639 (320 + 319) + 256
     - 18 (9 / 9)
     - 1,824

A write lands on a ctl edge, so an offset's parity is the ctl phase of its
epoch's take, and each offset can be met on one phase only. The run counts
offsets by phase and fails on a missed offset or a phase without a take.
``make bench-phase-fails`` runs it at N = 24 and 8.0 ns on a copy of the
testbench with ``smp_clk`` at exactly 10.0 ns, and requires the failure::

    FAIL bench N=24 period=8.0 test=loop_writes: ERROR at 400661.500 ns: coverage: no epoch with the port free was taken on a ctl edge
    loop_writes refused the sweep with its takes on one ctl phase, as it must

With the take held on one ctl phase (``smp_clk`` at exactly 10.0 ns), the
sweep at 8.0 ns and N = 24 missed 440 of 480 offsets (testbench commit
f24b880). CI now adds the twelve runs at N = 24 and 8.0 ns (``make
bench-fast-grade``, about 32 s) and the bad input above.

The ID's version
----------------

``ID`` reads 0x5053_0220 at N = 32, and every run checks its code, version
and N. The check was seen to refuse the old value: ``make bench-sizes
BENCH_SIZES=24 BENCH_TESTS=resets`` on a copy of the sources with
``IdVersion`` at 1 gave::

    FAIL bench N=24 period=8.51 test=resets: ERROR at 1741.795 ns: ID reads 50530118

Mutants
-------

The three survivors of release 1.2's draw are the survivors of this draw
too: ``status_seen`` without reset, ``!writer_down`` stuck at 1 and
``~ack_q`` stuck at 1. Each was run beside the original design with a
harness outside the repository, from zero starts and from random starts
(every register, SRAM output latch and SRAM word at a random value), at
N = 16, 24 and 32, with every reset that touches it asserted in each cycle
of its crossing: 90 runs each, 11.9 million core cycles and 4.78 million
output changes compared. The same probes on the sign-off command's own
mutated netlists, 18 runs each, and from an all-ones start found nothing
either. The mutated expression differed from the original's thousands of
times (5,932 resets with the status toggle at 1, 4,809 reader cycles at
phase 2 with the writer down, 138,005 repeated history reads), and no
output ever differed. The plan's three arguments hold, so the three stay
listed in signoff/pending, whose row now gives each reason. The harness
did see outputs differ for a deliberately wrong history writer and for two
mutants that the testbench catches.

SRAM clock leads
----------------

The stage ``11_sram_lead`` measured the leads at slow with extracted wires
after detailed routing (pass 0), moved five buffers, measured again (pass
1), moved one more, and found every lead inside the window in pass 2. The
last two columns are the leads at slow and fast after the hold repair on
extracted wires (``12_hold_eco``), from its clock report:

.. list-table::
   :header-rows: 1

   * - SRAM clock pin
     - Domain
     - Lead after routing, slow (ns)
     - Buffer moved
     - Lead after hold repair, slow (ns)
     - Same, fast (ns)
   * - ``u_hist0 A_CLK``
     - core
     - 0.342
     - kept
     - 0.341
     - 0.138
   * - ``u_hist1 A_CLK``
     - core
     - 0.341
     - kept
     - 0.340
     - 0.138
   * - ``u_hist2 A_CLK``
     - core
     - 0.342
     - kept
     - 0.341
     - 0.149
   * - ``u_hist3 A_CLK``
     - core
     - 0.345
     - kept (no tap promised 15 ps)
     - 0.344
     - 0.151
   * - ``u_loop A_CLK``
     - core
     - 0.379
     - pass 0
     - 0.312
     - 0.131
   * - ``u_rec_i B_CLK``
     - core
     - 0.433
     - pass 0
     - 0.302
     - 0.112
   * - ``u_rec_q B_CLK``
     - core
     - 0.329
     - kept
     - 0.318
     - 0.135
   * - ``u_wgt A_CLK``
     - core
     - 0.417
     - pass 0
     - 0.337
     - 0.143
   * - ``u_rec_i A_CLK``
     - smp
     - 0.398
     - passes 0 and 1
     - 0.310
     - 0.121
   * - ``u_rec_q A_CLK``
     - smp
     - 0.408
     - pass 0
     - 0.288
     - 0.109

The leads are the domain's mean register arrival less the pin's, midway
between early and late with the 5% derates, as the flow times them. Moving
``u_rec_i``'s write-clock buffer off the tap it shared with ``u_rec_q`` in
pass 1 lightened that net, and ``u_rec_q``'s lead went from 0.251 to
0.289 ns without a move of its own.

Each domain's skew and insertion, counted over every register, latch and
SRAM clock pin with the gated sinks included (own check, no derates), in
the release build and in a build of the same sources whose hold repair ran
straight after detailed routing, without the lead stage
(the first build of release 1.3's sources, made in the working checkout
before the stage existed):

.. list-table::
   :header-rows: 1

   * - Domain
     - Skew slow / fast, without the stage (ns)
     - Skew slow / fast, release 1.3 (ns)
     - Insertion slow / fast, release 1.3 (ns)
   * - core
     - 0.460 / 0.199
     - 0.360 / 0.155
     - 1.200 / 0.517
   * - ctl
     - 0.021 / 0.010
     - 0.021 / 0.010
     - 0.657 / 0.281
   * - smp
     - 0.473 / 0.203
     - 0.379 / 0.163
     - 1.162 / 0.499
   * - lrx
     - 0.043 / 0.019
     - 0.043 / 0.019
     - 0.764 / 0.327

Insertion is the same in both builds within 5 ps, since only the SRAM pins,
the earliest sinks, moved.

Leads nearer 0.3 ns move the SRAM clocks later, so the SRAM input pins
need more hold padding. Hold repair on the same two layouts, by traced
cause (own check):

.. list-table::
   :header-rows: 1

   * - Cause
     - Without the lead stage
     - With it (release 1.3)
   * - SRAM pins
     - 3,521.8 um2, 286 cells
     - 4,075.1 um2, 353 cells
   * - crossing
     - 1,248.3 um2, 138 cells
     - 1,250.1 um2, 138 cells
   * - shift
     - 152.4 um2, 20 cells
     - 152.4 um2, 20 cells
   * - total
     - 4,922.5 um2, 444 cells, 0.63%
     - 5,477.7 um2, 511 cells, 0.70%

At slow the SRAM read paths keep 1.32 ns (``u_wgt``) to 2.10 ns
(``u_rec_i``) of setup at 8.51 ns (``make corner-reports
STAGE=12_hold_eco PARASITICS=extracted``, func mode). On the same layout
at 8.0 ns that would leave 0.81 ns on ``u_wgt``, by subtraction. No layout
was timed at 8.0 ns.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (c1ad385 build)
     - Release 1.3 (3c11b0d build)
   * - workload power (typical corner)
     - 26.77 mW
     - 26.45 mW
   * - cells after synthesis
     - 31,747
     - 31,650
   * - standard-cell area
     - 782,623 um2
     - 779,519 um2
   * - setup, worst / at slow
     - +0.133 / +0.167 ns (transmit window)
     - +0.127 / +0.141 ns (transmit window, ``ltx_data[0]``)
   * - hold, worst
     - +0.070 ns (func and shift, fast, an SRAM input pin)
     - +0.061 ns (func and shift, fast, ``u_loop`` address pin)
   * - hold-repair area
     - 6,983.6 um2, 617 cells, 0.89%
     - 5,477.7 um2, 511 cells, 0.70%
   * - hold area by traced cause: SRAM pins, crossing, shift, I/O, within one clock
     - 3,763, 2,805, 299, 73, 44 um2
     - 4,075.1, 1,250.1, 152.4, 0, 0 um2
   * - largest SRAM lead at slow after routing
     - 0.445 ns
     - 0.344 ns (0.433 before the lead stage)
   * - skew at slow, core / smp
     - 0.578 / 0.369 ns
     - 0.360 / 0.379 ns
   * - skew at fast, core / smp
     - 0.248 / 0.159 ns
     - 0.155 / 0.163 ns
   * - insertion, worst
     - 1.346 ns (core, slow)
     - 1.200 ns (core, slow)
   * - scan chains
     - 905 to 906 flops (0.11%)
     - 905 to 906 flops (0.11%)
   * - static IR drop, VDD / VSS
     - 0.042% / 0.053%
     - 0.047% / 0.049%
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers (862 rules), clean
   * - coverage, lines / branches
     - 99.93% / 99.18%
     - 99.93% / 99.18%
   * - mutants, all / control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

The hold area fell although the SRAM pins took more: crossing and shift
paths needed less padding on this layout than on release 1.2's, which came
from the same flow up to detailed routing on sources that differ only in
the ID's version (synthesis then gave 97 cells fewer). The cause of that
difference was not traced.

What went unchecked
-------------------

No layout was timed at the faster grade's periods. The testbench ran at
8.0 ns in the simulator only (``make bench-sizes``), not in the sign-off
bench or at gate level. The lead stage's predictions are a fit over the
routed leads and came 0.02 ns late to 0.05 ns early, so a later layout may
need more passes. The mutant probes ran in a harness outside the
repository and cannot be repeated from it. Under that harness the RTL and
the sign-off command's unmutated netlist gave different traces at one
point (``host_rvalid`` high for one ctl cycle instead of four), which was
not investigated. Every comparison there was like for like, and the
sign-off command's gate-level runs of both netlists pass. ``status_seen``
without reset was not probed with ``scan_mode`` rising in the ctl cycle
after a ctl reset, which shift mode could do. Power is measured at the
typical corner only. The release run skips the kit's extra DRC rules,
which ``make signoff`` ran.
