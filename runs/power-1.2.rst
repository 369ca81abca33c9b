Power recovery of release 1.2
=============================

Release 1.2 cuts the workload power from 42.37 mW (release 1.1) to
26.77 mW, under the goal of 30.0 mW, with every other target held. The
accumulator ring became a clock-gated bank and five rarely loaded register
groups got a clock gate (plan, section Release 1.2). Three layouts were
measured with the same workload run (the testbench's ``workload``, N = 32)
at the same corner (the sign-off command's power check, typical library,
extracted parasitics), and ``flow/power_units.py`` summed each instance's
power by class and by unit:

* release 1.1: the ECO layout of 101cfe2, rebuilt in a clean clone with
  ``make final``, ``make eco-final`` and ``signoff run
  signoff/psync_eco.toml --only power``;
* baseline: the folded sources laid out by the main flow, a clean clone of
  f3c31c8 with ``make signoff``;
* release 1.2: a clean clone of c1ad385 with ``make signoff``, the run
  behind every release 1.2 figure.

The baseline gives 0.3 mW more than release 1.1, from its own placement
and tree. Its ring and tree figures equal release 1.1's within 0.01 mW.

Power by class
--------------

Flip-flops and latches include their clock pins. The clock tree is every
buffer, gate and root mux that the trees pass through.

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - Release 1.1
     - Baseline
     - Release 1.2
   * - flip-flops and latches
     - 28.47
     - 28.54
     - 14.72
   * - clock tree
     - 9.00
     - 9.24
     - 6.58
   * - other logic, hold and repair buffers included
     - 3.93
     - 3.96
     - 4.51
   * - SRAMs
     - 0.95
     - 0.95
     - 0.96
   * - whole block (``power_mw``)
     - 42.37
     - 42.69
     - 26.77

Power by unit
-------------

Named registers and gates count under their unit. Synthesis leaves most
combinational cells without a unit in their names, so they count under
the top level, with the hold and repair buffers. A tree cell counts as a
unit's share of its domain's tree when every sink below it belongs to that
unit, and as the domain's shared tree otherwise.

.. list-table::
   :header-rows: 1

   * - Unit (mW)
     - Release 1.1
     - Baseline
     - Release 1.2
   * - accumulators: ring, then bank (``u_correlator.u_accumulator_*``)
     - 14.86
     - 14.86
     - 2.70
   * - their share of the smp tree
     - 2.98
     - 2.97
     - 0.62
   * - rest of the correlator
     - 2.85
     - 2.86
     - 2.88
   * - link unit (``u_link``)
     - 3.45
     - 3.45
     - 2.38
   * - smp and ctl crossing (``u_smp_bridge``)
     - 1.29
     - 1.29
     - 0.78
   * - weight rotation (``u_weights``)
     - 2.87
     - 2.89
     - 2.87
   * - estimator (``u_estimator``)
     - 1.23
     - 1.24
     - 1.23
   * - record FIFO (``u_record_fifo``)
     - 1.21
     - 1.23
     - 1.14
   * - host (``u_host``)
     - 0.54
     - 0.54
     - 0.54
   * - unnamed logic and buffers at the top level
     - 4.02
     - 4.05
     - 4.61
   * - shared trees (core, smp, ctl, lrx)
     - 2.79
     - 2.53
     - 2.49
   * - units' own shares of the trees, the accumulators' aside
     - 3.25
     - 3.77
     - 3.45
   * - SRAM wrappers, reset synchronizers and the rest
     - 1.05
     - 1.05
     - 1.05

Inside the bank (release 1.2), the 2,560 entry flops take 1.73 mW, the
operand register 0.45, the record register 0.40, the pointer 0.12 and the
33 gates 0.06. The plan's derivation expected 4.0 mW for the bank with its
tree, and it measures 3.32 mW plus most of the 0.56 mW rise in unnamed
logic (the read select and the group gates of the write bus). The idle
flops' D pins see 33.5 G transitions per second over the workload (the
activity that the power check used), which at 0.02 pJ each is 0.67 mW, as
derived for the bus gated by group (0.65 mW). Without the group gates each
bit of the bus toggles about 52 M times a second, so the 2,480 idle flops
would have taken about 2.6 mW.

The gates on the rarely loaded registers took the link unit from 3.45 to
2.38 mW and the crossing from 1.29 to 0.78 mW. The link unit's share of the
smp tree fell from 0.80 to 0.53 mW, although it now has six gated nets of
its own.

What the change adds
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline
     - Release 1.2
   * - cells after synthesis
     - 30,031
     - 31,747
   * - flops after synthesis
     - 7,132
     - 7,244
   * - standard-cell area after routing
     - 745,972 um2
     - 782,623 um2
   * - clock tree cells
     - 1,262 (23,413 um2)
     - 1,538 (31,761 um2)
   * - clock gates
     - 48
     - 87
   * - wire length
     - 2,031,766 um
     - 2,357,464 um

The bank adds 112 flops (the operand register and the pointer), the read
select and the group gates, and 33 gates with their trees, and the
register groups lose their load muxes. The cell area grows by 36,651 um2
(4.9%) in the same outline. Synthesis counts 31,747 cells, within the
planned 32,000.

The bank's smp paths at the slow corner
---------------------------------------

