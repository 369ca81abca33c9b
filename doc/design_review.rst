Design review
=============

The plan was reviewed against the requirements alone, by working concrete
cases through it step by step, and a second reading of the plan during the
RTL work found six more cases. Each row is a fault that a case showed, with
the change made to the design, or the reason for none, and the test or run
that covers it. Tests are the testbench's runs (``+test=NAME``) and the
checks inside them.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - serious
     - With all N elements dumped in N consecutive sample cycles, records
       reached the core 1.2 core cycles apart while each needs 8 output
       cycles, so the last record of an epoch left 183 (N = 24) to 238
       (N = 32) cycles after its write, against 32.
     - Dumps are staggered S sample cycles apart (S = 9, or 11 where N is a
       multiple of 3) and the CORDICs take 14 iterations at 2 per stage, so
       the first weight leaves 24 cycles after the record's write and the
       eighth 31.
     - ``workload``, latency check on every weight. The model's dump order
   * - DR-02
     - serious
     - The loop-state read-modify-write overwrote a host write granted
       between the datapath's read and its write-back, and a 64-bit word
       written as two halves could tear.
     - The write-back uses the bit mask (phase and frequency only), a host
       commit to an element in flight waits for its write-back, and host
       access goes through a 64-bit staging register.
     - ``loop_update``, host commits in each cycle of the element's update
   * - DR-03
     - serious
     - Two history SRAMs and ``u_loop`` in one row across the top arm left
       a 142 um gap for 430 to 620 vertical signals, since Metal5 runs
       horizontally over the macros.
     - Each macro stands against a die edge or the notch's top edge with
       its pins toward the logic. The record bus leaves its channel by the
       west mouth.
     - First placement and global route, congestion at the corridor and the
       channel mouths, run record
   * - DR-04
     - serious
     - A core reset alone during a pending host write made the write's
       outcome depend on earlier transfers, and a ctl reset with a read in
       flight shifted later responses by one.
     - The ctl-to-core handshake registers are on a combined reset, window
       accesses are accepted only once the core has taken them, and an
       access caught by a core reset answers SLVERR.
     - ``reset_host``, each reset in each cycle of a window transfer and an access in the first cycle after. ``resets``
   * - DR-05
     - serious
     - Clearing a Gray pointer asynchronously let the peer capture a
       mixture of bits, so the core read 27 stale records, or 412 from a
       clean capture of 0.
     - No crossing pointer, toggle or held word is cleared while its peer
       samples it. Each crossing has a reset handshake and both sides
       restart from one agreed state. The minimum reset lengths cover the
       synchronizers.
     - ``reset_record``, smp, core and all resets at their minimum length in each cycle of a record transfer
   * - DR-06
     - serious
     - With ``wgt_ready`` low, host waits on ``u_wgt`` were unbounded, or a
       write to the active set landed part-way through a record.
     - One-entry posted write buffer answered at once and retired in an idle
       cycle. A record's 8 weights always come from one state.
     - ``stall``, writes to the active set during a stall and during a drain
   * - DR-07
     - serious
     - The record FIFO overflowed part-way through an epoch, silently losing
       elements 16 to 23 at N = 24.
     - Epochs are admitted whole, each record carries its element and an
       epoch gap, and dropped epochs are counted.
     - ``overflow``, FIFO overflow and dropped epochs, then loop state and history alignment
   * - DR-08
     - minor
     - After both panels reset, the first frame echoed sequence 0 and time
       0, which the peer took as a measurement.
     - Echo-valid bit, set only by a good frame received since the reset.
     - ``link``, link resets alone and together, first exchange after them
   * - DR-09
     - minor
     - An asynchronous core reset during a host weight write could move
       WEN or ADDR at the clock edge and corrupt a stored word.
     - SRAM pin registers take a synchronous clear (see also DR-16).
     - ``reset_host``, core reset in each cycle of a weight write, then read back
   * - DR-10
     - serious
     - The locked ceiling of 64,000 cells lets synthesis hold far more than
       the plan.
     - None. The planned 32,000 is what N is set against, and the ceiling is
       twice that because synthesis settings alone move the count by half.
     - Cell count at the first synthesis, run record
   * - DR-11
     - serious
     - The stacked record pair, ``u_loop`` and ``u_wgt`` left too little
       room for the estimator and rotation in the top arm's right half.
     - ``u_loop`` on the top edge, ``u_wgt`` on the right edge, 20 um halos,
       the host region as overflow.
     - First placement, region densities, run record
   * - DR-12
     - minor
     - The side length assumed 7.6 um² per logic cell once every flop is a
       63.5 um² scan flop.
     - The side is derived from the netlist with each flop counted as its
       scan equivalent.
     - Outline derivation in the floorplan script, at RTL freeze
   * - DR-13
     - minor
     - SRAM clock-to-output reaches 6.7 ns and input hold 0.85 to 1.05 ns at
       the slow corner, so a 0.3 ns clock lead leaves input hold to repair
       there.
     - Figures corrected. SRAM-pin hold is counted at the slow corner in
       the hold report.
     - Hold-repair report by cause
   * - DR-14
     - minor
     - Setting N nearest 32,000 cells picks N = 32 on the plan's estimate
       after the floorplan was sized for 24.
     - None to the rule. N is set at the first synthesis and the outline
       follows at RTL freeze.
     - First synthesis counts, run record
   * - DR-15
     - serious
     - At bring-up ``wgt_ready`` is low until the host enables the
       consumer. The weight reads stopped part-way through a record, so
       ``u_wgt`` was not idle, a posted weight write did not retire and the
       next write got no response.
     - A record is taken only when all 8 of its weight reads can be issued
       as one burst and held whatever ``wgt_ready`` does
       (``rot_can_accept`` and the 18-word line buffer). A stall stops the
       core side between records and leaves ``u_wgt`` idle.
     - ``stall``, ``wgt_ready`` low from the start while the weights are loaded
   * - DR-16
     - serious
     - An asynchronous reset assertion could change SRAM pin register
       inputs, or the ctl-to-core handshake, near a clock edge, corrupting
       another element's stored word or upsetting the AXI side.
     - Reset assertion is synchronous too. A domain's raw reset feeds only
       its synchronizer chain, whose ``quiesce`` output blocks SRAM enables
       and handshakes one cycle before the rest of the domain is cleared.
     - ``reset_host`` and ``reset_record``, resets at their minimum length in each cycle of a transfer
   * - DR-17
     - serious
     - During a long drain a weight-set change at an epoch boundary could
       overtake a write that was answered but still posted, so an old weight
       was streamed for up to nine epochs.
     - The set changes only at an epoch boundary where the posted buffer
       holds no write accepted before the request.
     - ``stall``, set change right after an acknowledged write with many epochs queued
   * - DR-18
     - serious
     - A 5-bit epoch tag taken modulo 32 gave a wrong gap after a stall of
       more than 31 epochs, and the loop predicted across it.
     - The gap counts epochs since the last admitted one and saturates at
       31, and at 31 the estimator reloads the loop phase from the
       measurement.
     - ``overflow``, stalls longer than 31 epochs with large loop frequencies
   * - DR-19
     - serious
     - After a one-way link failure a stale echo kept being sent, and 2,048
       frames later it matched a reused 11-bit sequence number, giving a
       false offset of 32,768 cycles.
     - Each received frame is echoed in one transmitted frame only.
     - ``link``, one-way failures longer than 2,048 frames each way
   * - DR-20
     - serious
     - The plan's throughput figure divided by the cycles up to the first
       cycle with ``wgt_valid`` low, so it read 1.0 for any design.
     - The figure counts all cycles from the release until the last weight
       of the records waiting at the release is accepted, cycles with
       ``wgt_valid`` low included (plan, section Weight throughput).
     - ``workload``, ``FIGURE weights_per_cycle``


