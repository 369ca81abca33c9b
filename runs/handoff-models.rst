Hand-off models against the block
=================================

The hand-off report ``psync_models.rpt`` times a few ports of every
interface twice with the same hand-off SDC, driving cells and loads: on
the routed netlist with its SPEF, and on the Liberty model in a wrapper.
On the layout of commit a509803, with the hand-off flow of the main branch
(d0ab5e4), 29 of its 68 checks differed by more than 5 ps. Six of them are
the transmit window, which a model can't represent (integration notes,
section Timing models against the block) and which we left as it is.

Causes
------

We first took the driving cells off both sides. The model then agreed with
the block within 1 ps everywhere except on ``host_awvalid`` and
``host_wdata``, which showed that there were two causes.

The first is the driving cell. sg13g2_buf_4 sees a model pin as one lumped
load, the whole net's capacitance, and the model's arcs, which were written
with an ideal ramp at the port, then add the wire behind the pin again. On
the block the same cell drives the wire itself. On ``scan_clk`` (70 fF) at
the slow corner this put the model's clock about 13 ps late. Changing only
the model's ``scan_clk`` capacitance by hand moved the shift checks by
about 2 ps per fF, with the best fit between 60 and 65 fF, so the pin
capacitance was the handle.

The second is the router's timer, which writes the models. By default it
takes the inputs of a gate that one signal reaches by several paths as
switching together. Sign-off's timer takes them one at a time. On
``host_awvalid``'s hold path (without driving cells, slow corner) this gave
the same path two readings:

::

    timer                    _23414_/Y (sg13g2_a22oi_1)    hold slack
    router, default          0.1365 ns                      +0.8830 ns
    router, inputs apart     0.1697 ns                      +0.9197 ns
    sign-off's timer         0.1697 ns                      +0.9197 ns

The model carried the router's +0.8830 ns. On ``host_wdata[0]`` the same
effect was 6.6 ps, through the slew out of another sg13g2_a22oi_1.

We also tried OpenSTA's own model writer at func slow. Its model was 32 to
235 ps off the block on every port outside the transmit window, so the
router keeps writing the models.

Fix
---

The model session now times each input of a gate on its own. After the
router has written a model, ``flow/model_pins.tcl`` and
``flow/model_pins.py`` fit each input pin's rise and fall capacitance, at
that mode and corner. The target is the latest arrival at the outputs of
the cells behind the port on the block with the hand-off driving cell. The
fit combines the block timed with an ideal ramp of 0 to 0.9 ns at the
ports and the driving cell alone on lumped loads of 0 to 0.2 pF, and looks
for the load on which the two give that arrival. A port whose arrival
does not move with the load keeps the net's capacitance (``scan_en``,
``scan_mode`` and the four address bits that have no load). A first version counted
a clock mux's output as being behind all its inputs, which in shift mode
gave ``core_clk``, ``ctl_clk``, ``smp_clk`` and ``lrx_clk`` the 63 fF of
``scan_clk``. The fit now follows only the input that the select passes.

Before and after
----------------

Model minus block in ps, from ``psync_models.rpt`` of ``make handoff`` on
the layout of commit a509803, before with the flow of d0ab5e4 and after
with the flow of commit c5bdcbd:

::

    mode  corner port           check  before  after
    func  slow   tone_i[0]      setup    -6.9   +0.9
    func  slow   tone_i[0]      hold     +6.5   -0.1
    func  slow   host_awvalid   hold    -41.2   +0.3
    func  slow   host_awvalid   setup    -0.6   -4.7
    func  slow   host_wdata[0]  hold    -10.4   +0.3
    func  slow   host_irq       late     -5.4   -0.4
    func  fast   host_awvalid   hold    -18.1   +0.1
    shift slow   scan_in[0]     setup   +12.0   -0.4
    shift slow   scan_in[0]     hold    -13.0   +0.7
    shift slow   scan_out[0]    late    -17.2   -3.6
    shift slow   scan_out[0]    early   +12.2   -0.1
    shift fast   scan_in[0]     hold    -10.0   -0.3
    shift fast   scan_out[0]    late    -11.7   -1.8
    func  slow   ltx_data[0]    late   -146.7 -146.6

    largest difference outside the transmit window, before and after
    func slow   41.2   4.7
    func fast   18.1   2.7
    shift slow  17.2   3.6
    shift fast  11.7   1.8

    checks over 5 ps: 29 of 68 before, 6 of 68 after (the transmit window)

The two largest remainders come from the model writer: the router and
sign-off's timer agree on the block within 0.6 ps on those paths, and the
model is 4.2 ps (``host_awvalid`` setup) and 4.0 ps (``scan_out[0]`` late)
below both. ``host_awvalid`` setup went from -0.6 to -4.7 ps because the
driving cell's error had hidden this part before. ``make handoff`` took
1 min 51 s from an empty ``build/handoff`` on 4 threads, with the extraction
in the work folder kept, and ``make check-handoff`` passed.

Not checked
-----------

The fitted loads hold for the hand-off driving cell. We did not measure how
far off a chip that drives the pins with another cell would be. The
comparison covers the ports in the report only, at the slow and fast
corners, and the typical corner has no model. The fit's sweep goes up to
0.2 pF and 0.9 ns, which every port here stays well inside.
