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

![Routed layout of release 1.6, with every SRAM named, the spare clusters marked and the 27 spares that the metal-only change uses in yellow](doc/images/routed.png)

## Releases

| Release | Commit | Change | Rebuilt by |
|---|---|---|---|
| 1.0 | bcbfc3e | first release | `git checkout bcbfc3e && make signoff` |
| 1.1 | 101cfe2 | loop settings apply to whole epochs, made as a functional ECO on release 1.0's routed database (runs/eco-1.1.rst) | `git checkout 101cfe2 && make signoff`, which builds release 1.0 and then the ECO |
| 1.2 | 4be5bed | power recovery in the correlator: the accumulator ring becomes a clock-gated bank, and five rarely loaded register groups get clock gates | `git checkout 4be5bed && make signoff` |
| 1.3 | 3c11b0d | testbench at any core period, `ID[15:8]` reads 2, SRAM clock leads set on the routed block | `git checkout 3c11b0d && make signoff` |
| 1.4 | 30773b4 (figures), 1feff56 (last commit of the release) | a 125 MHz grade: the layout is made at 8.0 ns and signed off at 117.5 and 125 MHz | `git checkout 1feff56 && make signoff` |
| 1.5 | 088f832 (figures), b9a9d4a (last commit of the release) | 135 clusters of spare cells for metal-only changes, nothing else the chip sees | `git checkout b9a9d4a && make signoff` |
| 1.6 | d208847 (figures), this checkout | `STATUS` bit 5 falls once the correlator is stopped and drained, `ID[15:8]` reads 3; a metal-only change on release 1.5's routed database, from its spare cells | `make signoff`, which builds release 1.5 and then the change |

Release 1.6 lets the epoch copy of the loop settings follow the registers
while the block is stopped and drained, so that a host can clear
`loop_enable`, wait for `STATUS` bit 5 to fall and commit loop words by
hand whether the correlator runs or not (interface document, section Loop
settings while stopped; plan, section Release 1.6). The copy follows once
the block has been seen stopped for 12 core cycles, which covers the
record that the correlator can still dump at the stop, the read side of
the record FIFO is idle and the estimator holds no record before its state
capture. It is the block's first metal-only change. Release 1.5's RTL,
testbench and layout scripts are unchanged, so `make` still builds release
1.5's database. The RTL and testbench changes are patches in `eco/` that
make applies to a copy, and a scripted stage (`flow/metal_change.tcl`)
finds the nets it needs by query, connects 27 spare cells of seven
clusters and routes the 40 nets that it touched. No cell is added, moved,
resized or removed. Every base layer and TopVia1 and TopMetal1 are
identical to release 1.5's, and the masks Metal1 to Metal5 and Via1 to
Via4 change (runs/release-1.6.rst; integration notes, section Metal-only
revision).

