# Genil-PSYNC

psync is the panel phase synchronizer of a satcom gateway panel controller.
It correlates every antenna element's samples against a shared reference
tone, runs a second-order phase loop per element, rotates the panel's
nominal beam weights by each loop's residual phase and streams the
corrected weights out at one per core cycle. A 48-bit sample counter and a
two-way exchange with the neighbouring panel give the host the link delay
and the time offset between panels. It is one flat block in IHP SG13G2
with eight SRAMs, four functional clocks and full scan, built here from RTL
to layout with N = 32 elements, in two grades from one layout: core_clk at
117.5 MHz (8.51 ns) and at 125 MHz (8.0 ns), with ctl_clk at half of it.

![Routed layout of release 1.4](doc/images/routed.png)

## Releases

| Release | Commit | Change | Rebuilt by |
|---|---|---|---|
| 1.0 | bcbfc3e | first release | `git checkout bcbfc3e && make signoff` |
| 1.1 | 101cfe2 | loop settings apply to whole epochs, made as a functional ECO on release 1.0's routed database (runs/eco-1.1.rst) | `git checkout 101cfe2 && make signoff`, which builds release 1.0 and then the ECO |
| 1.2 | 4be5bed | power recovery in the correlator: the accumulator ring becomes a clock-gated bank, and five rarely loaded register groups get clock gates | `git checkout 4be5bed && make signoff` |
| 1.3 | 3c11b0d | testbench at any core period, `ID[15:8]` reads 2, SRAM clock leads set on the routed block | `git checkout 3c11b0d && make signoff` |
| 1.4 | 30773b4 (figures), 1feff56 (last commit of the release) | a 125 MHz grade: the layout is made at 8.0 ns and signed off at 117.5 and 125 MHz | `git checkout 1feff56 && make signoff` |
| 1.5, not made yet | this checkout | spare cells for metal-only changes, nothing else the chip sees | `make signoff` stops at the SRAM lead stage (below) |

Release 1.5 adds 135 clusters of spare cells, 3,105 cells and 43,600 um2,
between scan stitching and detailed placement (plan, section Spare cells;
runs/release-1.5.rst). The placed design passes the floorplan check with
the spares (reach at most 132 um, 68 um over the named units), the early
sign-off and the equivalence check, which CI runs. The routed layout is
not signed off: on it the SRAM lead stage swings `u_hist2`'s lead between
0.355 ns on `sg13g2_buf_2` and 0.239 ns on `sg13g2_buf_1`, both outside
0.25 to 0.35 ns, and stops after four passes. Until that is fixed, release
1.4 stays the release, and every figure below is release 1.4's.

Release 1.4 adds the 125 MHz grade without changing the RTL, a latency, a
port's timing or the function in cycles (plan, section Release 1.4;
runs/release-1.4.rst). The block is laid out once at 8.0 ns and signed off
under two configurations, `signoff/psync.toml` (8.51 and 17.02 ns) and
`signoff/psync_125.toml` (8.0 and 16.0 ns), each with its own design file
and modes. The SDC takes the core period from the configuration and derives
every bound that follows from it. The hand-off has one set of views for
both grades and an SDC set for each (integration notes, section Hand-off
views). The placement's repair at 8.0 ns closed the core paths that
release 1.3's gates miss at that period, so no RTL change was needed. The
SRAM lead stage now sizes a lead buffer before it moves its tap, because on
this layout one lead had no tap inside its window.

Release 1.4 is signed off at both grades. A clean clone of commit 30773b4
with an empty build folder gave SIGNOFF PASS for both configurations in
`make signoff`, with the power goal met in each and every own check
passing at both core periods, and again in the release run of each
configuration; `make handoff` in the same build wrote and read back the
hand-off views, and `make equivalence-final` found the routed netlist
equivalent to the RTL. Later commits change only documents, run records,
the mutant probes and the order of CI's function checks. Every figure below
comes from that build.