Release 1.1
-----------

The change for release 1.1 (plan, section Release 1.1: loop settings that
apply to whole epochs) was reviewed against the requirements, the plan and
the interface document of release 1.0 as built, with cases worked cycle by
cycle in ordinary operation, at limits, resets and stalls, and against the
budgets. The budgets held: the record-to-weight latency gains no stage, the
ctl-to-core paths get shorter, and the scan chains stay within 2% of each
other.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-21
     - serious
     - In a drain, element 31 of epoch E is taken at T and element 0 of
       E+1 at T+8. A copy loaded at that take is read by element 31's
       second filter cycle at T+9 with E+1's gains, so every drain after a
       gain write split the epoch.
     - Each record takes its settings from the copy at its state capture
       (take + 3 or + 4) into ``enable_q``, ``advance_q`` and 8 gain
       registers, and the filter reads those.
     - ``loop_writes``, write offsets swept across an epoch during a drain
       after a stall
   * - DR-22
     - serious
     - Element 0's take loads the copy and sampled ``loop_enable`` at the
       same edge, so with the loop enabled together with run, element 0 of
       the first admitted epoch (gap 31) was neither reloaded nor written
       back and stayed out of step for several epochs. Clearing
       ``loop_enable`` split an epoch the same way.
     - Nothing reads the settings at the take. The record's capture reads
       the copy that its own take loaded.
     - ``loop_epochs``, loop_enable set with run and the first admitted
       epoch checked element by element
   * - DR-23
     - serious
     - Clocking the copy from a gated leaf of the estimator gives it no edge
       at a take (capture gate) or during a core reset (normaliser gate), so
       it never loads. Adding its loads to an existing leaf moves the clock
       of release 1.0 registers outside the change's hold repair.
     - New leaf buffers under ungated core_clk nets of the estimator's tree.
       No release 1.0 register changes leaf.
     - Sign-off of the change (slack, clocks), the own clock-skew check and
       the frozen check of the clock tree's existing sinks
   * - DR-24
     - minor
     - The routed database is filled (85,702 fill cells), so new cells have
       no free sites, and legalising the whole block can move release 1.0
       cells.
     - Fill is removed in one window beside the loop filter, every release
       1.0 instance is locked while the new cells are legalised, and the
       window is filled again. The check of frozen placement does not count
       fill.
     - Sign-off of the change: frozen placement, goal cells_moved = 0
   * - DR-25
     - minor
     - A ctl reset alone after an element-0 take no longer stops write-back
       at once, so the reset run's model failed, and a host that clears
       ``loop_enable`` and commits a word could see it overwritten by a later
       record of the same epoch.
     - The epoch rule is stated in the interface document's loop-state and
       reset tables, the host waits for ``STATUS`` bit 5 to fall before a
       commit, and every run's model applies the rule.
     - ``loop_epochs`` (ctl and core resets inside an epoch), ``resets``
       and the loop-state runs with the release 1.1 model
   * - DR-26
     - minor
     - Three gain bits are held inverted on anonymous nets in the routed
       netlist, so a change that looks for them by register name finds
       nothing, and one that assumes true polarity turns kp 2 into 0.
     - The layout stage finds the settings through their register
       instances and takes each register's polarity from the register
       record.
     - Equivalence of the changed netlist with the patched RTL's synthesis



