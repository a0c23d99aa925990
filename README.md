# Assinie-LDPC

`ldpc_decoder` is the weighted bit-flipping LDPC decoder of one NAND channel of an SSD controller. It takes the hard
page and two soft pages of a 9,216-bit quasi-cyclic codeword on a 32-bit AXI4-Stream port, decodes it in one
initializing sweep and up to a programmed number of flip passes, and returns the 1 KiB of data and a status word on a
64-bit AXI4-Stream port. It is hardened as one flat block in ASAP7 at 1.2 GHz, with nine 64x256 SRAM macros holding
three codeword slots, so that loading, decoding and draining overlap.

![Routed layout by unit](doc/layout.png)

The picture shows the routed layout of release 1.0 without its wires (the release 1.1 picture was not redrawn), with every standard cell in the colour of its
unit and the nine SRAM macros along the south edge.

## Release 1.1

Release 1.1 is tagged `v1.1`. Its layout was built from a clean checkout of commit `67b42c7` with
`make -k signoff views` (runs signoff-09, checks-04 and views-04), and its release run of the sign-off command is
release-02. The commits after `67b42c7` change only documents, records and the pending list. **The block is not signed
off on the partial-load power target**: with the macros counted, partial load takes 40.9% of full-load power against
40% (42.7% in release 1.0). The hand-off views also ask more setup or hold than flat timing at channel inputs, beyond
the view check's 5 ps. Both are the project's own checks, which the sign-off command does not run, and both stand in
`signoff/pending`.

What changed from release 1.0 (`v1.0`), each with its run record in `runs/`:

* Page packing: the hard and first soft pages are packed eight beats to a word while loading, so loading takes 288
  macro accesses a codeword instead of 720 (`1a5fa07`, power-03-packing).
* Stage B's metric trees take operands of their own, which hold still through the initializing sweep (`54eec43`,
  power-04).
* The fractional-drive cells are allowed, because they lower power at every load (`5a47225`, `1acd3ab`, power-06).
* Each slot's three macro gates sit below a slot gate of their own (`9aab9c5`), and the clock tree may use smaller
  buffers (`67b42c7`). Unit gates at the root of the tree, or kept whole without copies, cut idle power but were not
  kept (power-05, power-07).
* The egress holds its beats in a two-entry buffer, so `bm_axis_tready` reaches three flops and no longer the drain
  (`a701775`, `ac79ae7`, timing-01), and every bit-store request goes out as bank and address registers (`2378631`).
* The convergence flag is a register (`60f156c`), and the review findings V1 to V3 and M1 to M3 are in the design
  review.

Chip integration starts from [the integration notes](doc/integration.rst), and the tools that build the block are
listed with their versions and steps in [tools/README.rst](tools/README.rst).

## Targets and results

Timing is at SS 0.63 V 100 C with 5% OCV, hold at FF. Each figure names the run that made it, recorded in `runs/`;
signoff-09 and checks-04 are the release build.

| Target | Specification | Result | Run |
|---|---|---|---|
| Clock, function | 833 ps (1.2 GHz), setup uncertainty 25 ps | setup slack +3.5 ps | signoff-09 |
| Hold | 10 ps uncertainty, FF | hold slack +6.9 ps | signoff-09 |
| Scan shift clock | 10 ns, `scan_en` timed as a tester input | setup slack +0.76 ns, hold slack +6.9 ps | signoff-09 |
| Channel port budget | 330 ps outside the block | met in setup and hold | signoff-09 |
| Buffer-manager port budget | 375 ps outside the block | met in setup and hold, +92.5 ps on `bm_axis_tready` | signoff-09 |
| Port registers | within 5% of the period of the mean arrival | 23.7 ps | checks-04 |
| Outline | 4:1, starting utilization 52%, die at most 43,700 um2 | die 411.534 x 106.11 um (43,668 um2), fixed at RTL freeze; 55.7% routed | signoff-09 |
| Pins | channel south, buffer manager north, clock, reset and scan west | held by the layout check | checks-04, CI |
| Routing layers | signals M1 to M7, M8 and M9 for power | signals on M2 to M7, supply mesh on M8 and M9 | signoff-09 |
| Static IR drop | 3% per rail, 3 mW per macro added | 0.56% | signoff-09 |
| SLVT share | at most 35% of cells | 0% (73.9% RVT, 26.1% LVT) | checks-04 |
| Scan | full scan, chains of at most 400 flops | 40 chains of at most 295 flops, every flop chained, all 40 shift | checks-04 |
| Clock gating | at least 92% of flops behind a gate | 99.98% (11,765 of 11,767) | checks-04 |
| Idle power | standard cells at most 15% of full load | 4.6% (7.8% with the macros) | checks-04 |
| Partial-load power | at most 40% of full load, macros counted | **40.9%, open** (37.4% in standard cells) | checks-04, power-07 |
| Throughput | 864 cycles a codeword at two passes | 864 (`bench_codeword_cycles`) | signoff-09 |
| Function | output equal to the reference model bit for bit | all 12 bench runs pass, on the RTL and in gate simulation | signoff-09 |
| Coverage and mutants | 90% of lines and branches; 85% of all and 70% of control mutants | 100% and 99.6%; 29 of 30 and 16 of 20 | signoff-09 |
| DRC and LVS | no class of error beyond a stock block's | passed | signoff-09 |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, each loaded | all written and loaded; one figure of `ch_axis_tlast` 6.3 ps pessimistic, beyond 5 ps (open) | views-04 |

