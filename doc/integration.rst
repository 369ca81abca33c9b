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
   * - GDS
     - full layout with the eight SRAM macros merged in
   * - abstract LEF
     - the square bounding box as the macro's size with the L given as its
       overlap outline, pins, routing obstructions on Metal1 to Metal5 and
       TopMetal1 over the L only, and the TopMetal1 supply straps as
       ``VDD`` and ``VSS`` pins
   * - Liberty, slow and fast, ``func``
     - timing models of the block at the slow corner (1.08 V, 125 C) and the
       fast corner (1.32 V, -40 C, with the kit's fast SRAM view at -55 C),
       with ``scan_mode`` and ``scan_en`` at 0
   * - Liberty, slow and fast, ``shift``
     - the same with ``scan_mode`` and ``scan_en`` at 1, timed on
       ``scan_clk``
   * - netlist
     - Verilog of the routed block, with scan stitched
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - the block's constraints, ``constraints/psync_func.sdc`` and
       ``constraints/psync_shift.sdc``, which name the clocks, budgets and
       exceptions that the models were made with

The SRAM macros have slow, typical and fast views in the kit, and the
block's timing uses them at each corner.

``make handoff`` writes every view to ``build/handoff`` from the routed
database and the files of ``make final``, and builds the layout only where
those are missing. The abstract (``psync.lef``) is written by the
place-and-route tool, which blocks the whole bounding box on every layer
in use. Its obstructions are then replaced by the L on Metal1 to TopMetal1,
and the L is drawn on the OVERLAP layer, so the chip may route in the notch
and on TopMetal2 and nowhere else over the block. The macro has no
symmetry, because the supply straps line up with the chip's TopMetal2
straps in one orientation only.

The parasitics are extracted once with the platform's rules, which hold a
nominal model only. ``psync_typ.spef`` is that extraction, and
``psync_slow.spef`` and ``psync_fast.spef`` differ from it in their unit of
capacitance alone (1.12 and 0.88 pF), the spread of the kit's maximum and
minimum rules that sign-off also applies.

Each Liberty model (``psync_func_slow.lib``, ``psync_func_fast.lib``,
``psync_shift_slow.lib``, ``psync_shift_fast.lib``) is written in a session
of its own, with that corner's cell views and parasitics loaded. With
several corners loaded, the fast model would get the slow clock-to-output.
The session reads a copy of the mode's SDC without its
``set_driving_cell`` line, because the model would otherwise count the
input driver into every arc from an input. Exceptions given with ``-to``
or ``-through`` are not carried into a model, so the bounds on the raw
resets and, in shift mode, on the functional outputs must be set again in
the chip's constraints at the block pins.

The netlist (``psync.v``), the GDS (``psync.gds``) and the two SDCs
(``psync_func.sdc``, ``psync_shift.sdc``) are copies of the routed block's
files. The target checks that every view exists and is not empty, that the
abstract's pins and each model's ports are the netlist's ports, that the
abstract's outline is the L with its supply pins on TopMetal1, and that the
parasitics annotate every net that has a load.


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
       rising edges aligned with those of ``core_clk`` at the pins. The
       block times the paths between the two in one core period against
       aligned edges, so a skew between the two pins comes straight off
       those paths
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
the tree whose output clocks such sinks, so it is not counted. The project's
own check on the first routed block (N = 32, extracted parasitics, no
derates) gave these at the slow corner, the worst one:

.. list-table::
   :header-rows: 1

   * - Domain
     - Latest sink (ns)
     - Skew (ns)
   * - core
     - 1.244
     - 0.536
   * - ctl
     - 0.658
     - 0.012
   * - smp
     - 1.134
     - 0.543
   * - lrx
     - 0.626
     - 0.024

In core and smp most of the skew is the SRAM clock lead of 0.3 to 0.5 ns,
which is intended.

The forwarded clock ``ltx_clk`` is ``smp_clk`` taken from the leaf that
clocks the transmit flops, through a delay cell and a buffer
(sg13g2_dlygate4sd3_1 and sg13g2_buf_4 as laid out) that match a transmit
flop's clock-to-output and its pin buffer.
At the block pins ``ltx_data`` and ``ltx_frame`` change within 0.4 ns of the
rising edge of ``ltx_clk`` (at most 0.1 ns after it, at most 0.35 ns before
it, uncertainty included). The chip must carry the five signals to the pads
on matched paths, because the neighbouring panel samples the data on this
clock. Both SDCs define ``ltx_clk`` as a clock generated on the output port.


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
across the whole L except the notch. The chip's horizontal TopMetal2 straps
land on them with vias where they cross, and those landing points are the
block's only supply connections.

The block assumes that the chip's TopMetal2 straps cross it at a pitch of
100 um for each of VDD and VSS, with VDD straps at y = 25 um and VSS straps
at y = 75 um plus multiples of 100 um in the block's coordinates, and the
chip must provide at least that, at a pitch of 100 um or less per net. The
block's static IR-drop analysis takes its supply sources at those landing
points only, not along the straps (``signoff/psync.sources.toml``, written
from the routed DEF by ``flow/supply_sources.py``). Its
limit, 3% per rail, is the block's share of the drop. The chip's own drop
down to the landing points adds to it and must fit in the chip's share.

No block wire, cell or strap lies in the notch, which is left to the
converter interface block. TopMetal2 over the block is free for the chip's
straps and for wiring that respects them. The block's IR-drop analysis runs
on the routed database and has not been run yet.
