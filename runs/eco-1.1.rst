Release 1.1: the loop-settings change on release 1.0's database
================================================================

Release 1.0 applied a ``LOOP_GAIN`` or ``CTRL.loop_enable`` write record by
record, so a write inside an epoch split it between two settings. Release
1.1 applies the settings to whole epochs (plan, section Release 1.1). The
change was made the way the specification asks for a change after release:
release 1.0's RTL and layout scripts are untouched and still build its
database, the RTL and testbench changes are patches in ``eco/`` applied to a
copy, and the layout change is one stage, ``flow/eco.tcl``, on release 1.0's
routed database.

The figures below are from ``make signoff`` on a clean clone of commit
6912dd0, which builds release 1.0, then the change, and signs
off both. Release 1.0's routed DEF in that build is byte for byte the one
that a clean clone of bcbfc3e, the release 1.0 commit, builds with
``make final`` (equal SHA-256, compared in the same session), and its
sign-off gave the figures recorded at release, so the change starts from
the signed-off layout.

What the stage did
------------------

::

    eco: window 714.8 1368.3 to 854.8 1508.3 um, 857 fill cells, 7517 um2
    eco: u_host.kp_shift[2]: 16 filter loads moved to the record's register
    eco: record_enable_q: 2 loads moved to the copy
    eco: leaf buffer clkbuf_eco_0 (sg13g2_buf_2) on clknet_6_2__f__00373_
    eco: removed with record_enable_q: {u_estimator.record_enable_q$_DFFE_PP0P_} _45735_ _45734_ hold_crossing_6 hold_crossing_5 _45736_
    eco: scan: 17 registers joined before u_estimator.u_loop_filter.enable_q$_DFF_PP0_
    eco: net4046: 9 new loads behind buffers on net4174
    eco: net1014: 17 new loads behind buffers on net1011
    eco: u_estimator.u_loop_window.datapath_tag_q\[2\]: 8 new loads behind buffers on u_estimator.u_loop_window.datapath_tag_q\[2\]
    eco: cells added 106, hold cells 18, nets rerouted 166
    eco: router violations 0, antenna violations 0, wiring faults 3

The 17 registers, their muxes and the compare gates went into a 140 um
window beside the loop filter, the only place where fill was removed. The
filter's loads of the eight gain fields (2 to 16 each) moved to the record
gain registers with their polarity, and the host's loads stayed on the ctl
registers. Three leaf buffers under ungated core_clk nets clock the new
registers. The stage's own count of rerouted nets (166) is of the nets whose
pins changed; sign-off counts 234, since the router also moved wires of
neighbouring nets. The 3 wiring faults are loops on untouched nets
(``host_wdata[20]``, ``host_wdata[28]``, ``tone_i[11]``) that release 1.0
already had among its 6; sign-off's routing check passes.

Frozen check
------------

::

    PASS  frozen       7 of 7 items passed
        ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
        placement 0 changes, clock_tree 0 changes,
        listed 0 frozen.except names that match no change
        note: placement: frozen.except allows 6 changes
        note: clock_tree: frozen.except allows 21 changes

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - cells_added
     - 106 (17 registers, 54 gates of logic, 3 clock leaves, 6 fanout
       buffers on release 1.0 nets, 7 from repair, 18 hold cells)
     - at most 116 (plan, section Cells of the change)
   * - cells_moved
     - 0
     - 0
   * - cells_removed
     - 6 (``record_enable_q`` and 5 cells that fed it only)
     - listed as exceptions
   * - cells_resized
     - 0
     -
   * - nets_rerouted
     - 234
     -

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup, worst (func, fast: transmit window)
     - +0.129 ns
     - +0.129 ns
   * - setup at slow (func)
     - +0.152 ns
     - +0.152 ns
   * - hold, worst (func and shift, fast: an SRAM input pin)
     - +0.035 ns
     - +0.035 ns
   * - hold at slow (func / shift)
     - +0.151 / +0.198 ns
     - +0.151 / +0.198 ns
   * - core_clk skew / insertion at slow (own check)
     - 0.519 / 1.218 ns over 2,555 registers
     - 0.519 / 1.218 ns over 2,571 registers
   * - scan chains
     - 889 to 890 flops (0.11%)
     - 889 to 905 flops (1.77%), chain 6 longer by 16
   * - hold-repair area (own check)
     - 5,896.8 um2, 496 cells, 0.79%
     - 6,109.1 um2, 512 cells, 0.82%
   * - standard-cell area without fill
     - 742,512 um2
     - 744,541 um2
   * - wire length
     - 2,018,880 um
     - 2,035,159 um

Equivalence with the patched RTL's synthesis passes (6 of 6), and so does
the RTL check on the patched sources. The testbench with the patched model
passes every run on the RTL, on the reference netlist and on the changed
netlist.

Faults met on the way
---------------------

The first run of the stage moved the change's own new cells with the
filter's loads: the copy's load muxes already read the gain fields, and
their forward cone reaches only estimator registers, so they were taken
for filter loads. Equivalence failed on the 8 gain registers of the copy
and on ``rdata_q[5]`` (commit 9b5524d). The stage now leaves its own cells
out of the search (dea4601).

The first whole sign-off of the change failed ``electrical``. The core
reset leaf that the record registers share with ``enable_q`` reached 16
loads and the capture register's output 14, against the kit's limit of 8,
because repair may not touch release 1.0's nets. And ``host_wvalid`` reached
the ``STATUS`` decode without its input buffer, because an antenna diode
shares its net and the stage took the port's net. The stage now puts the new
loads of a full release 1.0 net behind buffers of their own (6 here) and
finds each port's buffer among its loads (82b5651). Rerun: electrical 19
of 19.

What went unchecked
-------------------

The stage's hold repair judged the new paths on estimated parasitics with
a 0.1 ns margin. On the extracted layout the block's worst hold is still
+0.035 ns at an SRAM input pin, so every new path holds at least that; the
new paths' own slacks were not listed. The new registers' scan segment was
shifted in simulation (own scan-shift check, chain 6 of 905 flops), but no
test pattern was written for the new logic. The three loops on untouched
nets are not counted as router violations by either tool.