Power at full load is 20.7 mW in standard cells and 6.4 mW in the macros at SS, 2.0 mW of it on the macros' data
and address pins, which the timer leaves out and the power check adds from the macro view (checks-04). The first
synthesis gave 41,945 cells against the planned 50,000, and the release 1.1 netlist has 49,636. Figures that rest on
the macro's typical-only view (its timing and power) are estimates, and the design rule deck runs on a draw of the
die's windows, as sign-off runs it. The integration notes still give the figures of release 1.0 except where they
name a run of release 1.1.

## Still open

These items were open at release 1.1 and stay listed until they close:

* Partial-load power takes 40.9% of full load with the macros counted, against 40% (checks-04). It stands in
  `signoff/pending` as `power_partial_with_macros`, and the block is not signed off on this target.
* The Liberty views ask 6.3 ps more setup than flat timing at `ch_axis_tlast` at SS, against the view check's 5 ps
  (views-04). It stands in `signoff/pending` as `views_liberty_match`.
* Finding L2 of the design review: a mutant that leaves a clock gate open changes power alone, and only a bench that
  reaches inside the design, which sign-off's design check forbids, can catch it (bench-01).
* The SRAM macro has a typical-only Liberty view, so the timing of paths at the macros' pins, the macros' power and
  the ratios that count it, and the static IR drop are estimates (integration notes, section "Estimates").

## Building and testing

The test command is `make ci`. It runs the reference model's tests, the sign-off command's lock, design, bench and
mutant checks, synthesis and the layout flow through placement, the equivalence proof of the placed netlist against
the RTL, the sign-off command's early checks on the placed design, and the layout check of floorplan and scan
targets. `.ci/run` installs what it needs and calls it on a clean checkout.

`make signoff` rebuilds the block from a clean checkout to GDS, through the ECO stage, runs the project's own checks
and then the whole sign-off, and fails if any of them failed, so `make -k signoff views` is the release build. `make views` writes the hand-off views (GDS, LEF,
Liberty at SS and FF, netlist, SPEF and SDC) under `build/views/` and reads each back with the tool that consumes it.
`make power-breakdown` splits a layout's power by unit, clock part, macro pin and sweep.

The project needs the installed `signoff` command, which is the sign-off of record, and the tools listed with their
versions and steps in [tools/README.rst](tools/README.rst). The ASAP7 platform is read where it is installed.
`build/` holds every output and is never committed.

## Releases

A release is built from its layout commit. The commits after it, up to the release's records commit, change only
documents, records and the pending list, and the release's tag marks the records commit.

Release 1.0 (tag `v1.0`) has its layout from commit `a37afb4` and its records up to `9e9f8e9`. Its layout was built
with `make signoff` and then `make views` (signoff-08, checks-03 and views-03), and its release run of the sign-off
command is release-01.

Release 1.1 (tag `v1.1`) has its layout from commit `67b42c7` and its records up to `83b3e14`. Its layout was built
with `make -k signoff views` (signoff-09, checks-04 and views-04), and its release run of the sign-off command is
release-02.

To rebuild a release, clone the repository and check out the release's layout commit, for release 1.1:

```
git clone <repository> <dir> && cd <dir> && git checkout 67b42c7
make -k signoff views
```

This rebuilds the block from synthesis to GDS through the ECO stage under `build/`, runs the project's own checks and
the whole sign-off command (`build/signoff-run/`), and writes the hand-off views in `build/views/` and reads each back.
`-k` lets make go on to the views after the power check fails on its open row, and the view check then fails on its
own, so the build ends with an error at both releases. The release run of the sign-off command,
`signoff run signoff/ldpc_decoder.toml --release`, then runs on the same layout. Its record check compares the layout
with `runs/signoff.csv`, so for release 1.1 the checkout was first moved to `caa3379`, which brings that file to
signoff-09 and changes nothing the build reads. A plain clone may lack the tags. The commits are what count, and
`git tag -a v1.1 83b3e14 -m "Release 1.1"` re-creates a tag.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, design review, floorplan, clocking and integration notes |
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
