First routed layout and sign-off
================================

The flow took the placed design through clock trees, setup and hold repair
in both modes at three corners, global and detailed routing, antenna repair,
fill and the GDS merge (the flow of commit e57447e; the forwarding delay
cell was then still swapped by the flow, and commit de24a81 put the same
cell into the RTL). The whole sign-off command
ran on a copy of that layout (``signoff run signoff/psync.toml -D
layout=build/snap1/psync``).

Result
------

Every layout, timing and logic check passed. What failed was the testbench,
which did not build at the time, and everything that runs it::

    PASS  slack        36 of 36 items passed
    PASS  clocks       19 of 19 items passed
    PASS  electrical   19 of 19 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  rtl          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    7 of 7 items passed
    ERROR bench        the bench does not build
    ERROR coverage, mutants, gatesim, power, ir   (need the bench)
    ERROR goals        no figure bench_weights_per_cycle
    ERROR record       runs/signoff.csv has no row

Figures
-------

===============================  ===========  ===========  ===========
Figure                           slow         typical      fast
===============================  ===========  ===========  ===========
setup slack, func (ns)           +0.247       +0.207       +0.179
hold slack, func (ns)            +0.019       +0.076       +0.038
setup slack, shift (ns)          +4.545       +6.806       +8.026
hold slack, shift (ns)           +0.131       +0.076       +0.038
===============================  ===========  ===========  ===========

Cell area 744,378 um2 (29,944 synthesized cells, 37,120 placed with tree,
hold, antenna and port cells, fill excluded), wire length 2.01 m, 0 DRC
markers with the main and extra rules (density not checked). The RTL check
proved 23,016 of 23,112 compare points and took the other 96, in the
correlator's mixer products, on 20,000 random cycles.

The project's own checks on the same layout passed every target once the
skew definition was settled (see below): eight chains shift 889 or 890
bits each, no control output is unknown after reset, hold cells take 5,570
um2 (0.75% of cell area, 3,224 of it at SRAM pins), the link transmit pins
lead ltx_clk by 0.12 to 0.27 ns, and the worst insertion is 1.24 ns.

Skew definition
---------------

The first version of the skew check counted clock gates' clock pins as
sinks and read 0.754 ns in the smp domain at the slow corner, because the
accumulator ring's gate sits near the root (0.380 ns) while its registers
are clocked at 0.93 to 1.13 ns. A clock gate's clock pin is a node of the
tree, whose output clocks the registers, so the check now counts end sinks
only (registers, latches and SRAM clock pins): smp 0.543 ns, core 0.536 ns,
most of it the intended SRAM clock lead.

Not checked
-----------

IR drop and power (they need the workload run), metal density, coverage and
mutants.