Release 1.6 is signed off at both grades. A clean clone of commit d208847
with an empty build folder ran `make signoff`, which built release 1.5 to
GDS (its routed DEF has the same SHA-256 as release 1.5's, 14af0224...),
made the change and gave SIGNOFF PASS under `signoff/psync_metal.toml` and
`signoff/psync_metal_125.toml`, with the lock compared, the frozen table
against release 1.5 and the goals of 0 cells added, moved and removed, and
passed all 76 own checks on the changed layout at both core periods (166
minutes, beside other runs). In the same build the release run of
`psync_metal` gave SIGNOFF PASS (52 minutes); the first release run of
`psync_metal_125` passed every check but `record`, because runs/signoff.csv
was reset in the clone while it ran, and run again at 2196f22, which
commits that file, it gave SIGNOFF PASS. `make metal-handoff` wrote and read back the
hand-off views with an abstract equal to release 1.5's (16 minutes), and
`make metal-equivalence` found the changed netlist EQUIVALENT to the
patched RTL (2 minutes). Release 1.5 stays buildable: `git checkout
b9a9d4a && make signoff`.

Every figure below comes from the clean build of d208847
(runs/release-1.6.rst) unless it names another run.

| Target | Specification | 117.5 MHz (8.51 ns) | 125 MHz (8.0 ns) | Release 1.5, where it differs |
|---|---|---|---|---|
| Workload power (project's goal) | at most 30.0 mW (plan, section Release 1.2), each grade from its own workload run | 26.12 mW | 26.66 mW | 26.09 / 26.62 mW |
| Metal-only change (plan, section Release 1.6) | no cell added, moved or removed; base layers, TopVia1 and TopMetal1 unchanged | 0 cells added, moved, resized or removed; 27 spares used; 9 masks changed (Metal1 to Metal5, Via1 to Via4), every base layer identical | the same | |
| New paths of the change | setup and hold with the block's margins | setup +2.502 ns, hold +0.265 ns (func) and +0.285 ns (shift) | setup +1.992 ns, hold the same | |
| Size | about 32,000 cells (ceiling 64,000) | 31,979 cells after synthesis of release 1.5; 820,650 um2 of standard cells routed, of which 43,600 um2 in 3,105 spare cells (27 in use) | same build | |
| Spare cells (plan, section Spare cells (release 1.5)) | a full cluster within 150 um of every standard cell, 75 um over the units under 0.5 ns of slack | 135 clusters of 23 cells; 132 um at most, 68 um over the named units; 7 clusters partly used | the same | none used |
| Setup, core register to register, slow corner, 5% OCV | period less 0.25 ns uncertainty | +0.658 ns | +0.148 ns (`u_weights.u_line.word_read[0]` to the rotation CORDIC's stage 0) | +0.657 / +0.147 ns (extraction of the rerouted nets) |
| Setup, worst of the block | every clock | +0.129 ns (transmit window, fast), +0.153 ns at slow | the same | |
| Hold, every corner, both modes | 0 ns with 50 ps uncertainty | worst +0.076 ns (func and shift, fast, `u_loop`'s data input) | the same | |
| Hold-repair area, by cause | under 8% of cell area | 5,523.0 um2 in 601 cells, 0.71% of the standard cells without the unused spares; no spare used for hold; by traced cause: SRAM pins 3,614, within one clock 1,495, shift 225, crossing 181, I/O 7 | the same | |
| SRAM clock leads (plan, section Release 1.3) | 0.25 to 0.35 ns at slow, set on routed wires | 0.267 to 0.342 ns | the same | |
| Skew / insertion per domain (own check, every SRAM and register counted) | 0.6 ns / 2.7 ns | worst skew 0.445 ns (core, slow); worst insertion 1.162 ns (smp, slow); the 4 count registers within 0.004 ns of the core mean | the same | |
| Scan chains (own checks) | 8, lengths within 5% | 8 chains of 905 to 906 flops (0.11%), each shifted through in simulation; 266 unused spare flops and 4 used ones, by name, off the chains | the same, simulated at 8.0 ns | 270 unused |
| Link transmit window at the pins | data within 0.4 ns of ltx_clk | own check -0.167 ns (slow) and -0.072 ns (fast) at `ltx_frame` | the same | |
| ctl_clk pin skew the chip must hold against core_clk (integration notes) | set by the block | 0.308 ns later to 0.118 ns earlier | the same | |
| Static IR drop per rail | under 3% | 0.047% / 0.077% | 0.050% / 0.082% | |
| Throughput | 1.0 weight per core cycle | 1.0 in the workload run | 1.0 | |
| Record to weight latency | every weight within 32 core cycles | 31.99 core cycles at most, measured at the pins | 32 | |
| Pins to timestamp | 4 sample cycles on transmit, 6 on receive | 2 and 3 | 2 and 3 | |
| Testbench | every run at N = 16 to 32 | 12 runs pass at N = 32 on the patched RTL and both netlists in the sign-off bench, the stops of the change inside `loop_epochs`; 72 runs at N = 16, 24 and 32 at both periods in the simulator (`make metal-bench-sizes`, working build of 9c20fd4) | 12 runs pass at N = 32 in the sign-off bench at 8.0 ns | |
| Coverage | 90% of lines and branches | passed in the sign-off | | |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20; one new survivor in the read side's idle term (section below) | | 29 of 30, 18 of 20 |
| Outline | frozen with the RTL, 3,388,700 to 3,388,800 um2 | 1,840.86 um square box (3,388,766 um2) with the 920.22 by 922.32 um notch, unchanged | | |
| DRC and LVS | no marker | 0 markers, LVS clean (124,250 instances, 42,967 nets) | | |
| Liberty models against the block (hand-off) | a few ps | within 10.3 ps outside the transmit window, up to 146.6 ps at the transmit pins, whose clock path a model cannot see; the abstract LEF equals release 1.5's | | 10.2 ps |

## What is closed and what is open

Closed for release 1.6: the change in the patched RTL and testbench, the
metal-only stage on release 1.5's routed database, its frozen table, the
mask comparison, sign-off at both grades and the own checks on the changed layout at
both core periods, the hand-off of the changed layout (its abstract equals
release 1.5's), and the trace of the 206 hold cells that the hold-area
check had put under paths within one clock.

Open:

* The frozen table names under `except` only the four spare registers and
  their clock buffer, which join the clock tree, and lists the 22 spare
  gates in its comment. The sign-off command refuses an `except` name that
  matches no change, and a spare gate, which keeps its cell and place, is
  no change to any kept item.
* Metal5 and Via4 change with the other signal masks, because the router
  used Metal5 on 9 of the 40 rerouted nets. Holding the global routes to
  Metal1 to Metal4 did not keep the router off Metal5, and lowering its top
  layer rerouted 2,305 other nets. Routing the changed nets with every
  other wire held fixed was not tried (runs/release-1.6.rst).
* The 206 hold cells (1,495 um2) pad the D pins of `u_smp_bridge`'s ctl
  status registers against shift-mode hold checks from `status_held`,
  which scan_en makes moot. The hold-area check's classifier files them
  under paths within one clock, because it takes any func hold path through
  a cell as its cause and never compares the launching clocks with the
  capturing one. Both the shift constraints' exception and the classifier
  fix wait for the next new layout (runs/release-1.6.rst).
* A mutant that leaves `sram_read` out of the read side's idle term
  survives: in simulation the record dumped at the stop is read about 10
  core cycles after the core sees the block stopped, before the 12-cycle
  wait ends, so the term guards only a case with an extra synchronizer
  cycle that the simulator does not model. The mutant bars are met.
* `host_awvalid`'s 10.3 ps in the models was not traced again.

Open, and listed in signoff/pending as a row of the project's own: three
mutants of release 1.5's logic survive that no port can show. `make
mutant-probes` runs each beside the original design from zero, ones and
random starts, on the RTL at N = 16, 24 and 32 and on synthesized netlists,
with resets in each cycle of its crossings and `scan_mode` raised around a
ctl reset, and no output differed in its 592 runs (plan, section Mutants
that no port shows).

Known weaknesses, not failures: the testbench sees a stop only through
`STATUS` reads at ctl edges, so it places the first stopped cycle within
about one core cycle, and a wait of 11 cycles passes as 12 does (waits of
2, 10, 13, 14 and 15 are refused); the rule needs `smp_clk` running, which
is stated and not tested; a `CTRL` write while stopped makes the
configuration pending again, so a `loop_enable` change written there
waits for the handshake and the 12 cycles (interface document); both
grades are signed off on one layout made at 8.0 ns; most spare clusters
(84 to 130 of 135 by domain) need their own buffer to clock a used flop;
power is measured at the typical corner over one workload run, without
glitches, and the workload runs the sample clocks 0.05% off their
signed-off period; no test patterns exist for the clock gates beyond the
scan shift; the release runs skip the kit's extra DRC rules for a block of
this size, which the `make signoff` run ran; the own checks' timing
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
copy with the old ctl_clk). It then applies the patches of release 1.6 to
a copy of the sources and runs three groups side by side: the sign-off
command's lock, design, testbench, coverage and mutant checks on the
patched sources at 117.5 MHz and its design and testbench checks at 125
MHz; the patched testbench at N = 16 (8.51 ns) and N = 24 (8.0 ns) in the
simulator with its refusals of a short stop wait, of a read side that is
idle with a record in its output register and of release 1.5's RTL, and
the refusals of release 1.5's bench checks; and release 1.5's flow
(synthesis, floorplan, power grid, scan insertion, placement and scan
stitching at 8.0 ns), the floorplan and scan check (and its refusal of a
bad placement), the equivalence check of the placed netlist against the
RTL, and the early sign-off of the constraints on the placed design.
On a clean clone of a38dc7a with an empty HOME, `.ci/run` passed in 72
minutes while two sign-off runs and the own checks used the same machine
(the testbench check alone took 64 minutes, against 15 when the machine
was idle before). On a clean clone of 908dae0 with an empty HOME it
passed in 32 minutes beside one sign-off run.

`make signoff` rebuilds release 1.5 from a clean checkout to GDS, makes
the metal-only change on its routed database with the mask comparison and
the timing of the new paths, and runs the whole sign-off command with
`--record` under `signoff/psync_metal.toml` and
`signoff/psync_metal_125.toml` (166 minutes on 8 threads at d208847, beside other runs), then the project's own
checks on the changed layout at each grade's core period (`make
metal-own-checks`: scan shift through every chain, a four-state reset
run, chain balance with the used spare flops listed, clock skew and
insertion, link transmit skew and hold-repair area by cause). Release
1.5 alone is signed off by `make signoff` at b9a9d4a.
`make spare-report` lists the spare clusters of the routed block and, for each cluster and clock domain, the nearest
leaf net that may clock a used spare flop.
`make metal-handoff` writes release 1.6's hand-off views (abstract LEF,
Liberty for both modes at the slow and fast corners, SPEF, netlist, an SDC
for each grade, mode and corner with every value resolved, and GDS) into
build/metal/handoff/, with reports of the hold repair by cause, of the
models against the block and of the figures in the integration notes,
reads the views back and requires the abstract to equal release 1.5's;
`make handoff` does the same for release 1.5 into build/handoff/.
`make metal-equivalence` runs the team's equivalence check of the changed
netlist against the patched RTL.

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
| tb/ | the self-checking top-level testbench (release 1.5's, locked) |
| eco/ | release 1.6 as patches of the RTL and testbench, its make targets and its frozen table's writer |
| constraints/ | SDC for the func and shift modes, with the core period from the grade |
| flow/ | one script per layout stage |
| tools/ | the tool layer: synthesis script, make include, equivalence job |
| signoff/ | a sign-off configuration for each grade, the specification's limits, pending items |
| doc/ | specification (plan), interface, integration notes, design review |
| runs/ | the runs table and a record of each run that decided something |
| tests/cases/ | inputs written by the project for its own checks |
