Release 1.6: STATUS bit 5 with the correlator stopped, in metal only
====================================================================

Release 1.6 lets the epoch copy of the loop settings follow the registers
while the block is stopped and drained, so that ``STATUS`` bit 5 falls
after a stop, and ``ID[15:8]`` reads 3 (plan, section Release 1.6;
interface document, section Loop settings while stopped). It is the
block's first metal-only change: a scripted stage (``flow/metal_change.tcl``,
``make metal-layout``) connects spare cells of release 1.5's routed
database, and nothing else in the base layers changes. The RTL and
testbench changes are the patches ``eco/rtl.patch`` and ``eco/tb.patch``,
applied by ``make metal-src`` to a copy under ``build/metal/src``.

The figures come from two builds of the same sources:

* a working build of commits 89abc50 to d208847 on 8 threads, over the
  release 1.5 database of the working build, in which the stage, its
  timing sessions, the mask comparison, both sign-off configurations, the
  own checks and the hand-off were run first (called the working build
  below);
* one clean clone of commit d208847 with an empty build folder, in which
  ``make signoff`` built release 1.5 from synthesis to GDS, then the change,
  and ran the sign-off command with ``--record`` under
  ``signoff/psync_metal.toml`` and ``signoff/psync_metal_125.toml`` and the
  own checks on the changed layout at 8.51 and 8.0 ns (called the clean
  build below).

In the clean build, release 1.5's routed DEF came out with the same
SHA-256 as release 1.5's own clean builds (14af0224...), and the changed
DEF with the same SHA-256 as the working build's (9eca0834...), so every
stage report of the working build below belongs to the released layout.
The run took 166 minutes on 8 threads beside other runs and exited 0.

Nets found by query
-------------------

The stage opens release 1.5's routed database at 8.0 ns and finds each net
from the registers that release 1.5's register record names, with their
polarity, and from the pins around them (``metal_change.rpt``):

.. code-block:: text

   copy load select: _13824_, 9 pins, read by the nine copy registers
   read data bit 8: _21656_ into _46286_/A2
   ID read decode: _21762_, read by 7 pins
   configuration pending, not dirty: _00011_
   toggle differs from acknowledge: _08556_
   run: u_host.ctrl_run
   writer down: u_record_fifo.u_read.u_writer_sync.chain_q\[1\]
   SRAM read next: _24804_
   landing: u_record_fifo.u_read.landing
   record valid: u_record_fifo.u_read.rec_valid
   record before capture: u_estimator.u_loop_window.take_pending_q

The copy's load select is the net nearest to the nine copy registers that
all of them read and that is not a buffered or inverted copy of another
such net. Synthesis reads it in both polarities (seven registers through an
AND-OR mux, two through an OR-AND one on its inverse), so the stage moves
all of its 8 loads, the inverter included, to the new select. The ``ID``
read decode is the net common to the fan-in of every ``rdata_q`` bit where
``0x5053`` reads 1 and of none where it reads 0, the one nearest the
registers. The stage fails when either query finds no single net. The
handshake's ``ctl_cfg_pending`` has no net of its own, so it is formed
again from ``cfg_dirty`` (kept inverted), the toggle compare and
``CTRL.run``. The equivalence checks below prove that every net was the
right one.

Spares used
-----------

27 spares of seven clusters, each taken as the nearest free one of its
kind to the registers that it serves. Distances are from the middle of
those registers, as the crow flies:

.. code-block:: text

   spare_121_nor0   nor2    read_clear     1452.0, 1309.8 um   42 um
   spare_121_nor1   nor2    read_quiet     1453.9, 1309.8 um   44 um
   spare_117_nand0  nand2   read_busy      1418.9, 1340.0 um   22 um
   spare_053_nor1   nor2    halted          781.4, 1313.5 um   39 um
   spare_053_a21oi  a21oi   running         803.8, 1306.0 um   29 um
   spare_071_flop1  sdfrbpq stop_count_0    900.7, 1343.8 um   42 um
   spare_071_flop0  sdfrbpq stop_count_1    901.2, 1340.0 um   47 um
   spare_063_flop0  sdfrbpq stop_count_2    838.8, 1396.7 um   72 um
   spare_064_flop1  sdfrbpq stop_count_3    862.3, 1290.9 um   83 um
   spare_071_and    and2    stop_waited     902.2, 1347.6 um   40 um
   spare_071_nand1  nand2   stop_counting   893.3, 1347.6 um   31 um
   spare_071_xor    xor2    stop_step_0     907.7, 1347.6 um   46 um
   spare_064_and    and2    stop_carry_0    863.8, 1294.7 um   78 um
   spare_071_xnor   xnor2   stop_step_1     912.5, 1351.3 um   47 um
   spare_063_and    and2    stop_carry_1    839.8, 1408.0 um   83 um
   spare_064_xnor   xnor2   stop_step_2     873.1, 1294.7 um   68 um
   spare_071_a21oi  a21oi   stop_step_3     911.8, 1347.6 um   50 um
   spare_071_nor0   nor2    stop_next_0     895.2, 1347.6 um   33 um
   spare_071_nor1   nor2    stop_next_1     897.1, 1347.6 um   35 um
   spare_064_nor1   nor2    stop_next_2     858.7, 1294.7 um   83 um
   spare_064_nor0   nor2    stop_next_3     856.8, 1294.7 um   85 um
   spare_063_nor1   nor2    settled         834.2, 1408.0 um   88 um
   spare_063_nand0  nand2   waiting         854.9, 1400.5 um   60 um
   spare_071_inv0   inv     select_low      898.8, 1347.6 um   37 um
   spare_071_o21ai  o21ai   copy_select     894.0, 1351.3 um   28 um
   spare_040_or     or2     id_bit_8        661.2, 1442.1 um   49 um
   spare_071_buf0   buf_4   stop_clock      897.1, 1351.3 um   31 um

The count registers keep their scan enable and scan data on the tie-low
net and their reset on the tie-high net, and are cleared through D. A
first version cleared them through the scan mux (scan enable on the
running term). The sign-off crossing check then no longer took shift mode
as shift only and searched it, and failed on nine paths from ``wgt_ready``
to clock-gate enables that exist in release 1.5 as well. The copy's leaf
(``clknet_leaf_47__00374_``) has 8 sinks, so cluster 071's ``buf_4`` takes
core_clk from the net that feeds that leaf's buffer
(``clknet_6_3__f__00374_``) and clocks the four registers.

Cluster use by region, counted from the changed DEF (the 6 tie cells of
each cluster left out):

.. list-table::
   :header-rows: 1

   * - Region
     - Clusters
     - Flops used / placed
     - Gates and buffers used / placed
     - Clusters used
   * - left arm (link, correlator)
     - 33
     - 0 / 66
     - 0 / 495
     - none
   * - top arm, left (history, host)
     - 43
     - 4 / 86
     - 20 / 645
     - 040, 053, 063, 064, 071
   * - top arm, right (estimator, rotation, records)
     - 59
     - 0 / 118
     - 3 / 885
     - 117, 121

Nineteen tie nets lost loads (1 to 7 each); ``spare_071_low3_net`` keeps 1
load and ``spare_071_low4_net`` 1. The stage rerouted the 40 nets whose
pins changed, with 0 router violations, 0 antenna violations and the 2
wiring faults (loops on untouched nets) that release 1.5 has.

Timing of the new paths
-----------------------

``make metal-timing`` times every path through a net of the change, in a
session per mode, corner and core period, on extracted wires (reports
``metal_timing_*.rpt``, working build):

.. list-table::
   :header-rows: 1

   * - Check
     - 117.5 MHz
     - 125 MHz
   * - setup, func, slow (worst over the new paths)
     - +2.502 ns
     - +1.992 ns
   * - hold, func, fast
     - +0.265 ns
     - +0.265 ns
   * - hold, shift, fast
     - +0.285 ns
     - +0.285 ns

The worst setup path runs from the read side's pointer compare through
``metal_read_clear``, ``metal_read_busy`` and ``metal_copy_select`` to
``u_estimator.epoch_ki_shift_q[1]``. The count registers' clock arrives
0.002 to 0.004 ns before the core registers' mean (1.439 ns at slow, 0.607
ns at fast, registers from 1.373 to 1.494 ns at slow), so the core skew is
unchanged. No new path needed a hold fix, so no spare is used for hold.

Equivalence
-----------

