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

![Routed layout of release 1.5, with every SRAM named and the spare clusters marked](doc/images/routed.png)

## Releases

| Release | Commit | Change | Rebuilt by |
|---|---|---|---|
| 1.0 | bcbfc3e | first release | `git checkout bcbfc3e && make signoff` |
| 1.1 | 101cfe2 | loop settings apply to whole epochs, made as a functional ECO on release 1.0's routed database (runs/eco-1.1.rst) | `git checkout 101cfe2 && make signoff`, which builds release 1.0 and then the ECO |
| 1.2 | 4be5bed | power recovery in the correlator: the accumulator ring becomes a clock-gated bank, and five rarely loaded register groups get clock gates | `git checkout 4be5bed && make signoff` |
| 1.3 | 3c11b0d | testbench at any core period, `ID[15:8]` reads 2, SRAM clock leads set on the routed block | `git checkout 3c11b0d && make signoff` |
| 1.4 | 30773b4 (figures), 1feff56 (last commit of the release) | a 125 MHz grade: the layout is made at 8.0 ns and signed off at 117.5 and 125 MHz | `git checkout 1feff56 && make signoff` |
| 1.5 | 088f832 (figures), this checkout | 135 clusters of spare cells for metal-only changes, nothing else the chip sees | `make signoff` |

Release 1.5 adds 135 clusters of spare cells, 3,105 cells and 43,600 um2,
between scan stitching and detailed placement, and nothing else that the
chip sees: the RTL, testbench, ID, ports, latencies and the function in
cycles are release 1.4's (plan, section Spare cells (release 1.5);
runs/release-1.5.rst). Every standard cell lies within 132 um of a
complete cluster, routed around the macros, and within 68 um over the
units with under 0.5 ns of slack at 8.0 ns. The SRAM lead stage got a
finer step for it: a lead buffer that no size brings inside the window now
slides along its lead wire (plan, section SRAM leads beside the spares).
The integration notes (section Spare cells) say how a metal-only change
connects the spares, and `make spare-report` lists for each cluster and
clock domain the nearest leaf net that may clock a used flop.

Release 1.5 is signed off at both grades. A clean clone of commit
088f832 with an empty build folder gave SIGNOFF PASS for both
configurations in `make signoff`, with the power goal met in each, and
again in the release run of each configuration; `make handoff` in the same build wrote and read
back the hand-off views, and `make equivalence-final` found the routed
netlist equivalent to the RTL. In that `make signoff` run every own check
passed but one: the chain-balance check's trace stopped at inverter pairs
that the repairs had put on shared scan Q nets, while the scan shift
simulation shifted every chain without a wrong bit. Commit cb2b78c fixes
the check (it now follows inverters and refuses a chain reached inverted),
and `make own-checks` at cb2b78c in the same build, with nothing rebuilt,
passed every own check at both periods. A second clean clone, of 74a750d
(the code of cb2b78c), with an empty build folder then gave SIGNOFF PASS
for both configurations, with the lock compared, and every own check at
both periods in one `make signoff` (118 minutes), on a routed DEF with
the same SHA-256. Later commits change only documents, run records and the
tool layer's notes.
Every figure below comes from that build (runs/release-1.5.rst).

