Integrating psync
=================

psync is the panel phase synchronizer of the gateway panel controller, one
flat hard block in IHP SG13G2 with an L-shaped outline around the converter
interface block, which sits in the notch. It is timed in two modes, ``func``
and ``shift``, and uses Metal1 to Metal5 for signals and TopMetal1 for its
supply pins. TopMetal2 belongs to the chip. What the ports and registers do
is specified in the interface document, and the design in the plan.


Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Contents and use
   * - GDS (``psync.gds``)
     - full layout with the eight SRAM macros merged in, without metal fill
   * - abstract LEF (``psync.lef``)
     - the square bounding box as the macro's size with the L given as its
       overlap outline, pins, routing obstructions on Metal1 to Metal5 and
       TopMetal1 over the L only, and the TopMetal1 supply straps as
       ``VDD`` and ``VSS`` pins
   * - Liberty (``psync_func_slow.lib``, ``psync_func_fast.lib``)
     - timing models at the slow corner (1.08 V, 125 C) and the fast corner
       (1.32 V, -40 C, with the kit's fast SRAM view at -55 C), with
       ``scan_mode`` and ``scan_en`` at 0
   * - Liberty (``psync_shift_slow.lib``, ``psync_shift_fast.lib``)
     - the same with ``scan_mode`` and ``scan_en`` at 1, timed on
       ``scan_clk``
   * - netlist (``psync.v``)
     - Verilog of the routed block, with scan stitched
   * - SPEF (``psync_slow.spef``, ``psync_typ.spef``, ``psync_fast.spef``)
     - parasitics of the routed block, the same extraction that sign-off
       times
   * - SDC (``psync_MODE_CORNER.sdc``)
     - the block's constraints for each mode at each of the three corners,
       plain SDC with every value resolved
   * - reports (``psync_hold.rpt``, ``psync_models.rpt``,
       ``psync_integration.rpt``)
     - hold repair by cause, the models against the block, and every figure
       that these notes quote

``make handoff`` writes every view to ``build/handoff`` from the routed
database and the files of ``make final``, and builds the layout only where
those are missing. On the current layout it takes about two minutes from
an empty ``build/handoff`` (1 min 51 s at commit c5bdcbd, with the
extraction in ``build/layout/handoff`` kept).

The abstract is written by the router, which blocks the whole bounding box
on every layer in use. Its obstructions are then replaced by the L on
Metal1 to TopMetal1, and the L is drawn on the OVERLAP layer, so the chip
may place and route in the notch and use TopMetal2 over the whole block.
The macro has no symmetry, because the supply straps line up with the
chip's TopMetal2 straps in one orientation only.

The parasitics are extracted from the routed DEF with the kit's rules and
the kit's resistance for each cut layer. This is how sign-off extracts, and
``psync_typ.spef`` is sign-off's nominal SPEF to the byte.
``psync_slow.spef`` and ``psync_fast.spef`` differ from it in their unit
of capacitance alone (1.12 and 0.88 pF), the spread of the kit's maximum
and minimum rules that sign-off also applies.

Each Liberty model is written in a session of its own with that corner's
views and parasitics only. With several corners loaded, the fast model
would get the slow clock-to-output. We checked this in the logs, where each
model's session reads one corner's Liberty files and SPEF, and in the
models, whose clock-to-output from ``smp_clk`` to ``ltx_data`` at the
first table point is 0.79 ns in the fast model and 1.92 ns in the slow one. The session
reads the mode's SDC without its ``set_driving_cell`` line, because the
model would otherwise count the input driver into every arc from an input.
It also times each input of a gate on its own, as sign-off's timer does.
The router's timer otherwise takes the inputs of a gate that one signal
reaches by several paths as switching together, which put the modelled
hold of ``host_awvalid`` 37 ps short of sign-off's reading at the slow
corner.

The capacitance of each input pin of a model is not the capacitance of
the port's net. It is the lumped load on which the hand-off driving cell
(sg13g2_buf_4) gives the same latest arrival at the outputs of the cells
behind the port as it gives on the routed net, at that corner. We fit it
because the driving cell sees a model pin as one lumped load, while on the
block it drives the wire, and the model's own arcs then count that wire a
second time. The fitted loads are 0.88 to 1.01 times the nets' capacitance
at the slow corner and 0.76 to 1.04 times at the fast one. The largest
changes are on the long nets (``scan_clk`` 70.1 fF on the net, 63.2 fF in
``psync_shift_slow.lib``, ``tone_i[1]`` 69.8 fF and 57.3 fF at the fast
corner). A chip that drives these pins with another cell will see the
wire handled less exactly, and we have not measured by how much.
Exceptions given with ``-to`` or ``-through`` are not carried into a model,
so the bounds on the raw resets and, in shift mode, on the functional
outputs must be set again in the chip's constraints at the block pins.


Constraints
-----------

The implementation SDCs in ``constraints/`` count the port budgets from
each clock's mean arrival at its registers, through a helper of the
sign-off installation. No other timer can read them. The hand-off SDCs are
written from the routed database instead, one for each mode and corner,
with the comments of the implementation SDC and these values resolved:

* every object list as the query that the implementation SDC made
  (``[get_ports {tone_*}]``),
* each budget counted from a reference register as a plain delay. The
  register's late clock arrival at that corner is added to an input's
  maximum delay and taken off an output's minimum delay, and the early
  arrival is used for the other two, which is how the timer applies a
  reference pin. The header of each file lists the arrivals and the
  registers,
* the tree-built branches (propagated clocks and the transmit window).

For example, ``tone_*`` has 4.0 ns after the mean ``smp_clk`` arrival in
the implementation, and 5.5236 ns (max) and 1.8785 ns (min) after the
``smp_clk`` edge in ``psync_func_slow.sdc``, where that arrival is
1.5236 ns late and 1.3785 ns early.

A plain delay loses the clock reconvergence credit between the reference
register and the path's own register, which the timer gives a reference
pin. The hand-off SDCs are therefore up to about 60 ps more pessimistic on
port paths at the slow corner than the implementation's. Inside the block
they are identical: the worst slacks of the sessions that write them equal
sign-off's (func hold +0.030, +0.113 and +0.046 ns, setup +0.247, +0.199
and +0.175 ns at slow, typical and fast).

