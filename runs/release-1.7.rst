Release 1.7: release 1.6 in the sources, and two repairs
========================================================

Release 1.7 applies release 1.6's patches to the sources, repairs two
faults of the RTL, and lays the block out again by the main flow at 8.0 ns
on release 1.5's floorplan, pins, outline, grid and stage scripts (plan,
section Release 1.7). The figures come from two builds of the same layout:

* a working build of commits 1f87951 to ffcb5a7 on 8 threads, in which the
  layout, a first sign-off run of each configuration, the own checks, the
  floorplan check, the hand-off and the equivalence check were run first
  (called the working build below);
* one clean clone of commit ffcb5a7 with an empty build folder, in which
  ``make signoff`` built synthesis to GDS and ran the sign-off command with
  ``--record`` under ``signoff/psync.toml`` and ``signoff/psync_125.toml``
  and the own checks at 8.51 and 8.0 ns, followed by the release run of
  each configuration with its own ``--out`` (called the clean build below).

The clean build's routed DEF has the same SHA-256 as the working build's
(d8eb17cd...), so every stage report of the working build below belongs to
the released layout.

Sources
-------

``eco/rtl.patch`` and ``eco/tb.patch`` were applied once to ``rtl/`` and
``tb/`` (commit a266ab0). A copy of commit c23d340's ``rtl/``, ``tb/`` and
``model/`` with the two patches applied by hand was compared with commit
a266ab0's by ``diff -r``, which found no difference, and ``tb/`` equals the
locked testbench file for file. The make targets of the metal-only change
are no longer included, so ``make signoff`` and CI build and sign off the
one layout again. The refusals that release 1.6 ran on its patched copy (a
2-cycle stop wait, a read side idle with a record in its output register,
and release 1.5's rule) now run on copies of ``rtl/`` as ``make
bench-stop-fails``, with release 1.5's rule kept as
``tests/cases/release_1_5_stop.patch``. All three are refused.

A good frame's receive time
---------------------------

The timestamp unit loaded T4 at every rise of the synchronized receive
strobe, and the link unit took it when the frame's word had crossed, 5 to
8 sample cycles after the strobe fell. Any strobe that rose in that time
(a short strobe, a frame with a bad CRC, a frame that met the handshake
busy, a strobe seen after an lrx reset) replaced the good frame's T4. The
strobe's time is now kept apart and becomes T4 only once the strobe has
been high for 15 sample cycles. A good frame's strobe is high for 31 to 33
there, and a later strobe cannot reach 15 before the accept (plan, section
Pins to timestamp). The cost is 48 flops of the strobe's time and a 4-bit
length counter.

The second bench's run ``link_strobes`` sends a good frame that echoes
psync's latest frame, then after gaps of 1 to 12 ``lrx_clk`` cycles a
strobe of 2 to 8, 15 or 31 cycles, a frame with a bad CRC or a second good
frame (88 cases), and checks every echoed receive time against the strobe
at the pins and every ``LINK_RTT``, ``LINK_OFFSET`` and ``LINK_COUNT``.
On the RTL before the repair (``tests/cases/strobe_time_at_rise.sed``):

.. code-block:: text

   FAIL extra-bench N=24 period=8.51 test=link_strobes: ERROR at 5755.379 ns: psync frame 7 echoes peer frame 0 (gap 1, then a strobe of 2 cycles) with receive time 393, 36 sample cycles after its strobe at the pins, expected 359 (2 after, bound 6)

All 33 cases with gaps of 1 to 3 failed there, with T4 late by 33 to 38
cycles and ``LINK_RTT`` 38 to 39 where 5 was due. Gaps of 4 or more passed
before and after.

Two records of one element 8 cycles apart
-----------------------------------------

The estimator took a record 8 cycles after the previous one whatever its
element. The previous record's loop write-back is loaded at the ``u_loop``
pins 9 cycles after its take, so a record of the same element taken 8
cycles after it read the word from before the write-back, and its own
write-back then replaced the first record's update. Two records of one
element meet so only in a drain after a stall, after a stop, an epoch cut
by a ``tone_first`` out of place or an smp reset while an element-0 record
waits at the estimator. Such a record now waits one more
cycle, which defers its read behind the write-back and leaves one idle
cycle in the weight stream there (plan, section Weight throughput). The
cost is one flop of the take spacing and a 5-bit compare.

The second bench's run ``same_element_takes`` makes both cases with the
port stalled, checks every weight and reads back every element's loop
state after each drain. On the RTL before the repair
(``tests/cases/same_element_take.sed``):

.. code-block:: text

   FAIL extra-bench N=24 period=8.51 test=same_element_takes: ERROR at 46470.355 ns: loop state of element 0 after a stop: phase 0x39a33d frequency 0x3b67ac reference 0xc2ba, expected 0x39a33d 0x36e02b 0xc2ba

The realignment case failed there too, with no idle cycle between the two
element-0 records (one after the repair).

A mutant of the repair
----------------------

The first sign-off run of the working build (commit 6b8cb75, before the
second bench was in the configuration) drew a mutant in the new length
counter that no run caught: the counter cleared to 2 instead of 0 while the
strobe is low, so a strobe already high when the synchronizer settles after
an smp reset counts on and gives a T4 of 0, and that frame is echoed. The
run ``smp_reset_in_frame`` releases ``smp_rst_n`` 2, 9, 16, 23 and 26
``lrx_clk`` cycles into a good frame and checks that the frame is not
echoed, gives no measurement and leaves ``STATUS`` bit 4 at 0, and that the
next good frame is echoed with its own T4. On the mutant
(``tests/cases/strobe_length_cleared_to_two.sed``):

.. code-block:: text

   FAIL extra-bench N=24 period=8.51 test=smp_reset_in_frame: ERROR at 9656.975 ns: psync frame 1 echoes peer frame 2 (smp release 2 cycles into it), whose strobe rose before the smp release, with receive time 0

All three runs of the second bench pass at N = 16, 24 and 32 at 8.51 and
8.0 ns in the simulator (18 runs, about 9 s), and ``make
extra-bench-fails`` refuses the three undone repairs.

Layout
------

Synthesis gave 31,987 cells with 7,301 flops (release 1.5: 31,979 and
7,244 with the four count flops as spares). The spare stage placed 134
clusters (zone 33, rows 62, channel 9, fill 30), one fewer than on release
1.5's placement. The floorplan check on the placed design:

.. code-block:: text

   pass utilization over the L 56.3% (cells 789393 um2, macros 641622 um2), sized at 52%
   pass 8 chains of 912 to 913 flops (0.11% apart), 7301 of 7301 scan flops on them
   pass reach to a full cluster at most 136 um (limit 150, at _44766_ 916.3 266.5), 68 um over the 7379 cells of u_weights.u_line, u_weights.u_cordic.stage[0], u_weights.u_cordic.stage[1], u_estimator.u_normalise

Detailed routing ended with 0 router and 0 antenna violations. The routed
hold repair added 217 cells and rerouted 379 nets:

.. code-block:: text

   scene        setup_wns  setup_tns  failing   hold_wns   hold_tns  failing
   slow             0.147      0.000        0      0.145      0.000        0
   typ              0.132      0.000        0      0.139      0.000        0
   fast             0.124      0.000        0      0.065      0.000        0
   shift_fast       8.403      0.000        0      0.065      0.000        0

The SRAM clock leads came to 0.274 to 0.338 ns on the core SRAMs and
0.259 and 0.266 ns on the record SRAMs' write clocks, at slow.

The hold-area check files 715 cells of 7,687.6 um2 (0.98%): SRAM pins
4,530.6 um2, crossing 2,815.9 (all ``ctl_clk`` to ``core_clk``), shift
290.3, within one clock 43.5 and I/O 7.3 (8 cells carry no cause in their
name and are filed by their traced cause). One
cell serves shift paths from the smp tree to ctl registers, so the 206
cells that releases 1.5 and 1.6 put on ``u_smp_bridge``'s status registers
are not in this layout. The classifier itself is unchanged.

Sign-off
--------

``make signoff`` in the clean clone exited 0 after 60 minutes on 8
threads, beside other runs, with all 76 own checks passed at 8.51 and 8.0
ns:

.. code-block:: text

   SIGNOFF PASS psync: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS psync_125: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone had no lock folder beside it, so both runs marked the lock check
not applicable. Once the folder was linked, ``signoff run --only lock``
passed in the same clone under both configurations, and the release runs,
each with its own ``--out``, compared the lock and the recorded figures:

.. code-block:: text

   SIGNOFF PASS psync: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS psync_125: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run of ``psync`` ran at ffcb5a7 with the rows that ``make
signoff`` had just written to ``runs/signoff.csv``, and the one of
``psync_125`` at 7c42d21, which commits those rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
   * - workload power, 117.5 / 125 MHz
     - 26.12 / 26.66 mW
     - 26.90 / 27.46 mW
   * - setup, core register to register, slow, 8.51 / 8.0 ns
     - +0.658 / +0.148 ns
     - +0.886 / +0.376 ns
   * - setup, worst of the block (transmit window, fast)
     - +0.129 ns
     - +0.126 ns
   * - hold, worst, every corner and mode
     - +0.076 ns
     - +0.048 ns (``u_wgt`` write enable, fast)
   * - hold-repair area
     - 5,523.0 um2, 0.71%
     - 7,687.6 um2, 0.98%
   * - IR drop VDD / VSS, 117.5 MHz
     - 0.047% / 0.077%
     - 0.055% / 0.065%
   * - IR drop VDD / VSS, 125 MHz
     - 0.050% / 0.082%
     - 0.055% / 0.067%
   * - cells after synthesis, flops on the chains
     - 31,979, 7,244
     - 31,987, 7,301
   * - LVS instances and nets
     - 124,250 and 42,967
     - 124,632 and 43,604
   * - mutants, all / control
     - 28 of 30, 18 of 20
     - 27 of 30, 18 of 20 (locked bench alone and in this run)

The power rose by 0.78 and 0.80 mW. The 57 new flops sit mostly in the
smp domain and are clocked in every cycle, and the layout and its trees are
new, so the rise was not split by unit. In CI at bdf833e, with the second
bench's third run in the configuration, the mutant check caught 28 of 30
and 18 of 20.

Hand-off
--------

``make handoff`` in the clean build wrote and read back every view, and
its abstract, models and reports equal the working build's byte for byte. The
abstract LEF equals release 1.6's (``make handoff`` at c23d340 in a
separate build, whose routed DEF had release 1.5's SHA-256 14af0224...)
except for the pins' antenna figures, which follow the new routing (2,176
antenna lines against 2,071). The Liberty models agree with the block
within 4.5 ps outside the transmit window (``host_awvalid`` setup at slow),
and by up to 145.6 ps at the transmit pins, whose clock path a model cannot
see, as before. The timing contract changed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
   * - ``ctl_clk`` pin skew tolerated against ``core_clk``, either grade
     - 0.308 ns later to 0.118 ns earlier
     - 0.471 ns later to 0.227 ns earlier
   * - skew at slow, core / smp (integration report)
     - 0.445 / 0.267 ns
     - 0.482 / 0.369 ns
   * - transmit window at slow, ``ltx_frame``
     - -0.167 ns
     - -0.166 ns

