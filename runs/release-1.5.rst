Release 1.5: spare cells, first layout
======================================

This record covers the first layout with the spare cells, made in a working
build of commit 01067af on 8 threads from release 1.4's synthesis, with
every stage from the floorplan on run again. Release 1.5 is not made: the
SRAM lead stage did not converge on the routed block.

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
passes, and that change was not kept. The stage needs a finer step between
those two, such as moving the buffer along its wire, before the layout can
go on to the hold repair and sign-off.

Spare report
------------

``flow/spare_report.tcl`` on the routed DEF before the lead stage
(10_detail_route.def of the same build) found every cluster full and the
reach within the limits in each region:

.. code-block:: text

   left arm (link, correlator)                       33  0  13806  132  _28020_ (275.0, 145.5)
   top arm, left (history, host)                     43  0  14039  132  u_weights.u_output.wgt_data\[12\]$_DFF_PP0_ (905.0, 1831.4)
   top arm, right (estimator, rotation, records)     59  0  11421  128  _38443_ (977.8, 1109.4)
   named units (line, CORDIC stages 0 and 1, ...)     -  -   9524   68  _42798_ (1043.5, 1287.1)

   domain     leaf within 150 um  largest leaf um  at cluster   buffer needed
   core                51 of 135             1441         058              84
   ctl                 25 of 135             1761         004             110
   smp                 14 of 135             1601         058             121
   lrx                  5 of 135             1869         131             130

Most clusters would need their ``buf_4`` to clock a used flop, because most
ungated leaves already carry 8 sinks. The report also offers
``ltx_clock_leaf_net``, the transmit group's own leaf, as an smp candidate,
which a change must not load; the report should leave it out.

Not run
-------

The hold repair, the routed spare report, sign-off under either
configuration, the own checks, power and the release runs were not run on
a layout with the spares.
