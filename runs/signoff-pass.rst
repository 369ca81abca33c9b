Whole sign-off at RTL freeze
============================

The layout was rebuilt from a clean build folder (``make clean``, ``make
final sources``, commit b0db975, 8 threads for layout, about 2 minutes to
GDS) and the whole sign-off command ran on it with ``--record`` and the
testbench of commit 5e21644, which no longer judges the link pins before
the first reset. The project's own checks ran on the same layout.

Result
------

::

    PASS  slack        36 of 36 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    SIGNOFF PASS psync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures are in ``runs/signoff.csv``, which this run wrote.

=================================  ===========  ===========  ===========
Figure                             slow         typical      fast
=================================  ===========  ===========  ===========
setup slack, func (ns)             +0.247       +0.199       +0.175
hold slack, func (ns)              +0.031       +0.113       +0.046
setup slack, shift (ns)            +4.906       +6.958       +8.120
hold slack, shift (ns)             +0.186       +0.113       +0.046
=================================  ===========  ===========  ===========

Power on the workload run is 42.3 mW, and the static drop is 0.50 mV
(0.04%) with sources at the chip's TopMetal2 landing points only. Cell
area is 743,178 um2. Coverage is 99.9% of lines and 99.2% of branches, and
27 of 30 and 16 of 20 mutants were caught.

Before and after
----------------

=========================  ====================  ====================
Item                       first sign-off        this run
=========================  ====================  ====================
testbench build            failed (C++ error)    passes
gatesim                    not run, then failed  16 of 16
worst hold (ns)            +0.019                +0.031
worst setup (ns)           +0.179                +0.175
hold-repair area (um2)     5,570                 6,283
=========================  ====================  ====================

Not checked: metal density (the kit's density rules are off) and metal
fill. Seven surviving mutants and two testbench runs that fail at N = 24
are listed in ``signoff/pending``.
