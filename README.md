# Genil-PSYNC

psync is the panel phase synchronizer of a satcom gateway panel controller.
It correlates every antenna element's samples against a shared reference
tone, runs a second-order phase loop per element, rotates the panel's
nominal beam weights by each loop's residual phase and streams the
corrected weights out at one per core cycle. A 48-bit sample counter and a
two-way exchange with the neighbouring panel give the host the link delay
and the time offset between panels. It is one flat block in IHP SG13G2 at
117.5 MHz with eight SRAMs, four functional clocks and full scan, built
here from RTL to layout with N = 32 elements.

![Routed layout of release 1.3](doc/images/routed.png)

## Releases

| Release | Commit | Change | Rebuilt by |
|---|---|---|---|
| 1.0 | bcbfc3e | first release | `git checkout bcbfc3e && make signoff` |
| 1.1 | 101cfe2 | loop settings apply to whole epochs, made as a functional ECO on release 1.0's routed database (runs/eco-1.1.rst) | `git checkout 101cfe2 && make signoff`, which builds release 1.0 and then the ECO |
| 1.2 | 4be5bed | power recovery in the correlator: the accumulator ring becomes a clock-gated bank, and five rarely loaded register groups get clock gates | `git checkout 4be5bed && make signoff` |
| 1.3 | this checkout, figures from 3c11b0d | testbench at any core period, `ID[15:8]` reads 2, SRAM clock leads set on the routed block | `make signoff` |

Release 1.3 prepares a faster grade of the block without changing a
latency, a port's timing or the function in cycles (plan, section Release
1.3; runs/release-1.3.rst). The testbench now runs at any core period: its
sample clocks run 500 and 300 ppm off 10.0 ns, as the asynchronous clocks
that they are, and `loop_writes` places its writes from the element-0 takes
that it measures, so all twelve runs pass at core periods of 8.51 and
8.0 ns at N = 16, 24 and 32. `ID[15:8]` reads 2 from this release, and the
interface document says what each version means to software. A new layout
stage measures each SRAM clock pin's lead with extracted wires after
routing and moves any lead buffer outside 0.25 to 0.35 ns. On this layout
it took the core skew at the slow corner from 0.460 to 0.360 ns (release
1.2: 0.578 ns).

Release 1.3 is signed off. A clean clone of commit 3c11b0d with an empty
build folder gave SIGNOFF PASS in `make signoff`, with the power goal met
and every own check passing, and again in the release run
(`signoff run signoff/psync.toml --release`); `make handoff` in the same
build wrote and read back the hand-off views, and `make equivalence-final`
found the routed netlist equivalent to the RTL. Later commits change only
documents and run records. Every figure below comes from that build, but
for the runs at N = 16 and 24 and at 8.0 ns, which come from `make
bench-sizes` and the CI run.

