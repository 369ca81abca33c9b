Whole sign-off after closure
============================

After the transmit window was centred, the testbench's model of the record
FIFO was fixed at N = 24, the transmit timestamp check and three directed
runs were added, and the outline joined the specification's goals, the
block was rebuilt from a clean clone of commit d0ab5e4 with an empty build
folder. ``make signoff`` (8 threads) took 22 minutes from synthesis through
GDS, the whole sign-off command with ``--record``, and the own checks.
This run wrote runs/signoff.csv.

Result
------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  placement    3 of 3 items passed, 19 s
    PASS  structure    7 of 7 items passed, 20 s
    PASS  grid         7 of 7 items passed, 33 s
    PASS  antenna      1 of 1 items passed, 37 s
    PASS  crossings    7 of 7 items passed, 57 s
    PASS  equiv        6 of 6 items passed, 57 s
    PASS  parasitics   3 of 3 items passed, 62 s
    PASS  corners      12 of 12 items passed, 64 s
    PASS  electrical   19 of 19 items passed, 64 s
    PASS  slack        36 of 36 items passed, 66 s
    PASS  macros       15 of 15 items passed, 106 s
    PASS  constrained  19 of 19 items passed, 128 s
    PASS  exceptions   3 of 3 items passed, 128 s
    PASS  clocks       19 of 19 items passed, 128 s
    PASS  sdc          24 of 24 items passed, 128 s
    PASS  bench        17 of 17 items passed, 206 s
    PASS  routing      6 of 6 items passed, 253 s
    PASS  coverage     3 of 3 items passed, 279 s
    PASS  lvs          12 of 12 items passed, 412 s
    PASS  power        6 of 6 items passed, 430 s
    PASS  mutants      2 of 2 items passed, 515 s
    PASS  ir           2 of 2 items passed, 521 s
    PASS  rtl          7 of 7 items passed, 591 s
    PASS  gatesim      20 of 20 items passed, 598 s
    PASS  drc          3 of 3 items passed, 1006 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS psync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed on the same layout: eight chains shift through
(889 and 890 flops), no control output unknown after reset, chain balance
0.11%, skew and insertion in every domain at every corner, the transmit
skew, and the hold-repair area (5,896.8 um2 in 496 cells, 0.79%).

Worst paths
-----------

Worst setup and hold path of each clock and mode over the three corners,
from the sign-off command's timing reports (ns, with 5% derates and the
specification's uncertainties). The group path holds the scan and
reset ports' own budgets, and asynchronous the recovery and removal
checks of the reset synchronizers' outputs.