The new skew range takes in the old one, so a chip set for release 1.6
keeps it. ``make equivalence-final`` in the clean build found the routed
netlist EQUIVALENT to the RTL.

Crossing entry of the reset chains
----------------------------------

The ``other`` crossing from ``u_ctl_reset_sync.chain_q[3]`` and
``u_smp_reset_sync.chain_q[3]`` now names under ``to`` the eleven
registers and synchronizers of ``u_smp_bridge`` that its reason covers.
The crossing check passed on this layout, and its table shows the entry
taking 198 crossings, every one into those eleven names (147 bits of
``status_held``, 38 of ``cfg_held``, the toggles, ``cfg_dirty`` and the
two stages of each of the four synchronizers).

What was not checked
--------------------

* The two sign-off runs of ``make signoff`` found no lock beside the clone.
  The lock was compared afterwards in the same clone and in both release
  runs, all on the same sources.
* The sign-off command runs the second bench only in its coverage and
  mutant checks, and never at a release. Its runs are held by ``make
  extra-bench`` and ``make extra-bench-fails`` in CI, and on netlists by
  nothing.
* The simulator models no metastability, so the late synchronizer
  resolutions in the plan's margins for T4 and the echo are argued, not
  simulated. No run releases an lrx reset inside the window after a good
  frame, or an smp reset with the receive handshake busy.
* ``same_element_takes`` runs with ``NCO_STEP`` and the epoch code at 0
  and does not check history words, and ``extra-bench-fails`` runs at
  8.51 ns only.
* The plan's record to weight bound at the ports has no run of its own.
* CI passed in 16 minutes at bdf833e while the clean build's sign-off run
  used the same machine, and in 19 minutes at 90d2400 with no other run.
