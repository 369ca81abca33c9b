Hold repair by cause on the signed-off layout
=============================================

``make handoff`` now writes ``build/handoff/psync_hold.rpt`` from the routed
database. The hold cells are classified by the own check's code
(``checks/hold_causes.tcl``), so the report and the hold-area check cannot
disagree on a cell's cause. Each cell counts under the cause that its
name gives, and the cells of a later repair, whose names give none, are traced through their
loads and fan-in. The slacks under each cause are the plan's hold risks,
timed with sign-off's parasitics at each corner.

The figures below are ``make handoff`` in the release build (clean clone
of commit d0ab5e4, hand-off scripts of commit 906eeed), on the layout that
the closure run signed off (runs/signoff-closure.rst). Areas are in um2 and
shares are of the 742,512 um2 of standard cells without fill. Slacks are in
ns, with the specification's uncertainty and the derates.

==========================================  =====  =========  ======  =======  =======  =======
Cause, hold risk                            Cells  Area       Share   Slow     Typ      Fast
==========================================  =====  =========  ======  =======  =======  =======
shift                                       20     176.00     0.024%
  between trees, from the lockup latches                              +20.336  +20.189  +20.091
  every path in shift mode                                            +0.198   +0.097   +0.035
crossing                                    216    2,420.41   0.326%
  core_clk to ctl_clk (2:1)                                           +1.229   +0.753   +0.472
  ctl_clk to core_clk (2:1)                                           +0.594   +0.335   +0.204
SRAM pins                                   259    3,293.14   0.444%
  SRAM input pins, func                                               +0.198   +0.097   +0.035
  SRAM input pins, shift                                              +0.198   +0.097   +0.035
I/O                                         0      0.00       0.000%
  link inputs lrx_data and lrx_frame                                  +1.008   +1.169   +1.252
no cause (paths within one clock)           1      7.26       0.001%
total                                       496    5,896.80   0.794%
==========================================  =====  =========  ======  =======  =======  =======

The total is 0.79% of the standard-cell area against the specification's
8%, the same 496 cells and 5,896.8 um2 that the own hold-area check gives
on that layout. On the layout of commit b0db975 the same report gave 549
cells and 6,283.3 um2 (shift 551.6, crossing 2,551.0, SRAM pins 3,075.4,
I/O 39.9, no cause 65.3). The split that the README carried before (shift
205, crossing 2,134, SRAM pins 3,224, I/O 7) came from the layout of the
first sign-off, whose total was 5,570 um2, and had no line for the cells of
no cause.

The lockup latches launch on the falling edge of ``scan_clk``, so the shift
paths between the four trees have half a period of hold margin. The
worst shift hold is at the SRAM input pins, as in ``func``. The 20 shift
cells pad scan inputs within a tree.

Of the 492 named cells, 80 trace to another cause than their name, and 4
cells without a cause in their name were traced through their loads and
fan-in. The names come
from the worst path through each cell when it was inserted, and the report
keeps them, as the own check does.

Not checked here: whether each cell is still needed on the final layout.
