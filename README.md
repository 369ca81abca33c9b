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

![Routed layout](doc/images/routed.png)

## Targets and results

The layout figures come from the sign-off run on the layout that commit
b0db975 builds (`make final`, then `signoff run signoff/psync.toml`,
recorded in runs/signoff.csv); the function figures (testbench, gate-level
runs, coverage, mutants) from the testbench of commit 5e21644. The own
checks ran on the same layout (`make own-checks`). runs/ has the records.

| Target | Specification | Measured |
|---|---|---|
| Size | about 32,000 cells (ceiling 64,000) | 29,961 synthesized cells at N = 32, 37,234 placed with tree, hold and port cells |
| Setup, slow corner, 5% OCV | core 8.51, ctl 17.02, smp and lrx 10.0 ns | worst slack +0.175 ns (func, fast), +0.247 ns at slow |
| Hold, every corner, both modes | 0 ns with 50 ps uncertainty | worst +0.031 ns (func, slow); shift +0.046 ns |
| Hold-repair area | under 8% of cell area | 6,283 um2 in 549 cells, 0.85%: shift 552, crossing 2,551, SRAM pins 3,075, I/O 40, no cause 65 (runs/hold-repair.rst) |
| Skew / insertion per domain (own check) | 0.6 ns / 2.7 ns | worst skew 0.499 ns (smp, slow), worst insertion 1.18 ns |
| Scan chains (own checks) | 8, lengths within 5% | 8 chains of 889 to 890 flops (0.11%), each shifted through in simulation |
| Link transmit data-to-clock skew (own check) | within 0.4 ns | 0.12 to 0.27 ns, data ahead of ltx_clk |
| Static IR drop per rail | under 3% | 0.04% (0.50 mV) at 42.3 mW of workload power |
| Throughput | 1.0 weight per core cycle | 1.0 over every backlog of the workload run |
| Record to weight latency | every weight within 32 core cycles | 32 at most, as the testbench measures it from the pins |
| Coverage | 90% of lines and branches | 99.9% of lines, 99.2% of branches |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (97%), 17 of 20 (85%), testbench of commit a889bc5 |
| Pins to timestamp | 4 sample cycles on transmit, 6 on receive | 2 and 3 in the workload and link runs at N = 16, 24 and 32 |
| Starting utilization over the L | 52% | 51.8% at the frozen outline |
| DRC and LVS | no marker | 0 markers (main and extra rules), LVS clean |

## What is closed and open

The sign-off command gave SIGNOFF PASS on the whole run at N = 32 (layout of
commit b0db975, testbench of commit 5e21644; runs/signoff-pass.rst), and
the project's own checks passed on the same layout. The RTL is frozen at
N = 32 with the outline of the plan's section RTL freeze. The whole flow runs
from a clean checkout to GDS (`make signoff`: about 4 minutes to GDS and 25
for the sign-off command).

The testbench also passes every run at N = 16 and 24. At N = 24 the stall
and overflow runs used to fail because the testbench's model matched the
wrong record after a stall, not because of the RTL (see the run record of
the N = 24 mismatch).

Still open, and listed in signoff/pending:

- Four mutants of the sign-off draw survive, and none of them can change a
  port (the plan, section Mutants that no port shows, gives the reasons).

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
timestamp check of frames with an old T1, then synthesis, floorplan, power grid, scan insertion, placement
and scan stitching, the floorplan and scan check (and its refusal of a bad
placement), the equivalence check of the placed netlist against the RTL,
and the early sign-off of the constraints on the placed design.

`make signoff` rebuilds the block from a clean checkout to GDS, runs the
whole sign-off command and then the project's own checks (`make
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