From ``make corner-reports STAGE=11_hold_eco PARASITICS=extracted`` on the
release 1.2 layout (the flow's extraction, 5% derates and the
specification's uncertainty), ``11_hold_eco_func_slow_bank.rpt``::

    max_delay/setup group smp_clk
    u_correlator.u_accumulator_bank.operand_q[2]$_DFF_PP0_/D    10.78    7.27    3.50 (MET)
    u_correlator.u_accumulator_bank.operand_q[1]$_DFF_PP0_/D    10.74    7.09    3.65 (MET)
    ...
    max_delay/setup group smp_clk
    u_correlator.u_accumulator_bank.bank_q[2][37]$_DFF_PP0_/D   10.67    8.47    2.20 (MET)
    u_correlator.u_accumulator_bank.bank_q[3][37]$_DFF_PP0_/D   10.69    8.47    2.22 (MET)

The read select, from a pointer bit through the AND-OR tree into the
operand register, keeps 3.50 ns. The adder path, from the mixer's product
register through the 40-bit sum, the dump mux, the group gate and two
buffers into an entry, keeps 2.20 ns. The smp domain's worst setup slack at
slow is 1.843 ns in the same report, on another path, so the bank does not
set the domain's slack. Without the operand register the select's 3 to
4 ns would have stood in front of the adder's 6.6 ns.

The bank's 2,761 named cells lie in the lower half of the left arm, the
correlator's region (mean position 485, 331 um; x from 70 to 896 um, y from
68 to 597 um), where the ring's cells lay in the baseline (mean 503,
366 um). No fence or region was set for them; the placer put them there
from their connections to the mixer and the record writer.

Targets before and after
------------------------

Timing is from the sign-off command (worst over the mode's endpoints, with
extracted parasitics). Skew, insertion, chains and hold area are from the
project's own checks on the routed layout.

.. list-table::
   :header-rows: 1

   * - Target
     - Baseline
     - Release 1.2
   * - setup at slow, func
     - +0.087 ns
     - +0.167 ns
   * - output window at the transmit pins (worst corner)
     - +0.125 ns
     - +0.126 ns
   * - hold, func and shift (slow / typical / fast)
     - +0.184 / +0.092 / +0.032 ns
     - +0.204 / +0.157 / +0.070 ns
   * - hold-repair area, by traced cause (shift, crossing, SRAM, I/O,
       within one clock)
     - 116 + 1,902 + 3,718 + 22 + 0 = 5,757 um2, 464 cells, 0.77%
     - 299 + 2,805 + 3,763 + 73 + 44 = 6,984 um2, 617 cells, 0.89%
   * - skew at slow: core / ctl / smp / lrx
     - 0.656 (fails the own check) / 0.038 / 0.545 / 0.020 ns
     - 0.578 / 0.012 / 0.369 / 0.027 ns
   * - insertion at slow: core / ctl / smp / lrx
     - 1.241 / 0.764 / 1.132 / 0.622 ns
     - 1.346 / 0.656 / 1.171 / 0.630 ns
   * - skew at fast: core / smp
     - 0.283 / 0.237 ns
     - 0.248 / 0.159 ns
   * - scan chains
     - 891 to 892 flops (0.11%)
     - 905 to 906 flops (0.11%), each shifted through in simulation
   * - static IR drop, VDD / VSS
     - 0.056% / 0.050%
     - 0.042% / 0.053%
   * - DRC, LVS
     - clean
     - clean

The smp skew of release 1.1 (0.558 ns) and of the baseline (0.545 ns) came
from the record SRAMs' write clock pins. Their lead buffers are attached
where the placement estimate gives 0.3 ns of lead, and after routing the
leads were 0.50 and 0.49 ns at slow, while the smp registers spread by only
0.09 ns. The earliest smp sink was therefore an SRAM pin half a nanosecond
ahead of the registers' mean. In release 1.2 the same attachment gave leads
of 0.31 and 0.32 ns at slow, and the registers, the 2,640 gated bank flops
among them, spread by 0.13 ns, so the smp skew is 0.369 ns.

The baseline failed the own skew check on core_clk at slow (0.656 ns), for
the same reason: one core SRAM clock pin led by 0.60 ns after routing. The
baseline is only the reference for this change and was not released.
Release 1.2's core skew is 0.578 ns, with 22 ps to spare, and its largest
core lead is 0.445 ns. The lead's attachment still rests on the placement
estimate, so this margin can move with any new layout.

Hold at the end of routing
--------------------------

The detailed route of the new RTL (stage ``10_detail_route``, the same in
a working build and in the release 1.2 build) missed hold by up to 0.038 ns at slow on two input pins of the
record SRAMs, from ``u_record_fifo.u_write.sram_din_i[9]`` and
``sram_din_q[17]``, and by 0.008 ns at fast, in the flow's own timing with
the platform's extraction. The repair at global route had given those pins
its 0.05 ns margin on estimated wires. A new stage, ``11_hold_eco``, repairs
hold again on the routed block with extracted wires: it removes the fill,
locks every routed cell, legalises only the new cells, routes only the nets
that they cut and fills again. In the release 1.2 build it added 106 cells
(82 on SRAM pins, 9 on shift paths, 6 on I/O, 9 within one clock) and
rerouted their 197 nets with no router violation, and the flow's timing then
gave +0.125 ns of hold at slow and +0.094 ns at fast. The sign-off command,
with its own extraction, gives +0.204 and +0.070 ns.

What went unchecked
-------------------

* Power is measured at the typical corner only, as the sign-off command
  does, over one workload run. Glitch power is left out (a note of the
  power check).
* The power by unit counts unnamed combinational cells under the top level,
  so the read select's own power is not separated from the rest.
* The release 1.1 and baseline figures are from rebuilt layouts (same
  commits, same thread count), not from the runs of their releases. Release
  1.1's rebuilt total equals its recorded 42.37 mW.
* The bank's paths are quoted from the flow's timing, not from the
  sign-off command, which reports only the worst path of each mode and
  corner.
* No test patterns exist for the new gates beyond the scan shift through
  every chain.