| Target | Specification | Release 1.3 | Release 1.2, where it differs |
|---|---|---|---|
| Workload power (project's goal) | at most 30.0 mW (plan, section Release 1.2) | 26.45 mW | 26.77 mW |
| Size | about 32,000 cells (ceiling 64,000) | 31,650 cells after synthesis | 31,747 |
| Setup, slow corner, 5% OCV | core 8.51, ctl 17.02, smp and lrx 10.0 ns | worst slack +0.127 ns (transmit window, fast), +0.141 ns at slow | +0.133, +0.167 |
| Hold, every corner, both modes | 0 ns with 50 ps uncertainty | worst +0.061 ns (func and shift, fast, an SRAM input pin) | +0.070 |
| Hold-repair area, by cause | under 8% of cell area | 5,477.7 um2 in 511 cells, 0.70%, by traced cause: shift 152, crossing 1,250, SRAM pins 4,075 | 6,983.6 um2 in 617 cells, 0.89% |
| SRAM clock leads (plan, section Release 1.3) | 0.25 to 0.35 ns at slow, set on routed wires | 0.288 to 0.344 ns after the hold repair | up to 0.445 ns, set at the tree |
| Skew / insertion per domain (own check, every gated sink counted) | 0.6 ns / 2.7 ns | worst skew 0.379 ns (smp, slow), core 0.360 ns; worst insertion 1.200 ns (core, slow) | 0.578 ns (core), 1.346 ns |
| Scan chains (own checks) | 8, lengths within 5% | 8 chains of 905 to 906 flops (0.11%), each shifted through in simulation | |
| Link transmit window at the pins | data within 0.4 ns of ltx_clk | window slack at least +0.118 ns at every corner; data 0.06 to 0.17 ns ahead of the clock | +0.126 ns |
| Static IR drop per rail | under 3% | 0.047% / 0.049% at 26.45 mW | 0.042% / 0.053% |
| Throughput | 1.0 weight per core cycle | 1.0 over every backlog of the workload run | |
| Record to weight latency | every weight within 32 core cycles | 31.99 core cycles at most, as the testbench measures it from the pins (record writes now fall off the core clock's grid) | 32 |
| Pins to timestamp | 4 sample cycles on transmit, 6 on receive | 2 and 3 in the workload and link runs, also at N = 16 and 24 | |
| Loop settings against records | one setting per epoch | every offset of the epoch met with both kinds of write, on both ctl phases, at N = 16, 24, 32 and core periods 8.51 and 8.0 ns; 1,760 records checked at N = 32 | 1,792 records, 8.51 ns only |
| Testbench | every run at N = 16 to 32 | 12 runs pass at N = 32 (sign-off bench and gate-level runs on both netlists), and at N = 16, 24 and 32 at 8.51 and 8.0 ns in the simulator | 8.51 ns only |
| Coverage | 90% of lines and branches | 99.93% of lines, 99.18% of branches | |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | |
| Outline | frozen with the RTL, 3,388,700 to 3,388,800 um2 | 1,840.86 um square box (3,388,766 um2) with the 920.22 by 922.32 um notch, unchanged | |
| DRC and LVS | no marker | 0 markers (862 rules, main and extra, in `make signoff`), LVS clean | |
| Liberty models against the block (hand-off) | a few ps | within 4.8 ps outside the transmit window, 144.5 ps at the transmit pins, whose clock path a model cannot see | within 6.3 ps, 144.4 ps |

## What is closed and what is open

Open, and listed in signoff/pending as a row of the project's own: three
mutants of the sign-off draw survive that no port can show. `make
mutant-probes` runs each beside the original design from zero, ones and
random starts, on the RTL at N = 16, 24 and 32 and on synthesized netlists,
with resets in each cycle of its crossings and `scan_mode` raised around a
ctl reset, and no output differed in its 592 runs (plan, section Mutants
that no port shows). Both mutant bars are met.

Known weaknesses, not failures: no layout has been timed at the faster
grade's periods, and the testbench ran at 8.0 ns only in the simulator,
not in the sign-off bench or at gate level; the lead stage predicts a new
tap's lead from a fit that came 0.02 ns late to 0.05 ns early, so another
layout may need more passes; `STATUS` bit 5 falls only at an element-0
record, so with
the correlator stopped it stays high although no record is left to write
back (the interface document tells the host what to do); power is
measured at the typical corner over one workload run, without glitches,
and the workload runs the sample clocks 0.05% off their signed-off
period; no test patterns exist for the clock gates beyond the scan shift;
the release run skips the kit's extra DRC rules for a block of this size,
which the `make signoff` run ran and passed; the own checks' timing
session extracts with the platform's rules, not sign-off's, so its slacks
are not quoted.

The block is delivered without metal fill and signed off without the
kit's density rules. Those rules are global over a chip and need Activ,
GatPoly and TopMetal2 fill, which the chip inserts over the whole die, this
block included, and TopMetal2 is the chip's layer. The integration notes
(doc/integration.rst, section Outline, notch and fill) say what the chip's
fill must cover over the block and how the abstract allows it.

## Using it

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design, testbench, coverage and
mutant checks on the sources, the testbench at N = 16 and 24 in the
simulator and at N = 24 with an 8.0 ns core (and its refusal of three bad
inputs), the refusal by the transmit timestamp check of frames with an old
T1, then synthesis, floorplan, power grid, scan
insertion, placement and scan stitching, the floorplan and scan check (and
its refusal of a bad placement), the equivalence check of the placed
netlist against the RTL, and the early sign-off of the constraints on the
placed design. On a clean clone of ac1a0ba with an empty HOME, `.ci/run`
passed in 16 minutes.

`make signoff` rebuilds the block from a clean checkout to GDS (51 minutes
on 8 threads at 3c11b0d, with other runs sharing the machine) and runs
the whole sign-off command with `--record` and then the project's own
checks (`make own-checks`: scan shift through every chain, a four-state
reset run, chain balance, clock skew and insertion, link transmit skew and
hold-repair area by cause). `make handoff` writes the hand-off views
(abstract LEF, Liberty for both modes at the slow and fast corners, SPEF,
netlist, an SDC for each mode and corner with every value resolved, and
GDS) into build/handoff/, with reports of the hold repair by cause, of the
models against the block and of the figures in the integration notes, and
reads the views back.

`make mutant-probes` runs the survivors of the mutant draw beside the
original design and fails if an output differs (41 minutes on 4 threads,
outside CI), and `make mutant-probes-fails` shows it failing on a mutant
that the testbench catches and on a run that times out.

The project needs the installed `signoff` command, which is its sign-off:
only a run that ends in SIGNOFF PASS signs the block off. The synthesis,
place-and-route, simulation and equivalence tools, their versions, and
which of them runs each step are listed in [tools/README.rst](tools/README.rst).
It also needs OpenROAD, Verilator, KLayout and the IHP SG13G2 kit under
`$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `psync` |
| model/ | bit-exact reference models and the testbench's vector generator |
| tb/ | the self-checking top-level testbench |
| constraints/ | SDC for the func and shift modes |
| flow/ | one script per layout stage |
| tools/ | the tool layer: synthesis script, make include, equivalence job |
| signoff/ | sign-off configuration, the specification's limits, pending items |
| doc/ | specification (plan), interface, integration notes, design review |
| runs/ | the runs table and a record of each run that decided something |
| tests/cases/ | inputs written by the project for its own checks |
