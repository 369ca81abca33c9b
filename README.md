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

![Routed layout of release 1.0](doc/images/routed.png)

## Release 1.0

Release 1.0 is signed off. A clean clone of commit d0ab5e4 with an empty
build folder gave SIGNOFF PASS in `make signoff` (whole sign-off command,
then every own check passing) and again in the release run
(`signoff run signoff/psync.toml --release`), and `make handoff` in the same
build wrote and read back every hand-off view (runs/release-1.0.rst). The
hand-off views come from the scripts of commit 906eeed, which change only
how the Liberty models are written, on the same layout. Every figure below
comes from that build unless its row says otherwise; runs/signoff.csv holds
the sign-off figures and runs/signoff-closure.rst the worst paths.

| Target | Specification | Measured in release 1.0 |
|---|---|---|
| Size | about 32,000 cells (ceiling 64,000) | 29,927 synthesized cells at N = 32 (28,883 without buffers and ties) |
| Setup, slow corner, 5% OCV | core 8.51, ctl 17.02, smp and lrx 10.0 ns | worst slack +0.130 ns (transmit window, fast), +0.152 ns at slow; core_clk +0.176 ns |
| Hold, every corner, both modes | 0 ns with 50 ps uncertainty | worst +0.035 ns (func and shift, fast, an SRAM input pin) |
| Hold-repair area, by cause | under 8% of cell area | 5,897 um2 in 496 cells, 0.79%, by traced cause: shift 176, crossing 2,420, SRAM pins 3,300, I/O 0 (runs/hold-repair.rst, scripts of 2c21c07) |
| Skew / insertion per domain (own check) | 0.6 ns / 2.7 ns | worst skew 0.558 ns (smp, slow), worst insertion 1.218 ns (core, slow) |
| Scan chains (own checks) | 8, lengths within 5% | 8 chains of 889 to 890 flops (0.11%), each shifted through in simulation |
| Link transmit window at the pins | data within 0.4 ns of ltx_clk | window slack at least +0.130 ns on either side at every corner; data 0.06 to 0.17 ns ahead of the clock (runs/transmit-window.rst) |
| Static IR drop per rail | under 3% | 0.054% on VDD, 0.047% on VSS at 42.25 mW of workload power |
| Throughput | 1.0 weight per core cycle | 1.0 over every backlog of the workload run |
| Record to weight latency | every weight within 32 core cycles | 32 at most, as the testbench measures it from the pins |
| Pins to timestamp | 4 sample cycles on transmit, 6 on receive | 2 and 3 in the workload and link runs (FIGURE transmit_latency_cycles and receive_latency_cycles), also at N = 16 and 24 |
| Testbench | every run at N = 16 to 32 | 10 runs pass at N = 32 (sign-off bench, 20 gate-level runs) and at N = 16 and 24 (`make bench-sizes`) |
| Coverage | 90% of lines and branches | 99.93% of lines, 99.17% of branches |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (97%), 17 of 20 (85%) |
| Outline | frozen with the RTL, 3,388,700 to 3,388,800 um2 | 1,840.86 um square box (3,388,766 um2) with the 920.22 by 922.32 um notch |
| Starting utilization over the L | 52% | 51.8% at the frozen outline |
| DRC and LVS | no marker | 0 markers (main and extra rules in `make signoff`), LVS clean |
| Liberty models against the block (hand-off) | a few ps | within 4.7 ps outside the transmit window, which a model cannot credit with the shared clock path (runs/handoff-models.rst) |

## What is closed and what is open

Closed in this release: the outline frozen with the RTL is one of the
specification's goals and is met; the testbench passes every run at
N = 16, 24 and 32, after the model of the record FIFO was fixed at N = 24
(runs/n24-mismatch.rst, the RTL was right); the transmit timestamp is
checked and printed in both directions; three surviving mutants got
directed runs; the link transmit window is centred by a new forwarding
chain, the only logic change since the freeze (plan, section RTL freeze);
the hand-off SDCs have every value resolved and read alone in a fresh
timer; the hold repair is reported by cause from the routed database; the
Liberty models agree with the block; and the integration notes take their
figures from the release build.

Open, and listed in signoff/pending as a row of the project's own: four
mutants of the sign-off draw survive, and none of them can change a port
(the plan, section Mutants that no port shows, gives the reasons cycle by
cycle). Both mutant bars are met.

Known weaknesses, not failures: the smp domain's skew is 0.558 ns at the
slow corner, 0.042 ns inside its limit; the release run skips the kit's
extra DRC rules for a block of this size, which the `make signoff` run
ran and passed; no testbench run times a gain or loop_enable write against
a record in flight, whose outcome the interface document states.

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
timestamp check of frames with an old T1, the same function checks and
sizes on the patched sources of release 1.1 (and the refusal by its epoch
rule of release 1.0's RTL), then synthesis, floorplan, power
grid, scan insertion, placement and scan stitching, the floorplan and scan check (and its refusal of a bad
placement), the equivalence check of the placed netlist against the RTL,
and the early sign-off of the constraints on the placed design.

`make signoff` rebuilds the block from a clean checkout to GDS, runs the
whole sign-off command with `--record` and then the project's own checks
(22 minutes on 8 threads for release 1.0; `make
own-checks`: scan shift through every chain, a four-state reset run, chain
balance, clock skew and insertion, link transmit skew and hold-repair area
by cause). `make handoff` writes the hand-off views (abstract LEF, Liberty
for both modes at the slow and fast corners, SPEF, netlist, an SDC for each
mode and corner with every value resolved, and GDS) into build/handoff/,
with reports of the hold repair by cause, of the models against the block
and of the figures in the integration notes, and reads the views back.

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