Release 1.2
-----------

The power recovery of release 1.2 (plan, section Release 1.2: power
recovery in the correlator) was reviewed against the requirements and the
whole plan, with cases worked through ordinary operation (interleaved
samples, staggered dumps, records to the core), limits and mode changes
(N = 16 and 32, sample gaps, ``tone_first``, a dump on a gap, each reset
alone and in mid-traffic, scan shift through gated entries, the switch
between func and shift) and the budgets. The function held in every case
worked, as did the gate enables' timing, shift through the entry gates,
area, cell count and chain balance.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-27
     - serious
     - With the bank read through a one-hot select of five levels (each
       pointer bit on 80 selects) in front of the 40-bit adder, and the sum
       fanned out to all 32 entries, the smp path at the slow corner grew
       by 1.4 to 2.1 ns against about 1.5 ns of slack.
     - The entry after the visited one is read one counted sample ahead
       into an 80-bit operand register, reset with the bank. That entry was
       last written N - 1 counted samples earlier, so the read never meets
       a write in flight, and the select and the adder sit in different
       cycles.
     - Routed smp setup at the slow corner, the bank's paths listed in
       runs/power-1.2.rst. The locked testbench at N = 16, 24 and 32
   * - DR-28
     - serious
     - The power estimate counted the 31 idle entries as free. With their
       clock held low, each idle flop's input latch still follows the write
       bus, about 0.02 pJ per D transition in the kit's typical table, about
       2 mW over 2,480 flops, with 0.5 mW more in the 80 bus nets. The
       30 mW goal then had about 1 mW of margin.
     - The derivation takes the idle flops' data-side power from the kit's
       table, and the write bus is gated by group of 8 entries, so that only
       the visited entry's group sees the sum.
     - The sign-off goal on ``power_mw``. Power by unit before and after in
       runs/power-1.2.rst
   * - DR-29
     - minor
     - The ring's 2,560 flops were called a third of the smp tree's sinks.
       They are 63% of its 4,066.
     - Figure corrected. The tree saving is taken from the baseline's smp
       tree power below the ring's gate.
     - Power by unit, with each unit's share of the tree, in
       runs/power-1.2.rst
   * - DR-30
     - minor
     - The plan asked for gated and ungated smp sinks to be balanced, and
       also expected paths into the bank to lose hold by the gate's delay,
       which would have been skew beyond the 42 ps left under 0.6 ns.
     - The tree builder builds through the entry gates and absorbs their
       delay. The own skew check counts every gated sink at the slow and
       fast corners. The hold note was dropped.
     - Own clock-tree check per domain at every corner. Hold report by
       cause
   * - DR-31
     - minor
     - After release 1.1 was folded into the sources, ``make signoff`` would
       still have built release 1.0 and applied patches that no longer
       apply, against a frozen table of a database that is no longer built.
     - The fold removed the change's patches, layout stage, sign-off
       configuration, frozen table and make targets. Releases 1.0 and 1.1
       are rebuilt from their release commits.
     - A clean ``make signoff`` after the fold. The README's releases table

