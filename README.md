# Assinie-LDPC

`ldpc_decoder` is the weighted bit-flipping LDPC decoder of one NAND channel of an SSD controller. It takes the hard
page and two soft pages of a 9,216-bit quasi-cyclic codeword on a 32-bit AXI4-Stream port, decodes it in one
initializing sweep and up to a programmed number of flip passes, and returns the 1 KiB of data and a status word on a
64-bit AXI4-Stream port. It is hardened as one flat block in ASAP7 at 1.2 GHz, with nine 64x256 SRAM macros holding
three codeword slots, so that loading, decoding and draining overlap.

![Routed layout](doc/layout.png)

The block is **not signed off**. The open items stand in `signoff/pending` and below.

## Targets and results

Timing is at SS 0.63 V 100 C with 5% OCV, hold at FF. Each figure names the run that made it, recorded in `runs/`.

| Target | Specification | Result | Run |
|---|---|---|---|
| Clock, function | 833 ps (1.2 GHz), setup uncertainty 25 ps | setup slack +18.6 ps | signoff-01 |
| Hold | 10 ps uncertainty, FF | hold slack +3.7 ps | signoff-01 |
| Scan shift clock | 10 ns | met | signoff-01 |
| Channel port budget | 330 ps outside the block | met in setup and hold | signoff-01 |
| Buffer-manager port budget | 375 ps outside the block | met in setup and hold | signoff-01 |
| Port registers | within 5% of the period of the mean arrival | 17.5 ps | signoff-01 |
| Outline | 4:1, starting utilization 52% | core 405.22 x 101.25 um, 52.1% after the scan swap, 55.3% routed | place-04, signoff-01 |
| Pins | channel south, buffer manager north, clock, reset and scan west | held by the layout check | place-04 |
| Routing layers | signals M1 to M7, M8 and M9 for power | routing check passed | signoff-01 |
| Static IR drop | 3% per rail, 3 mW per macro added | 0.57% | signoff-01 |
| SLVT share | at most 35% of cells | 0%, as no step is offered SLVT cells | place-04 |
| Scan | full scan, chains of at most 400 flops | 40 chains of 264 to 265 flops | place-04 |
| Clock gating | at least 92% of flops behind a gate | 99.98% | first synthesis |
| Idle power | at most 15% of full load | not measured yet | |
| Partial-load power | at most 40% of full load | not measured yet | |
| Throughput | 864 cycles a codeword at two passes | 864 (`bench_codeword_cycles`) | bench `workload` |
| Function | output equal to the reference model bit for bit | every bench run passes | bench, all runs |
| DRC | no class of error beyond a stock block's | 148 markers of M6.W.2 on the grid's stacked vias | signoff-01 |

The first synthesis gave 41,945 cells and 10,594 flops against the planned 50,000 cells (`runs/place-01.rst`).

## Building and testing

The test command is `make ci`. It runs the reference model's tests, the sign-off command's lock, design, bench and
mutant checks, synthesis and the layout flow through placement, the equivalence proof of the placed netlist against
the RTL, the sign-off command's early checks on the placed design, and the layout check of floorplan and scan
targets. `.ci/run` installs what it needs and calls it on a clean checkout.

`make signoff` rebuilds the block from a clean checkout to GDS and runs the whole sign-off and the project's own
checks. `make views` writes the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC) under
`build/views/`.

The project needs the installed `signoff` command, which is the sign-off of record, and the tools listed with their
versions and steps in [tools/README.rst](tools/README.rst). The ASAP7 platform is read where it is installed.
`build/` holds every output and is never committed.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, design review, floorplan and clocking |
| `rtl/` | The RTL, one module per file, and the generated code package |
| `sim/` | Simulation models of the SRAM macro and the clock-gate cell |
| `model/` | Reference model, code search, vector writer and their tests |
| `tb/` | Self-checking testbench |
| `tests/cases/` | Vectors written by the model for each bench run |
| `constraints/` | Constraints of the `func` and `shift` modes |
| `flow/` | Floorplan, scan, power grid, placement, clock tree, routing, finish and view scripts |
| `scripts/` | The project's own checks and small helpers |
| `tools/` | Make includes and scripts that name the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `runs/` | Table and records of the layout and sign-off runs |