The sign-off command pairs registers by name. The four count registers are
spare cells that keep their names, so in a first run their outputs were
``metal_stop_count_*`` nets, and ``equiv`` and ``rtl`` left them and the
nine copy registers that they feed unpaired. ``[[retimed]]`` on the count
let ``rtl`` fall back on random runs, which never moved the copy ("nothing
behind [[retimed]] changed in the random cycles"). The count's output nets
now carry the RTL registers' names (``u_estimator.stop_count_q[0]`` and so
on), by which both checks pair them. The same runs showed that the RTL's
``stop_count_q == 12`` differed from the gates in the unreachable counts 13
to 15. The RTL now holds at 12 or more, which is what the gates do.

In the clean build both checks passed under both configurations:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed

Frozen table
------------

The sign-off command refuses an ``except`` name that matches no change.
Under keep = ports, base_layers, pins, pin_order and outline a spare
gate, which keeps its cell and place, is no change, so a table that named
all 27 spares failed with "27 frozen.except names that match no change".
With the clock tree kept as well, the four count registers and their
``buf_4`` are changes to it, so ``signoff/psync_metal.frozen.toml`` keeps
the clock tree, names those 5 under ``except`` and lists the 22 spare
gates in its comment. It is written by ``make metal-frozen`` and compared
with the built one by the ``rebuilt`` check.

Masks
-----

``make metal-masks`` (``flow/compare_masks.py``) compares the two GDS
files layer by layer: the top cell's shapes on each layer, the instances
of cells that draw on it with their placements, and each such cell's shapes
on it (``masks.rpt``, working build):

.. code-block:: text

   layer            gds  kind    verdict            top shapes  instances
   Metal1         8/0    signal  differs                    64        124
   Via1          19/0    signal  differs                     0        124
   Metal2        10/0    signal  differs                   339        325
   Via2          29/0    signal  differs                     0        201
   Metal3        30/0    signal  differs                   240        289
   Via3          49/0    signal  differs                     0         70
   Metal4        50/0    signal  differs                    70        101
   Via4          66/0    signal  differs                     0         31
   Metal5        67/0    signal  differs                    32         31
   TopVia1      125/0    signal  identical                   0          0
   TopMetal1    126/0    signal  identical                   0          0
   layers that differ: Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
   base layers that differ: none