``make check-handoff`` reads each hand-off SDC back in OpenSTA with the
hand-off netlist and the kit's Liberty alone. A file fails if it sources
anything, reads the environment or names the sign-off installation, if it
does not read, if any command warns or a query matches nothing, or if its
number of clocks or exceptions differs from the implementation SDC's
session (5 clocks and 17 exceptions in ``func``, 2 and 4 in ``shift``).
``make check-sdc-fails`` feeds it ``tests/cases/handoff_sdc_bad.sdc``,
which names ports that do not exist, and passes only when the check
refuses it.


Timing models against the block
-------------------------------

``psync_models.rpt`` compares each model with the routed block at the
same corner. For a few ports of every interface it gives the worst slack
in the model (in a wrapper that holds one instance of it) and in the
block's netlist with its SPEF, with the same hand-off SDC, driving cells
and loads included. The table below is from ``make handoff`` in the build
of release 1.2's figures (a clean clone of commit c1ad385). Differences are
model minus block, in ps, and a negative one means that the model is
pessimistic.

.. list-table::
   :header-rows: 1

   * - Port
     - Check
     - Slow
     - Fast
   * - ``tone_i[0]``
     - setup / hold
     - +0.9 / -0.5
     - +0.4 / +0.3
   * - ``tone_valid``
     - setup / hold
     - 0.0 / +0.3
     - +0.4 / +0.4
   * - ``lrx_data[0]``
     - setup / hold
     - +0.4 / -0.4
     - +0.6 / +0.1
   * - ``ltx_data[0]``
     - late / early
     - -144.3 / -143.9
     - -62.2 / +0.1
   * - ``wgt_ready``
     - setup / hold
     - 0.0 / -0.5
     - +1.1 / -0.1
   * - ``wgt_data[0]``
     - late / early
     - -0.6 / +0.1
     - -0.4 / +0.7
   * - ``wgt_valid``
     - late / early
     - -1.3 / +0.9
     - -0.6 / +0.9
   * - ``host_awvalid``
     - setup / hold
     - -6.3 / +0.1
     - -4.1 / -0.1
   * - ``host_wdata[0]``
     - setup / hold
     - 0.0 / +0.2
     - +0.9 / -0.3
   * - ``host_rdata[0]``
     - late / early
     - 0.0 / -0.7
     - -0.4 / +0.2
   * - ``host_irq``
     - late / early
     - -0.1 / -0.8
     - -0.3 / +0.4
   * - ``scan_in[0]`` (shift)
     - setup / hold
     - +0.6 / -0.4
     - +0.7 / +0.1
   * - ``scan_out[0]`` (shift)
     - late / early
     - -0.6 / -2.0
     - -0.2 / +0.6

