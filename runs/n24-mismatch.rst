Testbench mismatch at N = 24 (stall and overflow runs)
======================================================

At N = 24 the stall and overflow runs of the testbench failed in both
simulators, while N = 16 and N = 32 passed every run. We traced the first
wrong record through the RTL and the testbench's model. The RTL follows
the specification, and the model picked the wrong record. A second fault
turned up on the way: every run in the four-state simulator failed one of
the weight unit's assertions at the first reset, and ``make bench-sizes``
did not notice.

The first wrong record
----------------------

In the stall run (commit ca455d3, seed 1) the first error was::

    ERROR at 104958.085 ns: record 480 (element 0, epoch 21, gap 1, set 0): weights differ from the model
      record I -6990 Q -1714 measured 0x89cc55, state ref 0xc732 freq 0x00105f phase 0x856e8c, angle 0xbed698

and the overflow run failed the same way at record 456 (epoch 20,
100,780 ns). The port's weights were off by tens to a few hundred LSB.

Diagnosis
---------

We printed the record writer's admission at each element-0 dump, the
model's occupancy bounds at the same moment, and every record that the
estimator took. The stall run holds ``wgt_ready`` low until the FIFO is
full:

::

    65571.652 ns  writer: free 20, epoch 11 dropped    model: occupancy 239 to 240, admission undecided
    69411.652 ns  writer: free 20, epoch 12 dropped    model: occupancy 239 to 264, admission undecided
    ...
    88611.652 ns  writer: free 20, epoch 17 dropped    model: occupancy 239 to 384, admission undecided
    92451.652 ns  writer: free 76, epoch 18 admitted   model: occupancy 182 to 351, admission undecided
    104736.825 ns estimator takes element 0, gap 8, I -7023 Q -1566

    model record 408 (epoch 18): I -7023 Q -1566, gap 1 to 8
    model record 480 (epoch 21): I -6990 Q -1714, gap 1     <- chosen by the matcher

At N = 24 the FIFO takes 10 epochs (240 records) and leaves 16 slots.
During the stall four records are out of it (one at the port, three in
the reader and the weight unit), so the writer sees 20 free slots, fewer
than 24, and drops every epoch until the drain has made room. Epoch 18 is
the first admitted one, and its records carry gap 8. That is what the
plan asks for (sections Units and data flow, and Numerics, Correlator: an
epoch is admitted at its first dump only when N slots are free, and the
next admitted epoch carries the epochs since the previous one). The
interface document (section Samples and weights) says that records leave
in the order in which they were written, so after record 239 the port must
show record 408.

The model only bounds the free slots, because it does not know how many
records psync holds beyond the one at the port. It allows up to 6, which
gives 256 - (239 - 6) + 1 = 24 free slots at most, exactly N, so it could
not decide these epochs and wrote them down as optional. At N = 16 and 32
the stall fills the FIFO to 256 records (the writer then sees 4 free
slots), the model's upper bound is 8, far below N, and it decides. The matcher then took the newest
element-0 record among the optional ones, record 480, where psync had
delivered the oldest admitted one. So the model was wrong, and the RTL
right. The timing of gain, loop-state and weight-set changes played no
part: the stall and overflow runs change none of them with records in
flight, and the plan (section Estimator) and the interface document
(sections Loop state and the staging register, and Weights, the posted
write buffer and the active set) already settle them, so the interface
document is unchanged.

The four-state simulator also reported ``burst_taken_when_accepted``
failing at 829.725 ns, at the first reset, in this run and, as we found
later, in every four-state run we made at N = 16, 24 and 32. The simulator exited with 1, but
``make bench-sizes`` read only the last line of the log, which said BENCH
PASS. The assertion's ``disable iff`` skipped unknown values, but it reads
the values after the edge, and at the edge where ``quiesce`` first rises
those are known while the sampled ones are still unknown.

Fix
---

* The testbench's matcher follows write order. Among the candidates for
  a record it takes the oldest whose weights fit exactly, and falls back
  to the newest, as before, when none does (after a core reset). An
  undecided epoch whose element-0 record is passed over counts as dropped,
  unless a reset came near, and the epoch last delivered fixes the gap of
  the next element-0 record and of the rest of its epoch. Without that
  last rule a record writer that leaves dropped epochs out of the gap
  passed at N = 24.
* The weight unit's two assertions test for unknown values inside the
  property, on sampled values. No gate changes: synthesis at N = 32 gives
  29,961 cells, as at the freeze.
* ``make bench-sizes`` passes a run only when the simulator exits with 0
  as well. ``make bench-sizes-fails`` (in CI) shows the target refusing a
  record writer that leaves dropped epochs out of the gap and an
  assertion that fails while the weights stay right.

Runs before and after
---------------------

"Before" is commit ca455d3, "after" is the branch with the three fixes.
The seed sweep ran each of the eight runs with seeds 2 to 5 at N = 16, 24
and 32 in the four-state simulator. The Verilator runs at N = 24 used our
own build with the options of the sign-off command's testbench build. The
sign-off figures before are those of the whole sign-off at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Run
     - Before
     - After
   * - ``make bench-sizes``, N = 16
     - 8 BENCH PASS, each exiting with 1
     - 8 pass
   * - ``make bench-sizes``, N = 24
     - 6 BENCH PASS, each exiting with 1, stall and overflow fail
     - 8 pass
   * - seed sweep, 96 runs
     - 88 BENCH PASS, each exiting with 1, 8 fail (N = 24 stall and overflow)
     - 96 pass
   * - Verilator, N = 24, seed 1
     - stall and overflow fail (the other six not run)
     - 8 pass
   * - ``make bench-sizes-fails``
     - not there
     - both bad inputs refused
   * - sign-off bench and coverage, N = 32
     - 15 of 15, lines 99.9%, branches 99.2%
     - 15 of 15, lines 99.93%, branches 99.17%
   * - sign-off mutants, N = 32
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20, the same seven survivors
   * - synthesis, N = 32
     - 29,961 cells
     - 29,961 cells

The sign-off runs were ``signoff run signoff/psync.toml --only
bench,coverage`` and ``--only mutants``, each with its own output folder.
Not run: equivalence and the layout, which are redone later. No run
changes the loop gains or the loop state with records in flight, so the
rules for those are still checked only where the runs meet them.