Every other layer of the file (Activ 1/0, GatPoly 5/0, Cont 6/0, pSD 14/0,
NWell 31/0 and the rest, pins and texts of the metals included) is
identical, so the chip's mask order for release 1.6 is the nine masks
Metal1 to Metal5 and Via1 to Via4. The router used Metal5 on 9 of the 40
rerouted nets. Two trials to keep Metal5 and Via4 failed: with the
global routes held to Metal1 to Metal4 (Metal5 given no capacity, or left
out of the global router's layers) the detailed router still used Metal5
on 9 to 11 of the nets, and with the detailed router's top layer at Metal4
it routed again 2,305 nets that have Metal5 wires. Keeping them would take
the method in which every other net is held as fixed wiring while the
changed nets are routed below Metal5, which was not tried.

Testbench
---------

The patched testbench (``eco/tb.patch``) reads ``ID`` version 3 and judges
``STATUS`` bit 5 with the new rule wherever a run reads it. Its stop runs
(``+test=loop_stop``, which the listed run ``loop_epochs`` also runs at its
end, since the sign-off bench takes at most 12 runs) stop the correlator
at each smp offset around a dump, at an epoch's element-0 dump and in 4
drains after a ``wgt_ready`` stall, write the gains and ``loop_enable`` at
3 to 9 ctl cycles after the stop and after the handshake, and reset ctl,
core and smp alone while stopped. The bench sees a stop only at the ports,
so it bounds the core's first stopped cycle by the ``STATUS`` reads around
the fall of bit 3. Bit 5 must read 0 one core cycle after the later of 12
cycles past that point and the last take plus 5, and must stay high before
the earlier bound:

.. list-table:: Stop runs in the working build (9c20fd4)
   :header-rows: 1

   * - N / period (ns)
     - stops (at element-0 dump)
     - stall stops
     - reads judged
     - must read 0
     - must stay high
   * - 16 / 8.51
     - 35 (4)
     - 4
     - 327
     - 164
     - 98
   * - 16 / 8.0
     - 44 (4)
     - 4
     - 406
     - 198
     - 125
   * - 24 / 8.51
     - 35 (4)
     - 4
     - 365
     - 164
     - 138
   * - 24 / 8.0
     - 48 (4)
     - 4
     - 455
     - 228
     - 154
   * - 32 / 8.51
     - 35 (4)
     - 4
     - 365
     - 165
     - 137
   * - 32 / 8.0
     - 42 (4)
     - 4
     - 458
     - 190
     - 190

``make metal-bench-sizes`` passed all 72 runs (12 runs, N = 16, 24 and 32,
8.51 and 8.0 ns) on the patched RTL in that build. The wait's derivation
(interface document, section The wait) needs 10 cycles at both grades; in
the stop runs the record dumped at the stop is taken about 10 core cycles
after the core first sees the block stopped. Copies of the patched RTL with
waits of 2, 10, 13, 14 and 15 cycles were refused at every size and period
and 12 passed. A wait of 11 passes as well, because reads land only on ctl
edges, so the bench cannot tell 11 from 12. ``make metal-bench-fails``
requires three refusals at N = 24:

.. code-block:: text

   wait of 2:   split epoch: record 87 ... used kp_shift 1 ... where its epoch's copy holds kp_shift 0
   read side idle with a record in its output register:
                ERROR at 289769.755 ns: record 713 (element 5, epoch 50, ...): weights differ from the model
   release 1.5: loop settings pending did not fall after stop 0

The locked testbench of release 1.5 fails all 12 runs on the patched RTL
("ID reads 50530318"), as it must. The mutant draw on the patched design
caught 28 of 30 (26 failed, 2 hung, 1 set aside) and 18 of 20 in control
logic, against bars of 26 and 14, in ``make metal-function`` of the
working build. One survivor is new: ``'!sram_read'`` held at 1 in the
read side's idle term. In simulation the record dumped at the stop is read
from the SRAM before the 12-cycle wait ends, and in a drain the busy
estimator covers each read's cycle, so the term guards only the case with
an extra synchronizer cycle that the simulator does not model. The other
survivors are the release 1.5 mutants that ``make mutant-probes`` covers.
A stopped ``smp_clk`` (finding M3) is stated in the interface document and
not tested.

Own checks
----------

``make metal-own-checks`` ran every own check on the changed layout at
8.51 and 8.0 ns, 76 of 76 passing in the working build (the clean build gave the same 76 of 76):

.. code-block:: text

   PASS psync-own-chain-balance: 8 chains of 905 to 906 flops, 0.11% apart (limit 5%), 7244 of 7244 scan flops,
        266 unused spare flops off the chains, 4 in use as functional flops off the chains
        (spare_063_flop0, spare_064_flop1, spare_071_flop0, spare_071_flop1)
   PASS psync-own-hold-area: 5523.0 um2 in 601 cells, 0.71% of 777509 um2 of standard cells (limit 8%)
   spare cells in use: 0 for hold of 0.0 um2, 27 for logic of 460.9 um2
   PASS psync-own-clock-skew: core slow 0.445 ns (limit 0.6) over 2575 registers, 3 latches, 8 SRAM clock pins
   PASS psync-own-reset-known: 0 unknown of 4717 samples from 0 core cycles after the last reset release

The core's skew counts 2,575 registers against release 1.5's 2,571, the
four count registers included, and is unchanged. The chain-balance check
lists the used spare flops by name apart from the unused ones, and the
hold-area check counts a spare that drives a ``metal_hold_`` net as a hold
cell by cause (none here) and the used spares' 460.9 um2 as standard
cells. ``make chain-lengths-fails hold-area-fails`` requires the refusal
of a used spare flop put on a chain and of spares on ``metal_hold_`` nets
that take a layout at 7.65% over the 8% budget, besides the earlier
refusals (finding M4).

Sign-off
--------

``make signoff`` in the clean build (``--record``, runs/signoff.csv
recorded by it):

.. code-block:: text

   SIGNOFF PASS psync_metal: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS psync_metal_125: 31 passed; not applicable: levels, faults, record
   PASS  frozen       9 of 9 items passed
   PASS  goals        7 of 7 items passed
         cells_added 0, cells_moved 0, cells_removed 0 (at most 0); power_mw 26.12 / 26.66 (at most 30)
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=64

The frozen check counts 64 rerouted nets where the stage counts the 40
whose pins changed, as in release 1.1, since the router also rewrote
wires of neighbouring nets. The release runs (``signoff run ... --release``,
each with its own ``--out``) in the same build:

.. code-block:: text

   SIGNOFF PASS psync_metal: 32 passed; not applicable: levels, faults      (52 minutes)
   SIGNOFF FAIL psync_metal_125 (not signed off): 31 passed; failed: record  (32 minutes)
         error run: runs/signoff.csv has no row for psync_metal_125: run once with --record, and commit it

The release run of ``psync_metal_125`` failed only its ``record`` check:
``runs/signoff.csv`` was reset in the clone, to pull later commits, while
the run was going, so the row that ``make signoff`` had written was gone
when the check read it. The file is committed at 2196f22, and the release
run of ``psync_metal_125`` run again there passed:

.. code-block:: text

   SIGNOFF PASS psync_metal_125: 32 passed; not applicable: levels, faults

``make metal-handoff`` (16 minutes) wrote the views from the changed
layout and read them back, and found the abstract LEF equal to release
1.5's, which the same target built in the same build:

.. code-block:: text

   PASS metal-handoff: the abstract equals release 1.5's (build/metal/handoff/psync.lef)

The integration report gives the same tolerated ``ctl_clk`` pin skew as
release 1.5 (0.308 ns later, 0.118 ns earlier at both grades) and counts
2,586 core sinks against 2,582. The hold report keeps the 601 cells
(5,523.0 um2, 0.710% of 777,508.5 um2), and the models agree with the
block within 10.3 ps outside the transmit window and 146.6 ps at it.
``make metal-equivalence`` ran the team's equivalence check of the changed
netlist against the patched RTL: EQUIVALENT, with the registers free (not
paired one to one).

Release 1.5 against release 1.6
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - ``ID`` at N = 32
     - 0x5053_0220
     - 0x5053_0320
   * - ``STATUS`` bit 5 after ``run`` is cleared
     - high until the next element-0 take
     - falls once stopped and drained
   * - workload power, 117.5 / 125 MHz
     - 26.09 / 26.62 mW
     - 26.12 / 26.66 mW
   * - core register to register setup at slow, 117.5 / 125 MHz
     - +0.657 / +0.147 ns
     - +0.658 / +0.148 ns
   * - worst setup, worst hold
     - +0.129 ns, +0.076 ns
     - +0.129 ns, +0.076 ns
   * - static IR drop, VDD / VSS at 125 MHz
     - 0.050% / 0.082%
     - 0.050% / 0.082%
   * - hold repair
     - 601 cells, 5,523.0 um2, 0.71%
     - the same, no spare used for hold
   * - spares
     - 3,105 cells unused
     - 27 in use (4 flops, 22 gates, 1 ``buf_4``), 3,078 unused
   * - scan chains
     - 905 to 906 flops, 270 spare flops off them
     - the same, 266 unused and 4 used spare flops off them
   * - core skew at slow
     - 0.445 ns over 2,571 registers
     - 0.445 ns over 2,575 registers
   * - tolerated ``ctl_clk`` pin skew
     - 0.308 ns later, 0.118 ns earlier
     - the same
   * - models against the block, outside the transmit window
     - within 10.2 ps
     - within 10.3 ps (``host_awvalid`` setup at slow)
   * - abstract LEF
     -
     - equal to release 1.5's
   * - mutants caught
     - 29 of 30, 18 of 20
     - 28 of 30, 18 of 20

Power rises by 0.03 to 0.04 mW, which is the count, its clock buffer and
the wires of the touched nets in the workload run.

The 206 hold cells added in shift mode
--------------------------------------

Release 1.5's hold repair added 601 cells (5,523.0 um2). The hold-repair
report ("Hold repair of the routed block by cause", ``psync_hold.rpt``)
puts 206 of them (1,495.1 um2) under "paths within one clock", within
ctl_clk and smp_clk, although every one is named ``hold_shift_N``. We
traced them in the routed netlist. Each is an ``sg13g2_buf_1`` that drives
exactly one functional D pin. None drives a scan input (SCD) or a lockup
latch. The D pins belong to 136 ctl_clk registers of ``u_smp_bridge``
(``ctl_time``, ``ctl_link_offset``, ``ctl_link_rtt``, ``ctl_link_count``,
``ctl_drop_count`` and the two toggles), 70 of them behind two cells and 66
behind one. The cells stand among these registers, between x = 517 and
748 um and y = 1160 and 1418 um. The repair at global route added 197 of
them and the hold ECO on the routed block added 9.

Each D pin is the load-enable mux of a status register. Its fan-in reaches
``status_held[k]`` (smp_clk, behind ``u_status_clock_gate``) through one
AND-OR gate and an inverter, and the register's own Q, ``status_seen`` and
``u_status_toggle_sync.chain_q[1]`` (all ctl_clk). In func mode this is the
data side of the toggle-qualified status crossing, which the functional
constraints bound by a maximum delay and take out of hold as asynchronous.
In shift mode both ends run on scan_clk, and the timer keeps the hold
check of D although scan_en selects SCD. The Liberty of
``sg13g2_sdfrbpq_1`` gives that check no condition on SCE, and the shift
constraints do not remove it. In the routed session the D pin of
``ctl_link_rtt[23]`` has a shift-mode hold check from ``status_held[103]``
(+0.157 ns at fast), just as its SCD has one in func mode. So these are
shift-only hold paths between smp and ctl flops, as was supposed, but they
are functional paths into a deselected input and not scan shift paths. The
chains change domain only at their 11 lockup latches, whose shift paths
keep +20.04 ns of hold slack at fast (hold-repair report). In the netlist
only 10 hold cells feed a scan input, and all of those are named io.

.. list-table:: Cells named ``hold_shift`` by path and domain pair
   :header-rows: 1

   * - Load of the cell
     - Launch to capture
     - Cells
     - Area (um2)
     - Traced cause in the report
   * - D of a ``u_smp_bridge`` status register
     - smp_clk to ctl_clk
     - 206
     - 1,495.1
     - within one clock
   * - D of a synchronizer's first stage
     - smp_clk to core_clk
     - 17
     - 123.4
     - shift
   * - D of a synchronizer's first stage
     - smp_clk to ctl_clk
     - 2
     - 21.8
     - shift
   * - D of a synchronizer's first stage
     - smp_clk to lrx_clk
     - 1
     - 7.3
     - shift
   * - SCD or lockup latch (scan shift)
     - any
     - 0
     - 0.0
     - none
   * - Total
     -
     - 226
     - 1,647.5
     -

The hold risk comes from the scan_clk tree. In func mode the ctl tree is
the shorter one at fast (mean register arrival 0.455 ns against 0.598 ns
for smp in the routed session). In shift mode scan_clk reaches
``u_ctl_clock_mux`` through four more tree buffers than
``u_smp_clock_mux`` (0.771 against 0.496 ns at the mux outputs), so the
order turns round, with ctl registers at 1.071 ns and smp registers at
0.991 ns. The data path from ``status_held`` is only clock-to-output and
two gates (0.20 ns at fast). Still, before the repair at global route the
136 endpoints met the 0.05 ns hold margin (least +0.063 ns). The repair
also pads ends that meet the margin narrowly. In the global-route session
every D pin fed from smp with up to about +0.13 ns got cells (145 pins),
and the 14 with +0.132 ns or more got none. Without the cells the routed
block keeps +0.089 ns at shift_fast, +0.153 ns at shift_typ and +0.304 ns
at shift_slow. In func mode the only hold path through the cells is each
register's own feedback, at +0.264 ns or more at fast.

.. list-table:: Worst hold slack at shift_fast over the 136 D pins (ns)
   :header-rows: 1

   * - Layout
     - Wires
     - Least
     - Mean
   * - Global route, before its hold repair (global-route session)
     - global routes
     - +0.063
     - +0.098
   * - Routed block with the cells (routed session)
     - extracted
     - +0.143
     - +0.166
   * - Routed block with the cells (routed session)
     - placement estimate
     - +0.143
     - +0.170
   * - Routed block without the 206 cells (routed session)
     - placement estimate
     - +0.089
     - +0.112

The own check's ``traced_cause`` (``checks/hold_causes.tcl``) goes wrong
on these cells in two places. ``hold_loads`` finds only a logic D pin, so the io,
SRAM and scan branches pass. The test ``if {![hold_timed $through]}`` that
would call the cell a shift cell is false, because the ctl feedback is a
func-mode hold path through it (+0.73 ns or more at slow, which never
needed a cell). The pair smp_clk to ctl_clk is not hold-timed, and
ctl_clk to ctl_clk is skipped by ``$from ne $to``, so no pair is left and
the procedure falls through to
``return [list functional "within ..."]`` with two clocks in the list.
The fall-through never checks that the launching clocks equal the
capturing one, and the func-mode test asks whether any func hold path
passes the cell, not whether the path that made the repair add it is one.
The trace session repeated these steps on each of the 206 cells with the
same result. The repair's own name, taken from the worst path through the
cell, was right.

For the next new layout the shift constraints can take the D pins of the
registers fed from smp out of hold, with the reason that scan_en selects
SCD while the chains shift. In the trial session, with that exception added
to shift mode, the repair at global route added no shift cells and 70 hold
cells in all instead of 277, and hold was met in every scene. The
classifier should return "within one clock" only when every launching
clock is the capturing clock, and should otherwise trace the cell in shift
mode as well. Chain order and lockup latches play no part here. Note that a
capture cycle on scan_clk would make these real same-clock paths. Neither
mode of the project times capture, but if it is added, scan_clk must reach
the four root muxes balanced (they are now 0.28 ns apart).

The figures come from the release build's own reports and logs and from
five timing sessions in the layout tool on copies of its databases, at
4 threads. The routed session read the routed block (stage 12_hold_eco),
extracted it and timed all six scenes, then removed the 206 cells and timed
them again on placement estimates, since the removal drops the routes of
136 nets. A second routed session listed the input checks of
``ctl_link_rtt[23]`` in both modes. The global-route session repeated the global-route stage on the
tree stage's database up to and through its hold repair, and gave the
stage's counts exactly. The trial session did the same with the exception
above. The trace session ran the own check's procedures cell by cell on the
routed DEF at slow. Sign-off, the own checks as a whole, routing without
the cells and any capture-mode timing were not run.

.. code-block:: text

   no cause (paths within one clock)                                   206   1495.0656     0.192      0      0.0000
   shift      no cause          206   1495.0656  within ctl_clk, smp_clk

   [INFO RSZ-0046] Found 53 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 277 hold buffers.
   hold cells: shift 211, 1538.6 um2

        1    0.010    0.028    0.069    0.488 ^ u_smp_clock_mux.u_mux/X (sg13g2_mux2_2)
                      0.027    0.001    0.991 ^ u_smp_bridge.status_held[103]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                      0.018    0.000    1.190 ^ u_smp_bridge.ctl_link_rtt[23]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
        1    0.025    0.072    0.106    0.811 ^ u_ctl_clock_mux.u_mux/X (sg13g2_mux2_1)
                      0.032    0.001    1.214 ^ u_smp_bridge.ctl_link_rtt[23]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                                        0.063   slack (MET)

The first two lines are from the hold-repair report, the next three from
the global-route stage's log, and the rest from the global-route session's
shift_fast path to ``ctl_link_rtt[23]`` before its hold repair.

These cells stay in release 1.6, which changes no cell, and the hand-off
hold report keeps calling them within one clock. The classifier's fault
is listed as open in the README, with the two corrections above, for the
next new layout.

What was not checked
--------------------

* Metal5 and Via4 were not kept; the fixed-wiring method that might keep
  them was not tried (section Masks).
* The 22 spare gates of the change are not under the frozen table's
  ``except``, because the sign-off command refuses names that match no
  change; the table's comment lists them.
* The testbench places a stop within about one core cycle, so it cannot
  tell a wait of 11 from 12, and it does not test a stopped ``smp_clk``.
  The mutant that leaves ``sram_read`` out of the idle term survives.
* The shift-mode hold cells were traced, and neither the constraint
  exception nor the classifier fix was made.
* The hand-off and the team's equivalence check ran in the clean build
  at commit a38dc7a, and the second release run of ``psync_metal_125`` at
  2196f22; neither commit changes an input of the layout or of the checks
  against d208847.
* CI passed in 72 minutes at a38dc7a on a loaded machine and in 32
  minutes at 908dae0 beside one sign-off run; it was not timed on an idle
  machine.