Apart from the transmit window, every check agrees within 6.3 ps, and the
two largest remainders (``host_awvalid`` setup at both corners) are on the
pessimistic side. In release 1.0 the same check on ``host_awvalid`` was
4.7 ps off, and the router's timer and sign-off's then gave the block the
same slack within 0.6 ps without driving cells, so the remainder comes
from the model writer itself. Before the two fixes above, 29 of the 68
checks were more than 5 ps off, by up to 41 ps (``host_awvalid`` hold at
slow), and ``scan_in`` and ``scan_out`` by 9 to 17 ps at both corners. The
run record Hand-off models against the block gives the causes and the
figures before and after.

The transmit window is the exception. Its check compares two arcs of the
model, ``smp_clk`` to ``ltx_data`` and ``smp_clk`` to ``ltx_clk``, and the
5% derates then apply to the whole of each. In the block the two paths share
the ``smp_clk`` tree down to one leaf buffer, and the timer takes the
derate off that common part. A Liberty model can't carry that credit, so
the window seen through the model is 144 ps narrower at the slow corner on
each side and 62 ps at the fast corner on the late side. The chip should
judge the window from the block's own figures (section Link transmit
window) or time the block flat with its netlist and SPEF.


Clocks at the boundary
----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Clock
     - Period (ns)
     - Requirement at the block pins
   * - ``core_clk``
     - 8.51
     - from the chip clock generator
   * - ``ctl_clk``
     - 17.02
     - ``core_clk`` divided by two at the chip clock generator, with its
       rising edges aligned with those of ``core_clk`` at the pins, within
       the skew in the table below
   * - ``smp_clk``
     - 10.0
     - from the converter clock, asynchronous to the others
   * - ``lrx_clk``
     - 10.0
     - forwarded by the neighbouring panel with ``lrx_data`` and
       ``lrx_frame``. The receive budget counts from this clock at its pin,
       so the chip must route it from the pad with the data
   * - ``scan_clk``
     - 40.0
     - tester clock, used in ``shift`` only

Each functional domain has a clock mux at its root that selects
``scan_clk`` in shift mode. The block's targets are insertion under 2.7 ns
and skew within 0.6 ns per domain, counted over every end sink of a domain
(register, latch and SRAM clock pins). A clock gate's clock pin is a node of
the tree whose output clocks such sinks, so it is not counted. The own
check's script gives these figures on the routed block (extracted, no
derates, ``func`` mode):

.. list-table::
   :header-rows: 1

   * - Domain
     - Sinks
     - Insertion slow / typical / fast (ns)
     - Skew slow / typical / fast (ns)
   * - core
     - 2,582
     - 1.346 / 0.854 / 0.574
     - 0.578 / 0.370 / 0.248
   * - ctl
     - 365
     - 0.656 / 0.416 / 0.281
     - 0.012 / 0.008 / 0.005
   * - smp
     - 4,185
     - 1.171 / 0.743 / 0.503
     - 0.370 / 0.237 / 0.159
   * - lrx
     - 133
     - 0.630 / 0.399 / 0.270
     - 0.027 / 0.018 / 0.012

