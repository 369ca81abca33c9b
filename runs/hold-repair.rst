Hold repair by cause on the signed-off layout
=============================================

``make handoff`` writes ``build/handoff/psync_hold.rpt`` from the routed
database, and the own hold-area check (``make hold-area``) gives the same
split from the routed DEF, because both classify the hold cells with
``checks/hold_causes.tcl``. Each cell is counted under its traced cause,
which is what its loads and fan-in reach. The cause in its name, which the
repair took from the worst path through the cell when it was inserted,
stands beside it as a second split.

The figures below are from the release build (clean clone of commit
d0ab5e4, the layout that the closure run signed off) with the hold scripts
of commit 2c21c07. Areas are in um2, shares are of the 742,512 um2 of
standard cells without fill.

The finding
-----------

The report counted the named cells by their names and read 0 cells for
I/O. The own check traced the named cells as well, as a cross-check, and
disagreed on 80 of them::

    cells named by the flow whose traced cause differs: 80
      crossing traced as io: 55
      shift traced as crossing: 19
      sram traced as functional: 6

So either the names hid 55 cells of I/O repair, or the trace was wrong.

The cause
---------

The trace was wrong in three ways.

The 55 cells load only core_clk registers, and the only port in their
fan-in is ``scan_mode``. Each reset synchronizer drives its domain's reset
as ``chain_q[3] || scan_mode``, and that reset is part of the next-state
logic of the core-side host window registers, so the walk back from each
cell came out at ``scan_mode``. Case analysis holds ``scan_mode`` at 0 in
func mode and at 1 in shift mode, so no path starts there. The timer's worst
hold path through each of the 55 starts at a ctl_clk register of
``u_host`` (request address, write data, window select, toggle, control
bits) and ends at a core_clk register. They are crossing cells, as named.

======================================================================  =====  =======
core_clk registers at the loads of the 55 cells                         Cells  Area
======================================================================  =====  =======
``u_estimator.u_history_writer`` (``addr_q``, ``men_q``, ``err_q``)      16     165.1
``u_estimator.u_loop_window`` (``din_q``, ``err_q``, ``ack_q``)          14     132.5
``u_host.u_window`` (request and done toggles, ``*_req``)                12     145.2
``u_weights.u_window`` (``sram_addr``, set change, active set, buffer)   11     110.7
``u_estimator.record_enable_q``                                          2      30.8
total, all ctl_clk to core_clk                                           55     584.2
======================================================================  =====  =======

``scan_mode`` was reached through the core reset synchronizer for 54 of
them and through the ctl one for 3 (the window's toggles take a reset of
both domains). The ctl-to-core hold slack after repair is +0.594, +0.335
and +0.204 ns at the slow, typical and fast corners.

The walk stopped at inverters, so the 6 named SRAM cells, and one cell of
a later repair, whose loads pass a rebuffer inverter on the way to an SRAM
pin were read as having no cause.

Any two different clocks at the two ends counted as a crossing. The 19
named shift cells sit on the inputs of the smp-to-core, ctl-to-smp and
smp-to-lrx synchronizers, whose hold is a false path in func mode, so no
func-mode hold check passes through them. In shift mode every register
runs on scan_clk, and they pad paths between the smp tree and the other
trees (+0.205 ns at fast for ``hold_shift_2``). They are shift cells, as
named. The earlier version of this record said that the shift cells pad
scan inputs within a tree. The only cell at a scan input is one of a later
repair, and it pads the path from a lockup latch into the next tree.

The fix
-------

The walks now stop at nets that the mode's case analysis holds at 0 or 1,
pass through inverters as through buffers, and count a port or a pair of
clocks only where the timer finds a hold path from it through the cell. A
cell that no func-mode hold check reaches, and that a register drives, is
a shift cell. The report and the own check take the traced cause for the
main columns and add the split by name, the paths served by each cause
and the cells whose name gives another cause or none. The own check sums
the area before tracing, so an area over the limit fails at once.

==============  ======================  ====================  ====================  ====================
Cause           Before, by name         Before, traced        After, traced         After, by name
==============  ======================  ====================  ====================  ====================
shift           20     176.0            1      16.3           20     176.0          19     159.7
crossing        216    2,420.4          180    1,995.8        216    2,420.4        215    2,404.1
SRAM pins       259    3,293.1          253    3,240.5        260    3,300.4        258    3,285.9
I/O             0      0.0              55     584.2          0      0.0            0      0.0
no cause        1      7.3              7      59.9           0      0.0            4      47.2
total           496    5,896.8          496    5,896.8        496    5,896.8        496    5,896.8
==============  ======================  ====================  ====================  ====================

