Hold repair by cause on the signed-off layout
=============================================

``make handoff`` now writes ``build/handoff/psync_hold.rpt`` from the routed
database. The hold cells are classified by the own check's code
(``checks/hold_causes.tcl``), so the report and the hold-area check cannot
disagree on a cell's cause. Each cell counts under the cause that its
name gives, and the 17 cells of a later repair are traced through their
loads and fan-in. The slacks under each cause are the plan's hold risks,
timed with sign-off's parasitics at each corner.

This run is ``make handoff`` of commit 64f6670 on the layout of the
sign-off run (commit b0db975). Areas are in um2 and shares are of the
743,178 um2 of standard cells without fill. Slacks are in ns.

==========================================  =====  =========  ======  =======  =======  =======
Cause, hold risk                            Cells  Area       Share   Slow     Typ      Fast
==========================================  =====  =========  ======  =======  =======  =======
shift                                       71     551.58     0.074%
  between trees, from the lockup latches                              +20.371  +20.221  +20.113
  every path in shift mode                                            +0.186   +0.113   +0.046
crossing                                    236    2,551.05   0.343%
  core_clk to ctl_clk (2:1)                                           +1.206   +0.738   +0.465
  ctl_clk to core_clk (2:1)                                           +0.524   +0.297   +0.165
SRAM pins                                   233    3,075.41   0.414%
  SRAM input pins, func and shift                                     +0.186   +0.113   +0.046
I/O                                         3      39.92      0.005%
  link inputs lrx_data and lrx_frame                                  +0.963   +1.137   +1.228
no cause (paths within one clock)           6      65.32      0.009%
total                                       549    6,283.27   0.845%
==========================================  =====  =========  ======  =======  =======  =======

The total is 0.85% of the standard-cell area against the specification's
8%, the same 549 cells and 6,283.3 um2 that the own hold-area check gives.
The split that the README carried (shift 205, crossing 2,134, SRAM pins
3,224, I/O 7) came from the layout of the first sign-off, whose total was
5,570 um2, and had no line for the cells of no cause.

The lockup latches launch on the falling edge of ``scan_clk``, so the shift
paths between the four trees have half a period of hold margin. The
worst shift hold is at the SRAM input pins, as in ``func``. The 71 shift
cells pad scan inputs within a tree.

Of the 532 named cells, 91 trace to another cause than their name (54
crossing cells reach a port through buffers, for example). The names come
from the worst path through each cell when it was inserted, and the report
keeps them, as the own check does.

Not checked here: whether each cell is still needed on the final layout.