In core and smp most of the skew is the SRAM clock lead of 0.2 to 0.45 ns,
which is intended. The smp sinks include the 2,640 flops of the
accumulator bank behind their 33 clock gates.

The block times every path between ``core_clk`` and ``ctl_clk`` in one core
period against edges aligned at the pins, so a skew between the two pins
comes straight off those paths. If ``ctl_clk`` arrives later than
``core_clk``, core-to-ctl hold and ctl-to-core setup lose the skew, and if
it arrives earlier, the other two do. The worst slacks (ns, with the
specification's uncertainty and derates) give the skew that the block
tolerates:

.. list-table::
   :header-rows: 1

   * - Corner
     - core to ctl setup / hold
     - ctl to core setup / hold
     - ``ctl_clk`` later by at most
     - ``ctl_clk`` earlier by at most
   * - slow
     - 3.308 / 1.352
     - 2.527 / 0.501
     - 1.352
     - 0.501
   * - typical
     - 5.108 / 0.829
     - 4.915 / 0.286
     - 0.829
     - 0.286
   * - fast
     - 6.147 / 0.525
     - 6.189 / 0.177
     - 0.525
     - 0.177

Over all corners the chip must keep ``ctl_clk`` at the pins between
0.177 ns before and 0.525 ns after ``core_clk``. The ctl-to-core hold at the
fast corner sets the tighter side.


Link transmit window
--------------------

The forwarded clock ``ltx_clk`` is ``smp_clk`` taken from the leaf that
clocks the transmit flops, through two delay cells and a buffer
(sg13g2_dlygate4sd2_1, sg13g2_dlygate4sd1_1 and sg13g2_buf_4) that stand in
for a transmit flop's clock-to-output and its pin buffer. The neighbouring panel samples the data
on this clock, so ``ltx_data`` and ``ltx_frame`` must switch within 0.4 ns
of ``ltx_clk`` at the pads. Both SDCs define ``ltx_clk`` as a clock
generated on the output port, and the ``func`` SDC holds the window as
output delays of -0.4 and +0.4 ns against it.

The own check measures each data pin against the ``ltx_clk`` pin on the
routed block (extracted, no derates). The data always leads the clock, so
the chip's pad routing may delay the clock more than the data by at most
the room left before the clock, and the data more than the clock by at
most the room left after it:

.. list-table::
   :header-rows: 1

   * - Corner
     - Data minus clock at the pins (ns)
     - Room before (ns)
     - Room after (ns)
   * - slow
     - -0.167 to -0.146
     - 0.233
     - 0.546
   * - typical
     - -0.103 to -0.094
     - 0.297
     - 0.494
   * - fast
     - -0.072 to -0.064
     - 0.328
     - 0.464

The chip must therefore route the five signals from the pins to the pads
with the clock no more than 0.233 ns slower than any data signal and no more
than 0.464 ns faster, at every corner. These room figures leave out the
clock uncertainty (0.3 ns for setup, 0.05 ns for hold) and the derates that
the block's own window check includes. With them the block's window slacks
are at least 0.127 ns on either side at every corner (runs/transmit-window.rst),
so the chip keeps the window if its pad routing matches the clock to the data
within about 0.1 ns.


Resets and modes
----------------

The four raw resets (``core_rst_n``, ``ctl_rst_n``, ``smp_rst_n``,
``lrx_rst_n``, active low) may come from any source and at any time. Each
feeds only its domain's synchronizer chain, and the block takes both the
assertion and the release through that chain. The block's constraints
bound each raw reset by one period of its own clock from the port to the
chain's first flop, with no hold check.

Because assertion is synchronous, a reset does nothing unless its clock is
running. Each raw reset must be held low for at least its minimum length
(interface document, section Resets) with its own clock running, also at
power-up.

``scan_mode`` and ``scan_en`` are static in each mode (both 0 in ``func``,
both 1 in ``shift``). ``scan_mode`` may change only while all domains are
in reset. The eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``
at 25 MHz, and in shift mode the functional inputs and resets must be held
steady, since they are bounded but not timed against ``scan_clk``.


Port budgets
------------

The block is built for these external delays at its pins. "Mean" budgets
count from the mean arrival of the clock at the domain's registers inside
the block, and "pin" from the clock at its own pin. Ports on the top edge
face the chip's core, and the tone, link and scan ports face the pads and
the converter.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 30 16

   * - Ports
     - Clock
     - Input max / min (ns)
     - Output max / min (ns)
     - Edge
   * - ``tone_*``
     - ``smp_clk``, mean
     - 4.0 / 0.5
     -
     - notch's inner edges
   * - ``lrx_data``, ``lrx_frame``
     - ``lrx_clk``, pin
     - 4.5 / 1.5
     -
     - left, lower arm
   * - ``ltx_data``, ``ltx_frame``
     - ``smp_clk``, mean
     -
     - 5.0 / 0.0, and within 0.4 of ``ltx_clk``
     - left, lower arm
   * - ``wgt_*``
     - ``core_clk``, mean
     - 4.3 / 0.0
     - 4.3 / 0.0
     - top, right of centre
   * - ``host_*``
     - ``ctl_clk``, mean
     - 7.7 / 0.0
     - 7.7 / 0.0
     - top, left of centre
   * - ``scan_in``, ``scan_out``
     - ``scan_clk`` (shift), ``smp_clk`` (func), mean
     - 10.0 / 0.0 in ``shift``, 2.5 / 0.0 in ``func``
     - 10.0 / 0.0 in ``shift``, 2.5 / 0.0 in ``func``
     - left, lower arm

Inputs are characterized as driven by sg13g2_buf_4 and outputs as
loaded with 20 fF.


Power connection
----------------

The block's supply pins are its vertical TopMetal1 straps, ``VDD`` and
``VSS`` alternately, 4.0 um wide, with each net repeating every 75.6 um
across the whole L except the notch (24 straps of each net, ``VDD`` from
x = 79.44 to 1818.24 um and ``VSS`` from x = 41.64 to 1780.44 um). The
chip's horizontal TopMetal2 straps land on them with vias where they cross,
and those landing points are the block's only supply connections.

The block's static IR-drop analysis assumes TopMetal2 straps at a pitch of
100 um for each net, ``VDD`` at y = 25, 125, ... 1825 um and ``VSS`` at
y = 75, 175, ... 1775 um in the block's coordinates, which gives 348
landing points on ``VDD`` and 324 on ``VSS``. It takes its supply sources
at those points only (``signoff/psync.sources.toml``, written from the
routed DEF by ``flow/supply_sources.py``; the hand-off report checks that it
still matches the routed DEF). With those sources the sign-off run on this
layout gave 0.042% (0.50 mV) of static drop on ``VDD`` and 0.053%
(0.64 mV) on ``VSS`` at 26.77 mW of workload power (release 1.2, run
record Release 1.2). The chip must provide at least
these straps, at a pitch of 100 um or less for each net. The limit of 3% is
the block's share, and the chip's own drop down to the landing points adds
to it.


Outline, notch and fill
-----------------------

The bounding box is 1840.86 um square. The notch takes its lower right
corner from (920.64, 0) to (1840.86, 922.32), so it is 920.22 um wide and
922.32 um tall. It holds no cell, signal wire or supply shape of the block
(the hand-off report counts them in the routed DEF), and the abstract
blocks no layer over it. The chip may place the converter interface block
there and route on every layer. The tone pins and ``smp_clk`` and
``smp_rst_n`` sit on the notch's two inner edges and face it.

The kit's density rules are global over a chip, and the chip inserts Activ,
GatPoly and TopMetal2 fill over the whole die, this block included. The
block is delivered without fill and was signed off without the density
rules, as a block, because a density window that meets the block's edge
only means something once the chip around it and the chip's own fill are
there. TopMetal2 is the chip's layer in any case. Over the L, the chip's fill must
cover Activ and GatPoly in the free areas between the block's cells and
macros, and TopMetal2 around the chip's own straps. The abstract lets it:
its obstructions are on Metal1 to Metal5 and TopMetal1 over the L only,
and it has none on Activ, GatPoly or TopMetal2. A fill step that reads the
abstract therefore puts no metal of Metal1 to TopMetal1 over the block, and
any such fill must come from a step that works on the merged GDS.


Pins
----

Pins on the top edge are on Metal2 and pins on the side edges on Metal3.
Positions are in um along the edge, from the routed DEF:

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Pins
     - From
     - To
     - Layer
   * - ``host_*``
     - top
     - 115
     - 679.68
     - 898.56
     - Metal2
   * - ``core_clk``, ``ctl_clk``, ``core_rst_n``, ``ctl_rst_n``
     - top
     - 4
     - 916.80
     - 922.56
     - Metal2
   * - ``wgt_*``
     - top
     - 43
     - 930.64
     - 1011.28
     - Metal2
   * - ``scan_*``
     - left
     - 19
     - 790.34
     - 820.58
     - Metal3
   * - ``ltx_*``
     - left
     - 6
     - 862.26
     - 870.66
     - Metal3
   * - ``lrx_*``
     - left
     - 7
     - 872.34
     - 882.42
     - Metal3
   * - ``tone_i*``, ``tone_valid``
     - notch west
     - 13
     - 890.40
     - 910.56
     - Metal3
   * - ``smp_clk``
     - notch west
     - 1
     - 912.24
     - 912.24
     - Metal3
   * - ``smp_rst_n``
     - notch top
     - 1
     - 930.72
     - 930.72
     - Metal2
   * - ``tone_q*``, ``tone_first``
     - notch top
     - 13
     - 932.64
     - 955.68
     - Metal2


Releases
--------

Ports, pins and their order, the outline and the supply straps are the
same in every release. Release 1.1 was release 1.0's layout with the
loop-settings change made on it. Release 1.2 is a new layout of the same
floorplan, since its correlator holds the accumulators in a clock-gated
bank (plan, section Release 1.2), and every figure in these notes is
release 1.2's unless it names another release. The figures that changed
most:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - workload power
     - 42.25 mW
     - 42.37 mW
     - 26.77 mW
   * - smp sinks, skew at slow
     - 4,073, 0.558 ns
     - 4,073, 0.558 ns
     - 4,185, 0.370 ns
   * - core skew at slow
     - 0.519 ns
     - 0.519 ns
     - 0.578 ns
   * - ctl_clk pin skew tolerated against core_clk
     - 0.472 ns later, 0.204 ns earlier
     - 0.486 ns later, 0.200 ns earlier
     - 0.525 ns later, 0.177 ns earlier
   * - hold-repair cells (traced)
     - 496 cells, 5,896.8 um2
     - 512 cells, 6,101.8 um2
     - 617 cells, 6,983.6 um2
   * - models against the block, outside the transmit window
     - within 4.7 ps
     - within 3.6 ps
     - within 6.3 ps

The abstract LEF of release 1.2 differs from release 1.1's only in the
pins' antenna areas, since every net was routed anew (both written by
their ``make handoff`` and compared line by line). The release 1.2 figures are from ``make handoff`` in the
``make signoff`` build of a clean clone of c1ad385.


Where the figures come from
---------------------------

Every figure above is written by ``make handoff`` into
``build/handoff/psync_integration.rpt``, ``psync_models.rpt`` and
``psync_hold.rpt``. The tables were filled from ``make handoff`` in the
release build: a clean clone of commit d0ab5e4 whose layout the closure
run signed off (runs/signoff-closure.rst), with the hand-off scripts of
commit 906eeed. Its models table equals that of the run at commit c5bdcbd
on the same layout. The IR-drop and power figures come from the closure
run itself. When the layout is rebuilt, these tables must be taken again
from those reports.
