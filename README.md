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

![Placed layout](doc/images/placed.png)

## Targets and results

Figures name the run that made them; runs/ has the records. Nothing here
is signed off yet: sign-off has not been run on a routed layout.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Size | about 32,000 cells (ceiling 64,000) | 29,944 cells at N = 32 | first synthesis, be8d801 |
| Setup, slow corner, 5% OCV | core 8.51, ctl 17.02, smp and lrx 10.0 ns | placed, ideal clocks: WNS +0.69 / +3.22 / +1.81 / +4.32 ns | first placement, e3b400c |
| Hold, every corner, both modes | 0 ns with 50 ps uncertainty | not yet analysed | |
| Hold-repair area | under 8% of cell area | not yet measured | |
| Skew / insertion per domain | 0.6 ns / 2.7 ns | no clock tree yet | |
| Scan chains | 8, lengths within 5% | 8 chains of 889 to 890 flops (0.11%) | first placement, e3b400c |
| Link transmit data-to-clock skew | within 0.4 ns | no clock tree yet | |
| Static IR drop per rail | under 3% | not yet analysed | |
| Throughput | 1.0 weight per core cycle | testbench figure pending | |
| Starting utilization over the L | 52% | 53.3% placed | first placement, e3b400c |

## What is closed and open

Closed: the RTL of every unit with bit-exact reference models, the
constraints of both modes, and the flow from synthesis through scan
stitching and detailed placement, which CI runs with the equivalence check
of the placed netlist against the RTL and the early sign-off of the
constraints. Open items and known misses are listed in signoff/pending.

## Using it

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design and testbench checks on the
sources, then synthesis, floorplan, power grid, scan insertion, placement
and scan stitching, the floorplan and scan check (and its refusal of a bad
placement), the equivalence check of the placed netlist against the RTL,
and the early sign-off of the constraints on the placed design.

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
