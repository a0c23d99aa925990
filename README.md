# Assinie-LDPC

`ldpc_decoder` is the weighted bit-flipping LDPC decoder of one NAND channel of an SSD controller. It takes the hard
page and two soft pages of a 9,216-bit quasi-cyclic codeword on a 32-bit AXI4-Stream port, decodes it in one
initializing sweep and up to a programmed number of flip passes, and returns the 1 KiB of data and a status word on a
64-bit AXI4-Stream port. It is hardened as one flat block in ASAP7 at 1.2 GHz, with nine 64x256 SRAM macros holding
three codeword slots, so that loading, decoding and draining overlap.

![Routed layout by unit](doc/layout.png)

The picture shows the routed layout of run eco-02 without its wires, with every standard cell in the colour of its
unit and the nine SRAM macros along the south edge.

The installed sign-off command gives **SIGNOFF PASS** on the routed layout, also from a clean checkout with `make signoff` (runs signoff-05 and signoff-06). One item stays open
in `signoff/pending`: with the macros counted, partial load takes 43.2% of full-load power, against 40%. Standard cells
alone take 39.6%, which is how the plan budgets it. The RTL is frozen at commit `f6d5f33`.

## Targets and results

Timing is at SS 0.63 V 100 C with 5% OCV, hold at FF. Each figure names the run that made it, recorded in `runs/`.

| Target | Specification | Result | Run |
|---|---|---|---|
| Clock, function | 833 ps (1.2 GHz), setup uncertainty 25 ps | setup slack +25.6 ps | signoff-05 |
| Hold | 10 ps uncertainty, FF | hold slack +1.2 ps | signoff-05 |
| Scan shift clock | 10 ns | setup slack +0.77 ns, hold slack +1.2 ps | signoff-05 |
| Channel port budget | 330 ps outside the block | met in setup and hold | signoff-05 |
| Buffer-manager port budget | 375 ps outside the block | met in setup and hold | signoff-05 |
| Port registers | within 5% of the period of the mean arrival | 17.7 ps | signoff-05 |
| Outline | 4:1, starting utilization 52% | core 405.22 x 101.25 um, 52.1% after the scan swap, 55.1% routed | place-04, signoff-05 |
| Pins | channel south, buffer manager north, clock, reset and scan west | held by the layout check | CI |
| Routing layers | signals M1 to M7, M8 and M9 for power | signals on M2 to M7, supply mesh on M8 and M9 | signoff-05 |
| Static IR drop | 3% per rail, 3 mW per macro added | 0.61% | signoff-05 |
| SLVT share | at most 35% of cells | 0% (72.3% RVT, 27.7% LVT), as no step is offered SLVT cells | eco-02 |
| Scan | full scan, chains of at most 400 flops | 40 chains of at most 267 flops, every flop chained, all 40 shift | checks-02 |
| Clock gating | at least 92% of flops behind a gate | 99.98% (10,670 of 10,672) | checks-02 |
| Idle power | standard cells at most 15% of full load | 4.1% (7.2% with the macros) | checks-02 |
| Partial-load power | at most 40% of full load | 39.6% in standard cells, 43.2% with the macros (open) | checks-02 |
| Throughput | 864 cycles a codeword at two passes | 864 (`bench_codeword_cycles`) | signoff-05 |
| Function | output equal to the reference model bit for bit | all 12 bench runs pass, on the RTL and in gate simulation | signoff-05 |
| Coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 100% and 99.6%; 27 of 30 and 16 of 20 | signoff-05 |
| DRC and LVS | no class of error beyond a stock block's | passed | signoff-05 |

The first synthesis gave 41,945 cells and 10,594 flops against the planned 50,000 cells (`runs/place-01.rst`), and
the frozen RTL gives 43,152 cells. Power at full load is 24.0 mW in standard cells and 5.8 mW in the macros at SS
(checks-02). Figures that rest on the macro's typical-only view (its timing and power) are estimates, and the design
rule deck runs on a draw of 93 of the die's 462 windows, as sign-off runs it.

## Building and testing

The test command is `make ci`. It runs the reference model's tests, the sign-off command's lock, design, bench and
mutant checks, synthesis and the layout flow through placement, the equivalence proof of the placed netlist against
the RTL, the sign-off command's early checks on the placed design, and the layout check of floorplan and scan
targets. `.ci/run` installs what it needs and calls it on a clean checkout.

`make signoff` rebuilds the block from a clean checkout to GDS, through the ECO stage, and runs the whole sign-off
and the project's own checks. `make views` writes the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC) under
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