| Target | Specification | 117.5 MHz (8.51 ns) | 125 MHz (8.0 ns) | Release 1.3, where it differs |
|---|---|---|---|---|
| Workload power (project's goal) | at most 30.0 mW (plan, section Release 1.2), each grade from its own workload run | 26.31 mW | 26.86 mW | 26.45 mW at 8.51 ns |
| Size | about 32,000 cells (ceiling 64,000) | 31,979 cells after synthesis | same build | 31,650 |
| Setup, core register to register, slow corner, 5% OCV | period less 0.25 ns uncertainty | +0.712 ns | +0.202 ns (`u_weights.u_line.word_read[3]` to the rotation CORDIC's stage 0) | +0.283 ns |
| Setup, worst of the block | every clock | +0.129 ns (transmit window, fast), +0.153 ns at slow | the same | +0.127, +0.141 |
| Hold, every corner, both modes | 0 ns with 50 ps uncertainty | worst +0.066 ns (func and shift, fast, an SRAM input pin) | the same | +0.061 |
| Hold-repair area, by cause | under 8% of cell area | 5,971.2 um2 in 595 cells, 0.76%, by traced cause: shift 283, crossing 1,442, SRAM pins 4,246 | the same | 5,477.7 um2, 0.70% |
| SRAM clock leads (plan, section Release 1.3) | 0.25 to 0.35 ns at slow, set on routed wires | 0.259 to 0.330 ns after the hold repair | the same | 0.288 to 0.344 ns |
| SRAM read setup at slow | above 0 | at least +1.287 ns | at least +0.777 ns | +1.32 ns |
| Skew / insertion per domain (own check, every SRAM and register counted) | 0.6 ns / 2.7 ns | worst skew 0.448 ns (core, slow); worst insertion 1.219 ns (smp, slow) | the same | 0.379 ns, 1.200 ns |
| Scan chains (own checks) | 8, lengths within 5% | 8 chains of 905 to 906 flops (0.11%), each shifted through in simulation | the same, simulated at 8.0 ns | |
| Link transmit window at the pins | data within 0.4 ns of ltx_clk | own check -0.167 ns (slow) and -0.072 ns (fast) at `ltx_frame` | the same | |
| Static IR drop per rail | under 3% | 0.042% / 0.054% | the same | 0.047% / 0.049% |
| Throughput | 1.0 weight per core cycle | 1.0 in the workload run | 1.0 | |
| Record to weight latency | every weight within 32 core cycles | 31.99 core cycles at most, measured at the pins | 32 | |
| Pins to timestamp | 4 sample cycles on transmit, 6 on receive | 2 and 3 | 2 and 3 | |
| Testbench | every run at N = 16 to 32 | 12 runs pass at N = 32 on the RTL and both netlists in the sign-off bench, and at N = 16, 24 and 32 in the simulator (`make bench-sizes`, 72 runs at both periods, commit 897856d) | 12 runs pass at N = 32 on the RTL and both netlists in the sign-off bench at 8.0 ns | sign-off bench at 8.51 ns only |
| Coverage | 90% of lines and branches | 99.93% of lines, 99.18% of branches | | |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | | |
| Outline | frozen with the RTL, 3,388,700 to 3,388,800 um2 | 1,840.86 um square box (3,388,766 um2) with the 920.22 by 922.32 um notch, unchanged | | |
| DRC and LVS | no marker | 0 markers, LVS clean | | |
| Liberty models against the block (hand-off) | a few ps | within 10.0 ps outside the transmit window, 143.8 ps at the transmit pins, whose clock path a model cannot see | | within 4.8 ps, 144.5 ps |

## What is closed and what is open

Open for release 1.5: the SRAM lead stage on the layout with the spares
(above), and with it the routed layout, sign-off at both grades, the spare
report on the routed block, the power and hold figures with the spares,
the release runs, the integration notes' spare figures from a routed
build (their section gives the placement's) and a
layout picture that labels every SRAM and marks the clusters. The
`host_awvalid` difference of the Liberty models is traced (integration
notes, section Timing models against the block).

Open, and listed in signoff/pending as a row of the project's own: three
mutants of the sign-off draw survive that no port can show. `make
mutant-probes` runs each beside the original design from zero, ones and
random starts, on the RTL at N = 16, 24 and 32 and on synthesized netlists,
with resets in each cycle of its crossings and `scan_mode` raised around a
ctl reset, and no output differed in its 592 runs (plan, section Mutants
that no port shows). Both mutant bars are met.

Known weaknesses, not failures: both grades are signed off on one layout
made at 8.0 ns, and no layout was made at 8.51 ns from these sources, so
the cost of the faster grade is measured only at synthesis (329 cells);
the lead stage sizes a lead buffer on its tap before it guesses a new tap
from a fit that came 0.02 ns late to 0.05 ns early, so another layout may
still need more passes; `STATUS` bit 5 falls only at an element-0 record,
so with the correlator stopped it stays high although no record is left to
write back (the interface document tells the host what to do); power is
measured at the typical corner over one workload run, without glitches,
and the workload runs the sample clocks 0.05% off their signed-off period;
no test patterns exist for the clock gates beyond the scan shift; the
release runs skip the kit's extra DRC rules for a block of this size,
which the `make signoff` run ran and passed; the own checks' timing
session extracts with the platform's rules, not sign-off's, so its slacks
are not quoted; the mutant probes run the synthesized netlists before scan
insertion, not the stitched one.

The block is delivered without metal fill and signed off without the
kit's density rules. Those rules are global over a chip and need Activ,
GatPoly and TopMetal2 fill, which the chip inserts over the whole die, this
block included, and TopMetal2 is the chip's layer. The integration notes
(section Outline, notch and fill) say what the chip's fill must cover over
the block and how the abstract allows it.

## Using it

The test command, which CI runs:

    make ci

It first builds this README, the documents and the run records with
docutils, where a warning fails the build, and requires that build to
refuse a corrupted copy of the integration notes. It checks that
`design_125.json` is `design.json` at the 125 MHz periods (and refuses a
copy with the old ctl_clk). Then it runs the sign-off command's lock,
design, testbench, coverage and mutant checks on the sources at 117.5 MHz
and its design and testbench checks at 125 MHz, the testbench at N = 16
and 24 in the simulator and at N = 24 with an 8.0 ns core (and its refusal
of three bad inputs), the refusal by the transmit timestamp check of frames
with an old T1, then synthesis, floorplan, power grid, scan insertion,
placement and scan stitching at 8.0 ns, the floorplan and scan check (and
its refusal of a bad placement), the equivalence check of the placed
netlist against the RTL, and the early sign-off of the constraints on the
placed design under both configurations. The two grades' function checks
run side by side. On a clean clone of 537f108 with an empty HOME, `.ci/run`
passed in 18 minutes.

`make signoff` rebuilds the block from a clean checkout to GDS and runs the
whole sign-off command with `--record` under each configuration (102
minutes on 8 threads at 30773b4), then the
project's own checks at each grade's core period (`make own-checks`: scan
shift through every chain, a four-state reset run, chain balance, clock
skew and insertion, link transmit skew and hold-repair area by cause).
`make handoff` writes the hand-off views (abstract LEF, Liberty for both
modes at the slow and fast corners, SPEF, netlist, an SDC for each grade,
mode and corner with every value resolved, and GDS) into build/handoff/,
with reports of the hold repair by cause, of the models against the block
and of the figures in the integration notes, and reads the views back.

`make mutant-probes` runs the survivors of the mutant draw beside the
original design and fails if an output differs (41 minutes on 4 threads,
outside CI), and `make mutant-probes-fails` shows it failing on a mutant
that the testbench catches and on a run that times out.

The project needs the installed `signoff` command, which is its sign-off:
only a run that ends in SIGNOFF PASS signs the block off. The synthesis,
place-and-route, simulation and equivalence tools, their versions, and
which of them runs each step are listed in [tools/README.rst](tools/README.rst).
It also needs OpenROAD, Verilator, KLayout and the IHP SG13G2 kit under
`$PDK_ROOT`, and for the document check Debian's `python3-docutils` and
`python3-myst-parser`, which `.ci/run` installs.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `psync` |
| model/ | bit-exact reference models and the testbench's vector generator |
| tb/ | the self-checking top-level testbench |
| constraints/ | SDC for the func and shift modes, with the core period from the grade |
| flow/ | one script per layout stage |
| tools/ | the tool layer: synthesis script, make include, equivalence job |
| signoff/ | a sign-off configuration for each grade, the specification's limits, pending items |
| doc/ | specification (plan), interface, integration notes, design review |
| runs/ | the runs table and a record of each run that decided something |
| tests/cases/ | inputs written by the project for its own checks |
