Runs
====

One row per run that reached a stage. Slack is at the slow corner
(1.08 V, 125 C) with 5% derates and the specification's uncertainties,
with ideal clocks before the clock tree. Area is standard-cell area
(scan flops included) without the 641,622 um2 of SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - ``first-synthesis.rst`` (N = 16, 24, 32)
     - be8d801
     - synthesis
     - not timed
     - not timed
     - not run
     - n/a
     - n/a
     - 508,071 / 540,384 / 571,308
   * - ``first-placement.rst`` (N = 32)
     - e3b400c
     - detailed placement, scan stitched
     - core +0.69, ctl +3.22, smp +1.81, lrx +4.32
     - 0
     - not run
     - 1 global-route cell over capacity (9 of 8)
     - not routed
     - 712,765 placed
   * - ``first-signoff.rst`` (N = 32)
     - e57447e
     - routed, GDS, whole sign-off
     - +0.179 (func, fast corner)
     - 0
     - +0.019 (func, slow corner)
     - 0
     - 0 router, 0 DRC
     - 744,378
   * - ``signoff-pass.rst`` (N = 32)
     - b0db975
     - routed, GDS, whole sign-off: SIGNOFF PASS
     - +0.175 (func, fast corner)
     - 0
     - +0.031 (func, slow corner)
     - 0
     - 0 router, 0 DRC
     - 743,178
   * - ``transmit-window.rst`` (N = 32, three forwarding chains)
     - a509803
     - routed and extracted, each chain in its own build
     - +0.127 (window, fast) for the chain kept; +0.065 and +0.093 for the others
     - 0
     - +0.149 (window, slow) for the chain kept
     - 0
     - 0 router
     - 742,512 (chain kept)
   * - ``signoff-closure.rst`` (N = 32)
     - d0ab5e4
     - clean clone to GDS, whole sign-off: SIGNOFF PASS
     - +0.130 (func, fast corner, transmit window)
     - 0
     - +0.035 (func and shift, fast corner)
     - 0
     - 0 router, 0 DRC
     - 742,512
   * - ``loop-writes.rst`` (N = 32, release 1.0 sources)
     - 8d7d8f0
     - testbench, coverage and mutants only
     - not timed
     - not timed
     - not run
     - n/a
     - n/a
     - unchanged
   * - ``eco-1.1.rst`` (N = 32, the change on release 1.0's database)
     - 9b5524d, dea4601, 82b5651 (working build)
     - the change's sign-off failed equivalence at 9b5524d (its own muxes
       moved with the filter's loads) and electrical at dea4601 (fanout of
       16 and 14 on release 1.0 nets, a port without its buffer); at
       82b5651 electrical, slack, equiv, frozen and clocks pass
     - +0.129 (func, fast corner, transmit window)
     - 0
     - +0.035 (func and shift, fast corner)
     - 0
     - 0 router, 0 DRC
     - 744,541
   * - ``release-1.1.rst`` (N = 32, releases 1.0 and 1.1 in one build)
     - 6912dd0
     - clean clone to GDS, both configurations signed off: SIGNOFF PASS
     - +0.129 (func, fast corner, transmit window), both
     - 0
     - +0.035 (func and shift, fast corner), both
     - 0
     - 0 router, 0 DRC
     - 742,512 (1.0), 744,541 (1.1)
   * - ``power-1.2.rst`` baseline: folded sources (N = 32)
     - f3c31c8
     - clean clone to GDS, SIGNOFF PASS, own core skew check failed (0.656 ns at slow)
     - +0.087 (func, slow)
     - 0
     - +0.032 (func and shift, fast)
     - 0
     - 0 router, 0 DRC
     - 745,972
   * - ``power-1.2.rst``, ``release-1.2.rst``: release 1.2 (N = 32)
     - c1ad385
     - clean clone to GDS with the hold stage on the routed block, SIGNOFF PASS with the power goal (26.77 mW), every own check
     - +0.133 (func, fast corner, transmit window), +0.167 at slow
     - 0
     - +0.070 (func and shift, fast)
     - 0
     - 0 router, 0 DRC
     - 782,623
   * - ``release-1.3.rst``: release 1.3 (N = 32)
     - 3c11b0d
     - clean clone to GDS with the SRAM lead stage and the hold stage on the routed block, SIGNOFF PASS with the power goal (26.45 mW), every own check
     - +0.127 (func, fast corner, transmit window), +0.141 at slow
     - 0
     - +0.061 (func and shift, fast)
     - 0
     - 0 router, 0 DRC
     - 779,519
   * - ``release-1.4.rst``: first placement at 8.0 ns (N = 32)
     - c0e2584
     - placed and globally routed at 8.0 ns: core +0.036 ns placed on ideal clocks, +0.309 ns at global route
     - +0.167 (func, slow, transmit window) at global route
     - 0
     - +0.064 (func, fast) at global route
     - 0
     -
     - 779,239
   * - ``release-1.4.rst``: lead stage without sizes (N = 32)
     - c0e2584
     - routed at 8.0 ns; the SRAM lead stage stopped after four passes with ``u_hist3``'s lead outside 0.25 to 0.35 ns
     -
     -
     -
     - 0
     - 0 router
     - 779,239
   * - ``release-1.4.rst``: release 1.4 (N = 32, both grades on one layout)
     - 30773b4
     - clean clone to GDS at 8.0 ns, lead stage with sizes, SIGNOFF PASS under ``psync`` (26.31 mW) and ``psync_125`` (26.86 mW), every own check at both periods
     - +0.129 (func, fast corner, transmit window), +0.153 at slow; core +0.202 at 8.0 ns, +0.712 at 8.51 ns
     - 0
     - +0.066 (func and shift, fast)
     - 0
     - 0 router, 0 DRC
     - 780,756
   * - ``release-1.5.rst``: spare cells, first layout (N = 32)
     - 01067af
     - 135 spare clusters placed and checked; routed at 8.0 ns; the SRAM lead stage stopped with ``u_hist2``'s lead at 0.355 ns
     - core +0.217 at global route (slow)
     -
     -
     -
     -
     - 785,621 placed
   * - ``release-1.5.rst``: release 1.5 (N = 32, spare cells, both grades on one layout)
     - 088f832, own checks at cb2b78c
     - clean clone to GDS at 8.0 ns with 135 spare clusters, lead stage with the slide, SIGNOFF PASS under ``psync`` (26.09 mW) and ``psync_125`` (26.62 mW); chain-balance check failed in ``make signoff`` (check defect), passed at cb2b78c on the same layout
     - +0.129 (func, fast corner, transmit window), +0.153 at slow; core +0.147 at 8.0 ns, +0.657 at 8.51 ns
     - 0
     - +0.076 (func and shift, fast)
     - 4 placed
     - 0 router, 0 DRC
     - 820,650 (43,600 of spares)
   * - ``release-1.6.rst``: release 1.6, metal-only change on release 1.5 (N = 32, both grades)
     - d208847
     - clean clone: release 1.5 to GDS, then 27 spares connected and 40 nets rerouted, 0 cells added, moved or removed, 9 masks changed; SIGNOFF PASS under ``psync_metal`` (26.12 mW) and ``psync_metal_125`` (26.66 mW), every own check at both periods
     - +0.129 (func, fast corner, transmit window); core +0.148 at 8.0 ns, +0.658 at 8.51 ns; new paths +1.992 at 8.0 ns
     - 0
     - +0.076 (func and shift, fast); new paths +0.265
     - 0 (incremental)
     - 0 router, 0 DRC
     - 820,648 (460.9 of used spares)
   * - ``release-1.7.rst``: release 1.7, release 1.6 in the sources and two RTL repairs, new layout (N = 32, both grades)
     - ffcb5a7
     - clean clone: synthesis to GDS at 8.0 ns; SIGNOFF PASS under ``psync`` (26.90 mW) and ``psync_125`` (27.46 mW), both release runs, every own check at both periods
     - +0.126 (func, fast corner, transmit window); core +0.376 at 8.0 ns, +0.886 at 8.51 ns
     - 0
     - +0.048 (func and shift, fast)
     - 0
     - 0 router, 0 DRC
     - 831,353 (43,277 of unused spares)
