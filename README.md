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

![Routed layout of release 1.7, with every SRAM named and the 134 spare clusters marked](doc/images/routed.png)

## Releases

| Release | Commit | Change | Rebuilt by |
|---|---|---|---|
| 1.0 | bcbfc3e | first release | `git checkout bcbfc3e && make signoff` |
| 1.1 | 101cfe2 | loop settings apply to whole epochs, made as a functional ECO on release 1.0's routed database (runs/eco-1.1.rst) | `git checkout 101cfe2 && make signoff`, which builds release 1.0 and then the ECO |
| 1.2 | 4be5bed | power recovery in the correlator: the accumulator ring becomes a clock-gated bank, and five rarely loaded register groups get clock gates | `git checkout 4be5bed && make signoff` |
| 1.3 | 3c11b0d | testbench at any core period, `ID[15:8]` reads 2, SRAM clock leads set on the routed block | `git checkout 3c11b0d && make signoff` |
| 1.4 | 30773b4 (figures), 1feff56 (last commit of the release) | a 125 MHz grade: the layout is made at 8.0 ns and signed off at 117.5 and 125 MHz | `git checkout 1feff56 && make signoff` |
| 1.5 | 088f832 (figures), b9a9d4a (last commit of the release) | 135 clusters of spare cells for metal-only changes, nothing else the chip sees | `git checkout b9a9d4a && make signoff` |
| 1.6 | d208847 (figures), c23d340 (last commit of the release) | `STATUS` bit 5 falls once the correlator is stopped and drained, `ID[15:8]` reads 3; a metal-only change on release 1.5's routed database, from its spare cells | `git checkout c23d340 && make signoff`, which builds release 1.5 and then the change |
| 1.7 | ffcb5a7 (figures), this checkout | release 1.6's change in the sources, laid out anew; a frame's receive time T4 taken only from a strobe of 15 sample cycles or more; a record of the element taken 8 cycles before waits one more cycle for the loop write-back | `make signoff` |

Release 1.7 folds release 1.6 into the sources and lays the block out
again by the main flow, with two repairs of the RTL (plan, section Release
1.7; runs/release-1.7.rst):

* A strobe's time becomes a frame's receive time T4 only once the strobe
  has been high for 15 sample cycles, so that no later strobe can replace
  the T4 of a good frame before its echo and measurement (plan, section
  Pins to timestamp).
* A record of the element taken 8 core cycles before waits one more cycle,
  so that its loop state read follows the earlier record's write-back. Two
  such records meet only in a drain after a stall, after a stop, an epoch
  cut by a misplaced `tone_first` or an smp reset, and the weight stream
  then shows one idle cycle (plan, section Weight throughput).

The patches of release 1.6 are applied to `rtl/` and `tb/`, whose files
equal the copy that release 1.6's build patched. The function at the ports
and registers is release 1.6's apart from the two repairs, so `ID[15:8]`
stays 3. The outline, notch, pins and floorplan scripts are unchanged, the
stop wait's four count registers are scan flops on the chains, and the
spare clusters are placed by release 1.5's rules (134 on this placement)
and left unused. The metal-only stage of release 1.6, its patches in
`eco/`, its two sign-off configurations and its frozen table stay in the
tree, outside the build and CI, and run at commit c23d340.

