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

![Routed layout of release 1.2](doc/images/routed.png)

## Releases

| Release | Commit | Change | Rebuilt by |
|---|---|---|---|
| 1.0 | bcbfc3e | first release | `git checkout bcbfc3e && make signoff` |
| 1.1 | 101cfe2 | loop settings apply to whole epochs, made as a functional ECO on release 1.0's routed database (runs/eco-1.1.rst) | `git checkout 101cfe2 && make signoff`, which builds release 1.0 and then the ECO |
| 1.2 | this checkout, figures from c1ad385 | power recovery in the correlator: the accumulator ring becomes a clock-gated bank, and five rarely loaded register groups get clock gates | `make signoff` |

Release 1.2 cuts the workload power from 42.37 mW (release 1.1) to
26.77 mW, under its goal of 30.0 mW, and changes nothing that the ports or
registers show (plan, section Release 1.2; runs/power-1.2.rst). The
correlator now holds its 64 accumulators in an addressed bank of flops with
a clock gate per element, so only the visited element's pair takes a clock
edge, where the ring of release 1.1 shifted all of them on every sample.
Release 1.1's function is folded into the sources, and the block is laid
out anew from them on the same floorplan, pins and outline.

Release 1.2 is signed off. A clean clone of commit c1ad385 with an empty
build folder gave SIGNOFF PASS in `make signoff`, with the power goal met
and every own check passing, and again in the release run
(`signoff run signoff/psync.toml --release`); `make handoff` in the same
build wrote and read back the hand-off views (runs/release-1.2.rst). Later
commits change only documents, run records and a timing report of the flow,
and a clean `make signoff` of commit 43922c3 gave SIGNOFF PASS again, with
the same routed DEF, byte for byte.
Every figure below comes from that build, but for the runs at N = 16 and
24, which come from the CI run of the same commit.

| Target | Specification | Release 1.2 | Release 1.1, where it differs |
|---|---|---|---|
| Workload power (project's goal) | at most 30.0 mW (plan, section Release 1.2) | 26.77 mW | 42.37 mW |
| Size | about 32,000 cells (ceiling 64,000) | 31,747 cells after synthesis | 30,031 |
| Setup, slow corner, 5% OCV | core 8.51, ctl 17.02, smp and lrx 10.0 ns | worst slack +0.133 ns (transmit window, fast), +0.167 ns at slow | +0.129, +0.152 |
| Hold, every corner, both modes | 0 ns with 50 ps uncertainty | worst +0.070 ns (func and shift, fast, an SRAM input pin) | +0.035 |
| Hold-repair area, by cause | under 8% of cell area | 6,983.6 um2 in 617 cells, 0.89%, by traced cause: shift 299, crossing 2,805, SRAM pins 3,763, I/O 73, within one clock 44 | 6,101.8 um2 in 512 cells, 0.82% |
| Skew / insertion per domain (own check, every gated sink counted) | 0.6 ns / 2.7 ns | worst skew 0.578 ns (core, slow), smp 0.369 ns; worst insertion 1.346 ns (core, slow) | 0.558 ns (smp), 1.218 ns |
| Scan chains (own checks) | 8, lengths within 5% | 8 chains of 905 to 906 flops (0.11%), each shifted through in simulation | 889 to 905 (1.77%) |
| Link transmit window at the pins | data within 0.4 ns of ltx_clk | window slack at least +0.126 ns at every corner; data 0.06 to 0.17 ns ahead of the clock | +0.129 ns |
| Static IR drop per rail | under 3% | 0.042% / 0.053% at 26.77 mW | 0.054% / 0.047% at 42.37 mW |
| Throughput | 1.0 weight per core cycle | 1.0 over every backlog of the workload run | |
| Record to weight latency | every weight within 32 core cycles | 32 at most, as the testbench measures it from the pins | |
| Pins to timestamp | 4 sample cycles on transmit, 6 on receive | 2 and 3 in the workload and link runs, also at N = 16 and 24 | |
| Loop settings against records | one setting per epoch | every record of 1,714 write offsets (free port and drains) on its epoch's setting, `loop_epochs` on resets and run rising | |
| Testbench | every run at N = 16 to 32, release 1.1's testbench unchanged | 12 runs pass at N = 32 (sign-off bench and gate-level runs on both netlists) and at N = 16 and 24 | |
| Coverage | 90% of lines and branches | 99.93% of lines, 99.18% of branches | |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | |
| Outline | frozen with the RTL, 3,388,700 to 3,388,800 um2 | 1,840.86 um square box (3,388,766 um2) with the 920.22 by 922.32 um notch, unchanged | |
| DRC and LVS | no marker | 0 markers (862 rules, main and extra, in `make signoff`), LVS clean | |
| Liberty models against the block (hand-off) | a few ps | within 6.3 ps outside the transmit window, 144.4 ps at the transmit pins, whose clock path a model cannot see | within 3.6 ps, 146.8 ps |

## What is closed and what is open

Open, and listed in signoff/pending as a row of the project's own: three
mutants of the sign-off draw survive that no port can show (the plan,
section Mutants that no port shows, gives the reasons). Both mutant bars
are met. The testbench is locked for release 1.2, so their better tests
follow after it.

Known weaknesses, not failures: the core domain's skew is 0.578 ns at the
slow corner, 22 ps inside its limit, because the SRAM clock leads are set
by the placement's estimate and one of them came to 0.445 ns after routing
(the folded layout before the change failed this check at 0.656 ns for the
same reason; runs/power-1.2.rst); `STATUS` bit 5 falls only at an element-0
record, so with the correlator stopped it stays high although no record is
left to write back (the interface document tells the host what to do); the
ID register's version reads 1 in every release, so software cannot tell
them apart by it; power is measured at the typical corner over one
workload run, without glitches; no test patterns exist for the new clock
gates beyond the scan shift; the release run skips the kit's extra DRC
rules for a block of this size, which the `make signoff` run ran and
passed; the own checks' timing session extracts with the platform's rules,
not sign-off's, so its slacks are not quoted.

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
placed design. On a clean clone of c1ad385 with an empty HOME, `.ci/run`
passed in 13 minutes.

`make signoff` rebuilds the block from a clean checkout to GDS (28 minutes
on 8 threads at c1ad385) and runs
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
