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

![Routed layout of release 1.1](doc/images/routed.png)

## Releases

| Release | Commit | Change | Rebuilt by |
|---|---|---|---|
| 1.0 | bcbfc3e | first release | `git checkout bcbfc3e && make signoff` |
| 1.1 | 101cfe2 | loop settings apply to whole epochs, made as a functional ECO on release 1.0's routed database (runs/eco-1.1.rst) | `git checkout 101cfe2 && make signoff`, which builds release 1.0 and then the ECO |
| 1.2 | in progress | power recovery in the correlator: the accumulator ring becomes a clock-gated bank | |

Release 1.1's change is now part of the sources: rtl/, tb/ and design.json
hold its function, and the layout is built from them by the main flow, so
`make final` and `make signoff` build one layout of release 1.1's function
on release 1.0's floorplan, pins and outline. Release 1.2 starts from that
layout. The figures below are release 1.1's, from a clean build of commit
6912dd0 (runs/release-1.1.rst), until the folded layout has been signed
off.

| Target | Specification | Release 1.1 | Release 1.0, where it differs |
|---|---|---|---|
| Size | about 32,000 cells (ceiling 64,000) | 30,031 cells in the synthesis of the patched sources, the reference of the change | 29,927 |
| Change on the routed database | no release 1.0 cell moved, cells added within the plan's bound | 0 moved, 106 added (bound 116), 6 removed, 234 nets rerouted | |
| Setup, slow corner, 5% OCV | core 8.51, ctl 17.02, smp and lrx 10.0 ns | worst slack +0.129 ns (transmit window, fast), +0.152 ns at slow | |
| Hold, every corner, both modes | 0 ns with 50 ps uncertainty | worst +0.035 ns (func and shift, fast, an SRAM input pin) | |
| Hold-repair area, by cause | under 8% of cell area | 6,101.8 um2 in 512 cells, 0.82%, by traced cause: shift 176, crossing 2,589, SRAM pins 3,300, I/O 0, within one clock 36 (runs/hold-repair.rst) | 5,897 um2 in 496 cells, 0.79% |
| Skew / insertion per domain (own check) | 0.6 ns / 2.7 ns | worst skew 0.558 ns (smp, slow), worst insertion 1.218 ns (core, slow) | |
| Scan chains (own checks) | 8, lengths within 5% | 8 chains of 889 to 905 flops (1.77%), each shifted through in simulation | 889 to 890 (0.11%) |
| Link transmit window at the pins | data within 0.4 ns of ltx_clk | window slack at least +0.129 ns at every corner; data 0.07 to 0.17 ns ahead of the clock | |
| Static IR drop per rail | under 3% | 0.054% / 0.047% at 42.37 mW of workload power | 0.054% / 0.047% at 42.25 mW |
| Throughput | 1.0 weight per core cycle | 1.0 over every backlog of the workload run | |
| Record to weight latency | every weight within 32 core cycles | 32 at most, as the testbench measures it from the pins | |
| Pins to timestamp | 4 sample cycles on transmit, 6 on receive | 2 and 3 in the workload and link runs, also at N = 16 and 24 | |
| Loop settings against records | one setting per epoch (release 1.1) | every record of 1,714 write offsets (free port and drains) on its epoch's setting, `loop_epochs` on resets and run rising | 1.0 rule checked the same way |
| Testbench | every run at N = 16 to 32 | 12 runs pass at N = 32 (sign-off bench and gate-level runs on both netlists) and at N = 16 and 24 (in the CI run of the same commit) | 11 runs |
| Coverage | 90% of lines and branches | 99.93% of lines, 99.18% of branches | 99.93% of lines, 99.17% of branches |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | 29 of 30, 17 of 20 |
| Outline | frozen with the RTL, 3,388,700 to 3,388,800 um2 | 1,840.86 um square box (3,388,766 um2) with the 920.22 by 922.32 um notch, unchanged | |
| DRC and LVS | no marker | 0 markers (main and extra rules in `make signoff`), LVS clean | |
| Liberty models against the block (hand-off) | a few ps | within 3.6 ps outside the transmit window, 146.8 ps at the transmit pins, whose clock path a model cannot see | within 4.7 ps outside the transmit window, 146.8 ps at the transmit pins |

## What is closed and what is open

Open, and listed in signoff/pending as a row of the project's own: mutants
of the sign-off draw survive that no port can show (three in release 1.1's
function; the plan, section Mutants that no port shows, gives the reasons). Both mutant bars are met.

Known weaknesses, not failures: `STATUS` bit 5 falls only at an element-0
record, so with the correlator stopped it stays high although no record is
left to write back (the interface document tells the host what to do); the
ID register's version reads 1 in every release, so software cannot tell
them apart by it; the smp domain's skew is 0.558 ns at the slow corner, 0.042 ns inside its
limit; the release run skips the kit's extra DRC rules for a block of this
size, which the `make signoff` run ran and passed; the own checks' timing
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
simulator (and its refusal of two bad inputs), the refusal by the transmit
timestamp check of frames with an old T1, then synthesis, floorplan, power grid, scan
insertion, placement and scan stitching, the floorplan and scan check (and
its refusal of a bad placement), the equivalence check of the placed
netlist against the RTL, and the early sign-off of the constraints on the
placed design. On a clean clone of 101cfe2 with an empty HOME, `.ci/run`
passed in 17 minutes, with the change's checks that this checkout no
longer has.

`make signoff` rebuilds the block from a clean checkout to GDS and runs
the whole sign-off command with `--record` and then the project's own
checks (`make own-checks`: scan shift through every chain, a four-state
reset run, chain balance, clock skew and insertion, link transmit skew and
hold-repair area by cause). `make handoff` writes the hand-off views
(abstract LEF, Liberty for both modes at the slow and fast corners, SPEF,
netlist, an SDC for each mode and corner with every value resolved, and
GDS) into build/handoff/, with reports of the hold repair by cause, of the
models against the block and of the figures in the integration notes, and
reads the views back.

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