Release 1.7 is signed off at both grades. A clean clone of commit ffcb5a7
with an empty build folder ran `make signoff`, which built the block from
synthesis to GDS (routed DEF SHA-256 d8eb17cd..., the same as the working
build's) and gave SIGNOFF PASS under `signoff/psync.toml` and
`signoff/psync_125.toml`, with the lock compared, and passed all 76 own
checks at both core periods (60 minutes on 8 threads, beside other runs).
Its two sign-off runs found no lock folder beside the clone and marked the
lock check not applicable, so the same clone then compared the lock by
`signoff run --only lock` under both configurations (PASS) and in both
release runs. In that build the release runs gave SIGNOFF PASS for `psync`
(at ffcb5a7) and `psync_125` (at 7c42d21, which commits the recorded rows
of runs/signoff.csv). `make handoff` in the same build wrote and read back
the hand-off views, with an abstract LEF equal to release 1.6's apart from
the pins' antenna figures, and `make equivalence-final` found the routed
netlist EQUIVALENT to the RTL.

Every figure below comes from the clean build of ffcb5a7
(runs/release-1.7.rst) unless it names another run.

| Target | Specification | 117.5 MHz (8.51 ns) | 125 MHz (8.0 ns) | Release 1.6, where it differs |
|---|---|---|---|---|
| Workload power (project's goal) | at most 30.0 mW (plan, section Release 1.2), each grade from its own workload run | 26.90 mW | 27.46 mW | 26.12 / 26.66 mW |
| Size | about 32,000 cells (ceiling 64,000) | 31,987 cells after synthesis (7,301 flops); 831,353 um2 of standard cells routed, of which 43,277 um2 in 3,082 unused spare cells | same build | 31,979; 820,650 um2 |
| Spare cells (plan, section Spare cells (release 1.5)) | a full cluster within 150 um of every standard cell, 75 um over the units under 0.5 ns of slack | 134 clusters of 23 cells, none used; 136 um at most, 68 um over the named units | the same | 135 clusters, 132 um, 27 spares used |
| Setup, core register to register, slow corner, 5% OCV | period less 0.25 ns uncertainty | +0.886 ns | +0.376 ns (`u_weights.u_line.word_read[0]` to the rotation CORDIC's stage 0) | +0.658 / +0.148 ns |
| Setup, worst of the block | every clock | +0.126 ns (transmit window, fast), +0.143 ns at slow | the same | +0.129 / +0.153 ns |
| Hold, every corner, both modes | 0 ns with 50 ps uncertainty | worst +0.048 ns (func and shift, fast, `u_wgt`'s write enable) | the same | +0.076 ns |
| Hold-repair area, by cause | under 8% of cell area | 7,687.6 um2 in 715 cells, 0.98% of the standard cells without the unused spares; by traced cause: SRAM pins 4,531, crossing 2,816, shift 290, within one clock 44, I/O 7 | the same | 5,523.0 um2 in 601 cells (0.71%) |
| SRAM clock leads (plan, section Release 1.3) | 0.25 to 0.35 ns at slow, set on routed wires | 0.259 to 0.338 ns | the same | 0.267 to 0.342 ns |
| Skew / insertion per domain (own check, every SRAM and register counted) | 0.6 ns / 2.7 ns | worst skew 0.483 ns (core, slow); worst insertion 1.226 ns (smp, slow) | the same | 0.445 / 1.162 ns |
| Scan chains (own checks) | 8, lengths within 5% | 8 chains of 912 to 913 flops (0.11%), each shifted through in simulation; 268 unused spare flops off the chains | the same, simulated at 8.0 ns | 905 to 906 flops, 4 used spare flops off the chains |
| Link transmit window at the pins | data within 0.4 ns of ltx_clk | own check -0.167 ns (slow) and -0.072 ns (fast) at `ltx_frame` | the same | |
| Static IR drop per rail | under 3% | 0.055% / 0.065% | 0.055% / 0.067% | 0.047% / 0.077% and 0.050% / 0.082% |
| Throughput | 1.0 weight per core cycle | 1.0 in the workload run | 1.0 | |
| Record to weight latency | every weight within 32 core cycles | 31.99 core cycles at most, measured at the pins | 32 | |
| Pins to timestamp | 4 sample cycles on transmit, 6 on receive | 2 and 3 | 2 and 3 | |
| Testbench | every run at N = 16 to 32 | the 12 runs of the locked bench pass at N = 32 on the RTL and both netlists in the sign-off bench; the 12 runs at N = 16, 24 and 32 at both periods in the simulator; the second bench's 3 runs at N = 16, 24 and 32 at both periods | 12 runs pass at N = 32 in the sign-off bench at 8.0 ns | |
| Coverage | 90% of lines and branches | 99.93% of lines, 99.19% of branches | | |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 with both benches (CI on bdf833e); 27 of 30, 18 of 20 with the locked bench alone, which binds at a release (section below) | | 28 of 30, 18 of 20 |
| Outline | frozen with the RTL, 3,388,700 to 3,388,800 um2 | 1,840.86 um square box (3,388,766 um2) with the 920.22 by 922.32 um notch, unchanged | | |
| DRC and LVS | no marker | 0 markers, LVS clean (124,632 instances, 43,604 nets) | | |
| Liberty models against the block (hand-off) | a few ps | within 4.5 ps outside the transmit window, up to 145.6 ps at the transmit pins, whose clock path a model cannot see; the abstract LEF equals release 1.6's apart from the pins' antenna figures | | within 10.3 ps |

## What is closed and what is open

Closed for release 1.7: release 1.6's change in the sources, the two
repairs with a run each in the second testbench that fails on the RTL
without its repair, the new layout with sign-off at both grades and the
own checks at both core periods, the release runs, the hand-off views and
the equivalence of the routed netlist with the RTL. The crossing entry for
the two reset chains into the ctl and smp bridge now names its eleven
registers under `to`, so a new crossing from those reset nets fails the
check until it has an entry of its own.

Open:

* A mutant that leaves `sram_read` out of the read side's idle term
  survives: in simulation the record dumped at a stop is read about 10
  core cycles after the core sees the block stopped, before the 12-cycle
  wait ends, so the term guards only a case with an extra synchronizer
  cycle that the simulator does not model. The mutant bars are met.
* The hold-area check's classifier still takes any functional hold path
  through a cell as its cause and does not compare the launching and
  capturing clock trees. In this layout it files 6 cells (43.5 um2) within
  one clock. The 206 cells that releases
  1.5 and 1.6 placed on `u_smp_bridge`'s status registers are not in this
  layout.
* The plan's bound at the ports for the record to weight latency (8 smp
  cycles plus 32 core cycles from the dump sample's `smp_clk` edge) has no
  run of its own. The testbench measures the latency from the record's
  write into the record SRAM.
* The integration notes give release 1.7's figures in their releases table
  and keep release 1.5's detailed tables (models by port, budgets, IR-drop
  sources), which this release did not refill.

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
2, 10, 13, 14 and 15 are refused); the rule for loop settings while
stopped needs `smp_clk` running, which the interface document states and
no run tests; a `CTRL` write while stopped makes the configuration pending
again, so a `loop_enable` change written there waits for the handshake and
the 12 cycles (interface document); the simulator models no
metastability, so the late synchronizer resolutions that the plan's
bounds allow for are argued and not simulated; the second bench's
`smp_reset_in_frame` reads `STATUS` bit 4 only after psync's third frame
after the release, because the interface document gives no bound for the
status copy, and never meets a release with the receive handshake busy;
`same_element_takes` runs with `NCO_STEP` and the epoch code at 0 and does
not check history words; both grades are signed off on one layout made at
8.0 ns; power is measured at the typical corner over one workload run,
without glitches, and the workload runs the sample clocks 0.05% off their
signed-off period; no test patterns exist for the clock gates beyond the
scan shift; the release runs skip the kit's extra DRC rules for a block of
this size, which the `make signoff` run ran; the own checks' timing session
extracts with the platform's rules, not sign-off's, so its slacks are not
quoted; the mutant probes run the synthesized netlists before scan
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
copy with the old ctl_clk). It then runs three groups side by side: the
sign-off command's lock, design, testbench, coverage and mutant checks at
117.5 MHz and its design and testbench checks at 125 MHz; the testbench at
N = 16 (8.51 ns) and N = 24 (8.0 ns) in the simulator, the second bench's
runs, and the refusals of both benches (among them a short stop wait, a
read side idle with a record in its output register, release 1.5's rule
for bit 5, and each of the two repairs undone); and the flow (synthesis,
floorplan, power grid, scan insertion, placement and scan stitching at 8.0
ns), the floorplan and scan check (and its refusal of a bad placement),
the equivalence check of the placed netlist against the RTL, and the early
sign-off of the constraints on the placed design. On a clean clone of
90d2400 with an empty HOME, with no other run on the machine, `.ci/run`
passed in 19 minutes (the sign-off command's function checks took 18 of
them), and at bdf833e it passed in 16 minutes beside a sign-off run.

`make signoff` rebuilds the block from a clean checkout to GDS and runs
the whole sign-off command with `--record` under `signoff/psync.toml` and
`signoff/psync_125.toml`, then the project's own checks at each grade's
core period (`make own-checks`: scan shift through every chain, a
four-state reset run, chain balance, clock skew and insertion, link
transmit skew and hold-repair area by cause).
`make spare-report` lists the spare clusters of the routed block and, for each cluster and clock domain, the nearest
leaf net that may clock a used spare flop.
`make handoff` writes the hand-off views (abstract LEF, Liberty for both
modes at the slow and fast corners, SPEF, netlist, an SDC for each grade,
mode and corner with every value resolved, and GDS) into build/handoff/,
with reports of the hold repair by cause, of the models against the block
and of the figures in the integration notes, and reads the views back.
`make equivalence-final` runs the team's equivalence check of the routed
netlist against the RTL. `make extra-bench` runs the second bench at N =
16, 24 and 32 at both core periods.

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
| tb/ | the self-checking top-level testbench (release 1.6's, locked) |
| tb_extra/ | a second bench of the top, for runs beyond the locked bench's twelve |
| eco/ | release 1.6's metal-only change as patches of release 1.5's RTL and testbench, with its make targets and frozen table's writer, outside the build (run at c23d340) |
| constraints/ | SDC for the func and shift modes, with the core period from the grade |
| flow/ | one script per layout stage |
| tools/ | the tool layer: synthesis script, make include, equivalence job |
| signoff/ | a sign-off configuration for each grade, the specification's limits, pending items |
| doc/ | specification (plan), interface, integration notes, design review |
| runs/ | the runs table and a record of each run that decided something |
| tests/cases/ | inputs written by the project for its own checks |
