First placement at N = 32
=========================

The flow ran from synthesis through scan stitching and detailed placement
(``make ci-flow``, commit e3b400c, 4 threads). The outline was computed
from the netlist at 52% utilization over the L.

Outline and timing
------------------

The bounding box is a square of 1840.86 um with the notch from x = 920.64
um and up to y = 922.32 um, so the L covers 2.540 mm2. Utilization over
the L after placement is 53.3% (712,765 um2 of cells and 641,622 um2 of
SRAMs). Eight chains of 889 to 890 flops were stitched with 11 lockup
latches.

===================  ========  ========  ========  ========
Stage                core_clk  ctl_clk   smp_clk   lrx_clk
===================  ========  ========  ========  ========
global placement     +1.074    +3.211    +1.893    +4.615
detailed placement   +0.688    +3.216    +1.810    +4.323
===================  ========  ========  ========  ========

Worst setup slack in ns, ideal clocks; TNS was 0 on every clock. The link
transmit window is applied only once a clock tree exists and was not
judged here. Hold was not analysed.

Congestion (DR-03)
------------------

A global route of the placed design found one cell over capacity, 9
vertical tracks used of 8 at (338, 720) um in the left arm, and nothing at
the record channel's mouth, the corridor at the elbow or between the
history macros. The placer's estimated congestion map
(``doc/images/placed_congestion.png``) shows its warmest areas in the top
arm between the history column and the record pair, and none at the
channel mouths, which carry soft placement blockages. The record bus
leaves the channel by its west mouth as planned.

Region densities (DR-11)
------------------------

From ``make regions`` on the same placement. Free area is the region less
its macros and their 20 um halos.

==============================================  =========  ===========  ==========  =======
Region                                          area um2   free um2     cells um2   density
==============================================  =========  ===========  ==========  =======
Left arm (link, correlator)                     847,191    824,229      312,968     38.0%
Top arm, left (history, host)                   847,191    469,061      214,925     45.8%
Top arm, right (estimator, rotation, records)   847,191    421,557      184,851     43.8%
==============================================  =========  ===========  ==========  =======

The estimator region stays well under the 70% at which the plan lets it
overflow into the host region, so the review's concern about the top arm's
right half does not arise at this size. What was not checked here: timing
with a clock tree, hold, and routing beyond the global estimate.
