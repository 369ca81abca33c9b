First synthesis: cell counts and the choice of N
================================================

The whole RTL was synthesized at the slow corner with every register kept
(``make counts``, commit be8d801) at the two ends of the accepted range and
at the planned size. Counts are of the mapped netlist, with and without
the buffers and inverters that synthesis adds.

======  ======  ================  ======  ===============
N       cells   without buffers   flops   cell area (um2)
======  ======  ================  ======  ===============
16      28,659  27,641            5,837   508,071
24      29,394  28,353            6,478   540,384
32      29,944  28,927            7,116   571,308
======  ======  ================  ======  ===============

Each element adds about 80 flops (two 40-bit accumulators in the ring) and
about 70 cells. Every N in the range stays under the planned 32,000 cells,
and N = 32 comes nearest, so ``ELEMENTS`` is 32. This is the outcome that
review row DR-14 expected. The SRAMs add 641,622 um2 at every N.

The units came out larger than the plan's estimates: the correlator at
about 8,700 cells against 6,700, and the weight rotation at about 7,450
against 3,550, most of it the 18-word weight buffer that lets a record's
eight reads finish as one burst during an output stall. The total still
lands inside the planned size because synthesis added far fewer buffers
than the plan allowed for.
