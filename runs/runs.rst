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