Release 1.3
-----------

The plan for release 1.3 (plan, section Release 1.3: testbench at any core
period, the ID's version and SRAM leads) was worked through with cases at
both core periods (8.51 and 8.0 ns) and at N = 16, 24 and 32, and against
the SRAM timing budgets. Four findings follow. The budgets were then
measured where a run could do so: with every lead inside 0.25 to 0.35 ns
the skew at the slow corner is 0.360 ns (core) and 0.379 ns (smp), the
SRAM read paths keep 1.32 ns or more of setup at 8.51 ns (1.32 - 0.51 =
0.81 ns at 8.0 ns on the same layout, by arithmetic), the hold repair covers the SRAM input
pins, and the ``resets`` run passes at 8.0 ns with the 8-cycle core reset.
No layout was timed at 8.0 ns. The SRAM read setup of about +0.7 ns there
with a 0.25 ns lead is an estimate from the SRAM timing section, not a
run.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-32
     - serious
     - At a core period of 8.0 ns with ``smp_clk`` at exactly 10.0 ns, an
       epoch is a whole, even number of core cycles (480 at N = 24,
       L = 16), so every element-0 take falls on one ``ctl_clk`` phase.
       Host writes land on ctl edges, so they reach only one parity of
       offsets, and ``loop_writes`` fails with offsets missed even when its
       epoch length is computed from the periods.
     - The sample clocks run 500 and 300 ppm off 10.0 ns (9.995 and
       10.003 ns), ``loop_writes`` places its writes from the takes that it
       measures at the weight port and counts offsets by the take's ctl
       phase, and its coverage check fails the run on a missed offset or a
       phase with no take.
     - ``loop_writes`` at N = 16, 24 and 32 and core periods of 8.51 and
       8.0 ns (``make bench-sizes``). ``make bench-phase-fails`` (the take's
       phase held) and CI's ``make bench-fast-grade``
   * - DR-33
     - minor
     - Version 1 of ``ID`` covers both the record rule (release 1.0) and
       the epoch rule (1.1 and 1.2), so a driver cannot rely on it.
     - ``ID[15:8]`` reads 2 from release 1.3. The interface document's
       version table says what each version means and how software tells
       the two rules apart on a version 1 block, or waits for ``STATUS``
       bit 5 to fall, which is harmless on 1.0.
     - Every run reads ``ID`` and checks code, version and N
   * - DR-34
     - minor
     - Moving a lead buffer to another tree net changes the load on two
       tree nets and reroutes a net that clocks registers, so the domain's
       mean and the other leads move after they were measured.
     - Each pass of the lead stage is a session of its own that extracts
       and measures every lead and mean afresh, and moves any lead outside
       the window again. The run record quotes the last pass.
     - Stage ``11_sram_lead`` (report ``sram_lead.rpt``), the own clock
       tree check at every corner, runs/release-1.3.rst
   * - DR-35
     - minor
     - The mutant item expected a survivor that a port can show, although
       the plan argues that none can.
     - The outcome of each of the three survivors is stated with the
       probes that were run (plan, section Mutants that no port shows).
     - Each mutant beside the original design in 90 runs (zero and random
       starts, N = 16, 24 and 32, resets in each cycle of its crossings)
       and on the sign-off command's own netlists, listed in the plan. The
       mutant check of every sign-off run

Release 1.4
-----------

The plan for the 125 MHz grade (plan, section Release 1.4: a 125 MHz grade)
was read against the requirements, the whole plan, the specification and
constraints of release 1.3 as they landed, and the sign-off command's help
on benches and timing. Cases were worked at 8.0 ns in ordinary operation,
at resets, at N = 16 to 32 and under backpressure, and against the budgets.
Seven findings follow. The rest held: records reach the core at least
11.25 core cycles apart at 8.0 ns against the 8 that a record needs, the
Gray pointer's bound of one core period still leaves the eighth weight at
32 after a late capture, the 8-cycle core reset still restarts the record
writer and reader, the synchronizers keep about 7 ns of resolution time,
and hold, skew, insertion and the chains do not depend on the period.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-36
     - serious
     - The sign-off bench adds ``+period_ns`` from the first clock of the
       design file, ``core_clk`` at 8.51 ns, and both configurations read
       the same design file and modes. The 125 MHz configuration's bench,
       gate-level runs, throughput figure and power would all have run at
       8.51 and 17.02 ns, and its design check, which asks only that some
       run applies the file's period, would have passed.
     - Each configuration names its own design file and modes.
       ``design_125.json`` is ``design.json`` with ``core_clk`` at 8.0 and
       ``ctl_clk`` at 16.0 ns, written from the 125 MHz limits by
       ``flow/design_grade.py``, and each mode's ``CORE_PERIOD`` sets the
       SDC.
     - ``make design-grades``, and ``make design-grades-fails`` (a copy with
       ``ctl_clk`` at 17.02 ns). CI's ``signoff-function`` running the
       design and bench checks of ``signoff/psync_125.toml``. ``make
       signoff`` running ``signoff/psync_125.toml``
   * - DR-37
     - serious
     - The integration notes at the head of the main line were 222,219
       lines long, with a copy of their last paragraph before every
       character, so the notes that the hand-off must extend with an SDC by
       grade could not be read. Nothing in CI built the documents.
     - The release 1.3 text was recovered from the corrupted file by
       removing the copies of the closing paragraph, and read whole. The
       README, every document and every run record are built with warnings
       as errors.
     - ``make docs`` and ``make docs-fails`` (the corrupted copy, refused
       with the parser's block quote warning), the first two steps of
       ``make ci``
   * - DR-38
     - minor
     - The weight port's budget at 8.0 ns was taken less the tree's
       insertion, although port budgets count from the clock's mean
       arrival. The plan also held ``wgt_ready`` to one level of logic,
       while it already runs through the pipeline's advance into the line
       buffer's counts and into clock-gate enables.
     - The budget is 8.0 - 4.3 - 0.25 = 3.45 ns (3.96 ns at 8.51 ns) and
       the one-level rule is dropped. The corner reports list
       ``wgt_ready``'s worst paths and the paths into the clock-gate
       enables.
     - ``make corner-reports STAGE=7_detail_place`` at 8.0 ns. The port
       budgets in ``make signoff``'s runs of ``signoff/psync.toml`` and
       ``signoff/psync_125.toml``
   * - DR-39
     - minor
     - The plan quoted +0.141 ns as the core's worst slack at slow, but
       that is the transmit window's, in the smp domain. It also kept the
       AXI budget as it was, although 2 x 8.0 - 7.7 - 0.5 leaves 7.8 ns
       inside the block where 17.02 ns left 8.82.
     - Both restated (plan, sections Budgets by grade and Release 1.4).
     - Setup of every clock and the port budgets in ``make signoff``'s runs
       of ``signoff/psync.toml`` and ``signoff/psync_125.toml``
   * - DR-40
     - minor
     - Figures typed for 8.51 ns remained in the specification (clock
       table, crossing bound, SRAM reads), in the interface document (clock
       rate, reset lengths in ns and cycles) and in the benches of the own
       scan shift and reset checks, which would have run at 8.51 ns for
       both grades.
     - Each figure is given for both grades or derived from the period.
       The SDC derives every bound from ``CORE_PERIOD``, and the own
       checks' benches require ``+period_ns`` and run at the core period
       of each grade's design file.
     - ``make own-checks`` in ``make signoff``, whose scan shift and reset
       simulations run at 8.51 and 8.0 ns. ``make docs``
   * - DR-41
     - minor
     - The plan spoke of a 2:1 multicycle between ``core_clk`` and
       ``ctl_clk``, which the constraints do not have. A multicycle added
       on that wording would have given the paths launched at the core
       edge between two ctl edges 16.0 ns where they have 8.0 ns.
     - The wording is removed. Every path between the two clocks is timed
       in one core period without an exception (plan, section Clocks,
       resets and modes).
     - The functional SDC, whose only multicycles are the transmit
       window's, in ``make signoff-early`` in CI and in ``make signoff``
       for both configurations
   * - DR-42
     - minor
     - The plan bounded the faster grade's power by scaling the core and
       ctl shares of release 1.3's 26.45 mW by 8.51/8.0, to 28.1 mW, which
       holds only for release 1.3's netlist and not for a layout made at
       8.0 ns.
     - Each configuration measures its power from its own workload run at
       its own periods against the 30.0 mW goal, which both carry.
     - The ``power_mw`` goal in ``make signoff``'s runs of
       ``signoff/psync.toml`` and ``signoff/psync_125.toml``

The covering runs all passed on release 1.4's sources (run record Release
1.4): a clean ``make signoff`` of commit 30773b4 gave SIGNOFF PASS under
both configurations, with 26.31 mW at 117.5 MHz and 26.86 mW at 125 MHz
and every own check at both core periods, and both release runs passed.
``make ci`` on a clean clone of commit 537f108, which runs the document,
design-file, 125 MHz bench and early checks, passed in 18 minutes.

Release 1.5 plan (spare cells)
------------------------------

The plan's section on spare cells was read against the requirements, the
release 1.4 flow and floorplan, and the sign-off command's notes on spares
and metal-only changes, with one geometry script on release 1.4's
floorplan and no flow run.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - Spares made before scan stitching have their flops taken as scan
       flops (tied data looks like a synchronizer's first stage, which
       stops the stitch). Made after it, the floorplan and chain-balance
       checks count 7,514 scan flops against 7,244 on the chains and fail.
     - The spare stage runs after stitching and before detailed placement.
       Both checks leave ``spare_*`` out of the count and fail on a spare
       flop on a chain.
     - ``make check-floorplan`` and ``make check-floorplan-fails`` in CI,
       ``make chain-lengths-fails`` with the own checks
   * - S2
     - serious
     - A 200 um square grid leaves points 200 um from every cluster, misses
       most SRAM channels, and measured straight through the macros.
     - Staggered rows with steps fitted to the core, a cluster every
       300 um along each channel, fill where a point is lost, and reach
       measured as routable distance around macros and the notch.
     - The reach line of ``make check-floorplan`` in CI
   * - S3
     - serious
     - A used spare flop clocked from the nearest leaf breaks the fanout
       limit of 8, may sit behind a clock gate or load an SRAM lead net.
     - Only ungated, non-lead leaves with fewer than 8 sinks count; a second
       ``buf_4`` per cluster clocks a flop from an upstream net otherwise.
     - ``make spare-report`` on the routed block
   * - S4
     - serious
     - One tie cell per cluster drives 37 inputs against a fanout limit
       of 8.
     - Five tie-low and one tie-high cells per cluster, no tie net above
       8 loads.
     - The tie line of ``make check-floorplan`` in CI
   * - S5
     - serious
     - At 150 um a spare gate costs about 0.45 to 0.5 ns at slow, more than
       the core's +0.202 ns at 8.0 ns in the CORDIC's first stage.
     - Half step (64 um) and a reach of 75 um over the weight line, the
       CORDIC's first two stages and the normaliser.
     - The reach line of ``make check-floorplan`` in CI
   * - S6
     - minor
     - The pin keep-outs and the transmit corridor were not objects in the
       flow.
     - The stage derives its keep-out boxes by query (halos, blockages,
       pin groups, the transmit group's box) and prints them.
     - The stage's report ``spare_plan.rpt``

The placed design of commit 01067af passes every line of the floorplan
check, and the check refuses both bad placements. Two faults came out of
the layout itself, not the plan. The SRAM lead stage did not converge on
the routed block with the spares, since no buffer size brought one long
lead inside its window, and a slide of the buffer along its wire was added
(plan, section SRAM leads beside the spares). The chain-balance check's
trace stopped at inverter pairs on shared scan Q nets in the release
build, and now follows inverters (run record Release 1.5: spare cells).
S3's report also offered the transmit group's own leaf until 8881c2d.
Release 1.5 is signed off at both grades on the layout of 088f832.

Release 1.6 plan (STATUS bit 5 with the correlator stopped)
-----------------------------------------------------------

The plan's section on the metal-only change (plan, section Release 1.6:
STATUS bit 5 with the correlator stopped) was read against the
requirements, the whole plan, release 1.5's RTL of the estimator, host,
smp bridge, dump scheduler, correlator, record writer and FIFO, the
interface document, the integration notes on spare cells and the own
checks, with cases at stop, in drains, at resets and with ``smp_clk``
stopped. Nothing was run for the review. The rest held: the new terms come
from ctl registers and core synchronizer outputs so no crossing is added,
and the locked testbench's expectations (bit 5 high while stopped, ``ID``
version 2) change only in the patched copy. The review took the frozen table
with every used spare under ``except`` to pass for a correct change; the
sign-off command refuses except names that match no change, so the table
names only the spares on the clock tree (release record of 1.6). The
covering runs below were run on the change and are recorded there.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 32 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - serious
     - The dump scheduler registers a dump at the smp edge that takes run 0,
       and the acknowledge toggles at that edge too. At N = 24 and 125 MHz,
       with the previous record captured 36 ns after the edge, the
       handshake, an empty FIFO and an idle estimator all hold from about
       36 to 78 ns after it, before that record shows at the read side. A
       gain write then loads the copy, bit 5 falls, and the
       record is filtered with the new setting, which splits the epoch.
     - The copy follows only when a count of core cycles with the block
       seen stopped has reached 12, which covers the dump-to-pointer
       pipeline at both grades at the worst phase with one extra resolution
       cycle per synchronizer (interface document, section Loop settings
       while stopped).
     - The stop runs of the patched testbench (``loop_stop``, which the
       listed run ``loop_epochs`` also runs): stops at each smp offset
       around a dump and gain writes after the dumped record reached the
       FIFO, passing at N = 16, 24 and 32 and both core periods;
       ``make metal-bench-fails`` sees a 2-cycle wait refused with a split
       epoch
   * - M2
     - serious
     - The RTL has no FIFO empty net, and the pointer compare is wrong both
       ways. In a drain after a stall the last record waits in the output
       register with the pointers equal, and the same holds for two cycles
       at every landing read. After an smp reset with run 0 the writer's
       pointer returns to 0 while the read pointer stays, so the FIFO never
       reads empty and bit 5 never falls.
     - The read side is idle when no SRAM read is issued or about to be
       issued, no read is landing and no record is in the output register.
       No read is issued while the writer is down or the pointers are
       equal. The estimator is idle when no record lies between its take
       and its state capture.
     - The stop runs: 4 stops in a drain after a ``wgt_ready`` stall, and
       an smp reset while stopped with bit 5 required to fall;
       ``make metal-bench-fails`` sees a read side that is idle with a
       record in its output register refused. A mutant with ``sram_read``
       left out of the idle term survives (release record of 1.6)
   * - M3
     - minor
     - With ``smp_clk`` stopped after run is cleared, the handshake never
       completes and the writer is never seen down, so bit 5 never falls.
     - The interface document states that the rule needs ``smp_clk``
       running, as the configuration handshake does.
     - The interface document's statement (section Loop settings while
       stopped). No test
   * - M4
     - minor
     - The hold-area check counts only cells named as hold buffers and
       leaves every ``spare_*`` cell out, and the chain-length check takes
       every spare flop for an unused one off the chains, so spares used
       for hold or for the count would pass unreported.
     - The chain-length check lists used spare flops by name as functional
       flops off the chains. The hold-area check counts a spare used for
       hold as a hold cell, by cause.
     - ``make metal-own-checks`` on the changed layout at both core
       periods, and ``make chain-lengths-fails hold-area-fails``, which
       see a used spare flop on a chain and spares on ``metal_hold_`` nets
       over the budget refused