::

    func   hold   asynchronous  fast  +0.234  u_ctl_reset_sync.chain_q[3]$_DFF_P_  ->  u_host.u_window.taken_toggle$_DFFE_PN0P_
    func   hold   core_clk      fast  +0.035  u_estimator.u_loop_window.din_q[4]$_DFFE_PP_  ->  u_loop.u_macro
    func   hold   ctl_clk       fast  +0.140  host_wdata[17] (input port clocked by ctl_clk)  ->  u_host.nco_step[17]$_DFFE_PP0P_
    func   hold   lrx_clk       fast  +0.159  u_link.u_receive.held[47]$_DFFE_PP0P_  ->  scan_lockup_0_1
    func   hold   ltx_clk       slow  +0.151  u_link.u_transmit.ltx_data[2]$_DFF_PP0_  ->  ltx_data[2]
    func   hold   smp_clk       fast  +0.082  scan_in[4] (input port clocked by smp_clk)  ->  u_correlator.u_accumulator_ring.ring_q[16][12]$_DFF_PP0_
    func   setup  asynchronous  slow  +3.203  u_core_reset_sync.chain_q[3]$_DFF_P_  ->  u_host.request_addr[9]$_DFFE_PP0P_
    func   setup  core_clk      slow  +0.176  u_weights.u_line.record_count[1]$_DFF_PP0_  ->  u_weights.u_cordic.stage[0].y[19]$_DFF_PP0_
    func   setup  ctl_clk       slow  +3.485  u_core_reset_sync.quiesce_q$_DFF_P_  ->  u_host.rdata_q[18]$_DFFE_PP0P_
    func   setup  lrx_clk       slow  +4.291  u_link.u_receive.held[47]$_DFFE_PP0P_  ->  scan_lockup_0_1
    func   setup  ltx_clk       fast  +0.130  u_link.u_transmit.ltx_data[1]$_DFF_PP0_  ->  ltx_data[1]
    func   setup  path          slow  +3.899  scan_in[6] (input port clocked by core_clk)  ->  u_correlator.u_accumulator_ring.ring_q[11][13]$_DFF_PP0_
    func   setup  smp_clk       slow  +1.506  u_correlator.u_sincos.sine[1]$_DFF_PP0_  ->  u_correlator.u_mixer.product_is[23]$_DFF_PP0_
    shift  hold   scan_clk      fast  +0.035  u_estimator.u_loop_window.din_q[4]$_DFFE_PP_  ->  u_loop.u_macro
    shift  setup  path          slow  +5.179  host_wstrb[3] (input port clocked by scan_clk)  ->  u_host.rdata_q[2]$_DFFE_PP0P_
    shift  setup  scan_clk      slow  +17.450  scan_lockup_5_1 (negative level-sensitive latch clocked by scan_clk)  ->  u_estimator.u_cordic.g_stage[2].g_xy.y_q[14]$_DFF_PP0_

By corner (ns):

=================================  ===========  ===========  ===========
Figure                             slow         typical      fast
=================================  ===========  ===========  ===========
setup slack, func                  +0.152       +0.138       +0.130
hold slack, func                   +0.151       +0.097       +0.035
setup slack, shift                 +5.179       +7.074       +8.143
hold slack, shift                  +0.198       +0.097       +0.035
=================================  ===========  ===========  ===========

The worst func setup slack at every corner is now the transmit window's
late side (0.130 ns at the fast corner), which was centred on purpose and
moved from 0.175 ns. The worst core_clk setup path is 0.176 ns at the slow
corner, as before. The worst hold in both modes is an SRAM input pin of
``u_loop`` at the fast corner (0.035 ns).

Before and after
----------------

Against the whole sign-off of the layout of commit b0db975
(runs/signoff-pass.rst):

===================================  ====================  ====================
Item                                 b0db975               this run
===================================  ====================  ====================
testbench runs (sign-off bench)      15 items, 8 runs      17 items, 10 runs
gate-level runs                      16                    20
worst setup slack (ns)               +0.175 (fast)         +0.130 (fast)
worst hold slack (ns)                +0.031 (slow)         +0.035 (fast)
transmit window, slow hold / setup   +0.018 / +0.263       +0.151 / +0.152
transmit window, fast setup          +0.178                +0.130
hold-repair area (um2, own check)    6,283 in 549 cells    5,897 in 496 cells
static IR drop, VDD / VSS            0.04% / n/a           0.054% / 0.047%
workload power (mW)                  42.3                  42.25
synthesized cells                    29,961                29,927
cell area (um2)                      743,178               742,512
mutants caught                       27 of 30, 16 of 20    29 of 30, 17 of 20
worst skew (own check, slow)         0.499 (smp)           0.558 (smp)
transmit latency / receive latency   not measured / 3      2 / 3 sample cycles
pending rows                         5                     1 (mutants)
===================================  ====================  ====================

The smp domain's skew rose to 0.558 ns at the slow corner, 0.042 ns inside
the limit of 0.6 ns, with most of it the SRAM clock lead. This margin is
thin and was not traced further.

Not checked
-----------

Metal density (the kit's density rules are global over a chip, and the
block is delivered unfilled, as the integration notes say). Four mutants
survive and stay listed in signoff/pending with the reasons in the plan's
section on mutants that no port shows. The records in flight when a gain or
loop_enable write lands follow the rule in the interface document, which
no testbench run exercises with a write timed against a record.
