Release 1.2
===========

Release 1.2 is the power recovery in the correlator (runs/power-1.2.rst;
plan, section Release 1.2), laid out from the sources by the main flow. It
is the layout that a clean clone of commit c1ad385 builds. The clone got an
empty build folder, and these runs were made in it on 8 threads, with a CI
run of the same commit beside the first for its first 13 minutes:

1. ``make signoff``: synthesis to GDS, the whole sign-off command with
   ``--record`` and the own checks. SIGNOFF PASS, every own check PASS,
   exit 0 after 28 minutes.
2. ``make handoff``: the hand-off views, their read-back and the reports,
   97 seconds.
3. ``signoff run signoff/psync.toml --release --out
   build/signoff/release``: SIGNOFF PASS, record 23 of 23, 18 minutes.
4. ``make equivalence-final``: the routed netlist, after the hold stage on
   the routed block, against the RTL. EQUIVALENT, exit 0.

Sign-off in the clean build
---------------------------

::

    make signoff, clean clone of c1ad385, 8 threads, exit 0 after 1658 s
    PASS  goals        4 of 4 items passed
    figures: ... synth_cells=31747 ... cell_area_um2=7.8262e+05 wire_length_um=2.3575e+06
             power_mw=26.772 period_ns=8.51 setup_slack_ns=0.13323 hold_slack_ns=0.070455 ...
    SIGNOFF PASS psync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own checks: 38 of 38 PASS

The goals are the locked throughput and outline, the cell ceiling, and the
project's own ``power_mw`` of at most 30.0. The run wrote its 21 figures to
runs/signoff.csv, which was then committed. The file that the folding
commit held had only 7 of them, because a dry run of ``make signoff``
(``make -n``, which still runs a line that calls make) had run the sign-off
command with ``--record`` on a checkout without a build.

The own checks, from the same run::

    PASS psync-own-scan-shift: chain 0 shifts in 905 cycles (stitched 905 flops), 2096 bits out, 0 wrong, 0 unknown
    ... (chains 1 to 7 alike, 905 or 906 flops)
    PASS psync-own-reset-known: 0 unknown of 4759 samples from 0 core cycles after the last reset release
    PASS psync-own-chain-balance: 8 chains of 905 to 906 flops, 0.11% apart (limit 5%), 7244 of 7244 scan flops
    PASS psync-own-clock-skew: core slow 0.578 ns (limit 0.6) over 2571 registers, 3 latches, 8 SRAM clock pins
    PASS psync-own-clock-skew: smp slow 0.369 ns (limit 0.6) over 4178 registers, 5 latches, 2 SRAM clock pins
    PASS psync-own-clock-insertion: core slow 1.346 ns (limit 2.7), earliest sink 0.768 ns
    PASS psync-own-transmit-skew: slow -0.167 ns at ltx_frame against ltx_clk (limit 0.4 either way)
    PASS psync-own-hold-area: 6983.6 um2 in 617 cells, 0.89% of 782623 um2 of standard cells (limit 8%)

Mutants of the draw: 29 of 30 and 18 of 20 in control, with the three
survivors that signoff/pending lists. Coverage: 99.93% of lines and 99.18%
of branches.

Release run
-----------

::

    PASS  drc          3 of 3 items passed, 508 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS psync: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run skips the kit's extra DRC rules for a block of this size.
The ``make signoff`` run ran them (862 rules, no marker).

Hand-off
--------

Every view was written and read back: the abstract LEF with the netlist's
222 ports, Liberty for both modes at the slow and fast corners, the SPEF
of each corner, the netlist, the six SDCs (each read alone with no
warning) and the GDS. The abstract LEF differs from release 1.1's only in
the pins' antenna areas (release 1.1's written by ``make eco-handoff`` at
101cfe2 in a rebuild of this session). The models agree with the block
within 6.3 ps away from the transmit pins and differ by 144.4 ps at the
transmit pins, where a model cannot take the derate off the clock path that
data and forwarded clock share (integration notes, section Timing models
against the block).

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (6912dd0 build)
     - Release 1.2 (c1ad385 build)
   * - workload power
     - 42.37 mW
     - 26.77 mW
   * - cells after synthesis
     - 30,031
     - 31,747
   * - standard-cell area
     - 744,541 um2
     - 782,623 um2
   * - setup, worst / at slow
     - +0.129 / +0.152 ns
     - +0.133 / +0.167 ns
   * - hold, worst
     - +0.035 ns
     - +0.070 ns
   * - hold-repair area
     - 6,101.8 um2, 512 cells, 0.82%
     - 6,983.6 um2, 617 cells, 0.89%
   * - skew at slow, core / smp
     - 0.519 / 0.558 ns
     - 0.578 / 0.369 ns
   * - scan chains
     - 889 to 905 flops (1.77%)
     - 905 to 906 flops (0.11%)
   * - static IR drop, VDD / VSS
     - 0.054% / 0.047%
     - 0.042% / 0.053%

What went unchecked
-------------------

The release run does not run the kit's extra DRC rules (the ``make
signoff`` run did). Density rules are not checked, as in every release,
since the chip inserts the fill. Power is measured at the typical corner
only.

The commits after c1ad385 change documents, run records, the pending
list's wording and a report of the flow's corner timing. A second clean
clone, of commit 43922c3, ran ``make signoff`` again (exit 0 after 1841 s,
beside a CI run of the same commit that passed in 14 minutes): SIGNOFF
PASS, 38 of 38 own checks PASS, runs/signoff.csv unchanged by its
``--record``, and a routed DEF and netlist equal, byte for byte (SHA-256),
to those of the c1ad385 build.
