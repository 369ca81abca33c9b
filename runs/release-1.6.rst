Release 1.6: STATUS bit 5 with the correlator stopped, in metal only
===================================================================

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

RESULTS_CLEAN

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

EQUIV_FIGURES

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

TESTBENCH

Own checks
----------

OWN_CHECKS

Sign-off
--------

SIGNOFF

Release 1.5 against release 1.6
-------------------------------

BEFORE_AFTER

The 206 hold cells added in shift mode
--------------------------------------

HOLD206

What was not checked
--------------------

NOT_CHECKED