Before, by name is the report as released, where the 4 cells of a later
repair were traced. Before, traced is the classifier of commit d432157
applied to every cell in a session of the own check. In the by-name
column after the fix, no cause means no cause in the name. The I/O row is 0
either way, and the total (0.79% against the 8% budget) is unchanged.

Every named cell now traces to the cause in its name. The report's tables
of paths read::

    shift              17    145.1520  in shift mode only, from smp_clk to core_clk registers
    shift               1      7.2576  in shift mode only, from ctl_clk to smp_clk registers
    shift               1      7.2576  in shift mode only, from smp_clk to lrx_clk registers
    shift               1     16.3296  to a scan input
    crossing          216   2420.4096  ctl_clk to core_clk
    SRAM pins          89    945.3024  to u_loop.u_macro
    SRAM pins          54    801.9648  to u_rec_q.u_macro
    SRAM pins          43    567.9072  to u_wgt.u_macro
    ...
    none       shift               1     16.3296  to a scan input
    none       crossing            1     16.3296  ctl_clk to core_clk
    none       SRAM pins           2     14.5152  to u_wgt.u_macro

What was run
------------

``make handoff`` in the release build rewrote every hand-off view from the
extraction on, because the worktree's scripts are newer than the build's
files, and every view passed its read-back. The hand-off SDCs, the models
report and the integration report are identical to those of the release
build. ``make hold-area`` passed (5,896.8 um2 in 496 cells, 0.79%), and
``make hold-area-fails`` refused the layout without a clock tree and the
layout whose synthesis cells were all renamed as hold cells (29.20%). Both
checks ran with make told to take the routed database as it stands, since
the build's stamps hold the 8 threads of the release run. No layout stage
was run.

Not checked: whether each cell is still needed on the final layout, and
the ports branch of the trace, which no hold cell of this layout reaches
(it was tried on the layout's own port buffers and named their ports). The
own check's session extracts with the platform's rules, not sign-off's, and
its hold slacks are not sign-off's (worst func hold -0.39 ns at slow
against +0.151). The classifier asks only whether a hold path exists, and
the own check and the report give the same groups, but slacks from that
session are not to be quoted.

Release 1.1
-----------

The same scripts run on the layout of release 1.1 (``make eco-handoff``,
which builds the hand-off of the change's layout with the main flow's
rules, and ``make eco-own-checks``). The change added 18 hold cells, all on
the new ctl-to-core paths from the loop settings into the copy's load muxes,
and removed 2 (``hold_crossing_5`` and ``hold_crossing_6``, which padded the
removed take-time enable register).

==============  ======================  ======================  ======================
Cause           1.0, traced             1.1, traced             1.1, by name
==============  ======================  ======================  ======================
shift           20     176.0            20     176.0            19     159.7
crossing        216    2,420.4          227    2,589.1          231    2,609.1
SRAM pins       260    3,300.4          260    3,300.4          258    3,285.9
I/O             0      0.0              0      0.0              0      0.0
no cause        0      0.0              5      36.3             4      47.2
total           496    5,896.8          512    6,101.8          512    6,101.8
==============  ======================  ======================  ======================

The total is 0.82% of the 744,541 um2 of standard cells against the 8%
budget. The 5 cells of no traced cause are crossing cells of release 1.0
that padded the ctl-to-core paths from the gain registers into the filter's
shifters. The change moved them whole with the filter's loads onto the
record gain registers, so they now sit on core_clk paths that need no hold
repair, and the trace says so (within core_clk). They were left in place,
since removing them would reroute release 1.0's nets for no gain. The
crossing row grows by 18 new cells less the 2 removed and the 5 now within
core_clk. The ctl-to-core hold slack is +0.573, +0.324 and +0.200 ns at
the slow, typical and fast corners (1.0: +0.594, +0.335, +0.204).

Figures from ``make eco-handoff`` in the ``make signoff`` build of a clean clone
of 6912dd0, whose own hold-area check on the same layout gave PASS,
6,101.8 um2 in 512 cells, 0.82% (release 1.0 in the same build: 5,896.8
um2 in 496 cells, 0.79%).