| Target | Specification | 117.5 MHz (8.51 ns) | 125 MHz (8.0 ns) | Release 1.4, where it differs |
|---|---|---|---|---|
| Workload power (project's goal) | at most 30.0 mW (plan, section Release 1.2), each grade from its own workload run | 26.09 mW | 26.62 mW | 26.31 / 26.86 mW |
| Size | about 32,000 cells (ceiling 64,000) | 31,979 cells after synthesis; 820,650 um2 of standard cells routed, of which 43,600 um2 in 3,105 spare cells | same build | 780,756 um2, no spares |
| Spare cells (plan, section Spare cells (release 1.5)) | a full cluster within 150 um of every standard cell, 75 um over the units under 0.5 ns of slack | 135 clusters of 23 cells; 132 um at most, 68 um over the named units | the same | none |
| Setup, core register to register, slow corner, 5% OCV | period less 0.25 ns uncertainty | +0.657 ns | +0.147 ns (`u_weights.u_line.word_read[0]` to the rotation CORDIC's stage 0) | +0.712 / +0.202 ns |
| Setup, worst of the block | every clock | +0.129 ns (transmit window, fast), +0.153 ns at slow | the same | |
| Hold, every corner, both modes | 0 ns with 50 ps uncertainty | worst +0.076 ns (func and shift, fast, `u_loop`'s data input) | the same | +0.066 ns |
| Hold-repair area, by cause | under 8% of cell area | 5,523.0 um2 in 601 cells, 0.71% of the standard cells without the spares, by traced cause: SRAM pins 3,614, within one clock 1,495, shift 225, crossing 181, I/O 7 | the same | 5,971.2 um2, 0.76% |
| SRAM clock leads (plan, section Release 1.3) | 0.25 to 0.35 ns at slow, set on routed wires | 0.267 to 0.342 ns after the hold repair | the same | 0.259 to 0.330 ns |
| Skew / insertion per domain (own check, every SRAM and register counted) | 0.6 ns / 2.7 ns | worst skew 0.445 ns (core, slow); worst insertion 1.162 ns (smp, slow) | the same | 0.448 ns, 1.219 ns |
| Scan chains (own checks) | 8, lengths within 5% | 8 chains of 905 to 906 flops (0.11%), each shifted through in simulation; 270 spare flops off the chains | the same, simulated at 8.0 ns | |
| Link transmit window at the pins | data within 0.4 ns of ltx_clk | own check -0.167 ns (slow) and -0.072 ns (fast) at `ltx_frame` | the same | |
| ctl_clk pin skew the chip must hold against core_clk (integration notes) | set by the block | 0.308 ns later to 0.118 ns earlier | the same | 0.446 / 0.157 ns |
| Static IR drop per rail | under 3% | 0.047% / 0.077% | 0.050% / 0.082% | 0.042% / 0.054% |
| Throughput | 1.0 weight per core cycle | 1.0 in the workload run | 1.0 | |
| Record to weight latency | every weight within 32 core cycles | 31.99 core cycles at most, measured at the pins | 32 | |
| Pins to timestamp | 4 sample cycles on transmit, 6 on receive | 2 and 3 | 2 and 3 | |
| Testbench | every run at N = 16 to 32 | 12 runs pass at N = 32 on the RTL and both netlists in the sign-off bench; at N = 16, 24 and 32 in the simulator (`make bench-sizes`, 72 runs at both periods, commit 897856d, same RTL and testbench) | 12 runs pass at N = 32 in the sign-off bench at 8.0 ns | |
| Coverage | 90% of lines and branches | passed in the sign-off (RTL and testbench as release 1.4: 99.93% of lines, 99.18% of branches) | | |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 (the same three survivors) | | |
| Outline | frozen with the RTL, 3,388,700 to 3,388,800 um2 | 1,840.86 um square box (3,388,766 um2) with the 920.22 by 922.32 um notch, unchanged | | |
| DRC and LVS | no marker | 0 markers, LVS clean | | |
| Liberty models against the block (hand-off) | a few ps | within 10.2 ps outside the transmit window, up to 146.6 ps at the transmit pins, whose clock path a model cannot see | | 10.0 ps, 143.8 ps |

## What is closed and what is open

Closed for release 1.5: the spare stage, its checks and report, the lead
stage's slide, sign-off at both grades, the release runs, the hand-off and
equivalence of the routed netlist, the `host_awvalid` trace of release 1.4
(integration notes, section Timing models against the block) and a picture
that names every SRAM and marks the clusters. Open: the 206 hold cells that the hold-area check
traces to paths within ctl_clk and smp_clk, which the repair added in
shift mode, were not traced to their cause; `host_awvalid`'s 10.2 ps in
release 1.5's models was not traced again; no used spare flop was tried on
the layout.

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
the lead stage sizes a lead buffer on its tap and then slides it along its
wire, timed on placement estimates against the extracted lead, before it
guesses a new tap from a fit that came 0.02 ns late to 0.05 ns early, so
another layout may still need more passes; most spare clusters (84 to 130
of 135 by domain) need their own buffer to clock a used flop, because
most ungated leaves already carry 8 sinks; `STATUS` bit 5 falls only at an element-0 record,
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
run side by side. On a clean clone of e0d8dc9 with an empty HOME, `.ci/run`
passed in 28 minutes, beside a sign-off run.

`make signoff` rebuilds the block from a clean checkout to GDS and runs the
whole sign-off command with `--record` under each configuration (151
minutes on 8 threads at 088f832, beside other runs), then the
project's own checks at each grade's core period (`make own-checks`: scan
shift through every chain, a four-state reset run, chain balance, clock
skew and insertion, link transmit skew and hold-repair area by cause).
`make spare-report` lists the spare clusters of the routed block and, for each cluster and clock domain, the nearest
leaf net that may clock a used spare flop.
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
