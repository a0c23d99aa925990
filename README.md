# Assinie-LDPC

`ldpc_decoder` is the weighted bit-flipping LDPC decoder of one NAND channel of an SSD controller. It takes the hard
page and two soft pages of a 9,216-bit quasi-cyclic codeword on a 32-bit AXI4-Stream port, decodes it in one
initializing sweep and up to a programmed number of flip passes, and returns the 1 KiB of data and a status word on a
64-bit AXI4-Stream port. It is hardened as one flat block in ASAP7 at 1.2 GHz, with nine 64x256 SRAM macros holding
three codeword slots, so that loading, decoding and draining overlap.

![Routed layout by unit](doc/layout.png)

The picture shows the routed layout of release 1.3 without its wires, with every standard cell in the colour of its
unit and the nine SRAM macros along the south edge. [A picture with the wires](doc/layout_routed.png) is beside it.
`make unit-image` and `make routed-image` drew both from the release build (release-04).

## Release 1.3

Release 1.3 is tagged `v1.3`. Its layout was built from a clean checkout of commit `6bbb092` with
`make -k signoff views` in 25 min 38 s (runs signoff-11, checks-06 and views-07), and its release run of the sign-off
command, with SIGNOFF PASS, is recorded with them in release-04. The commits after `6bbb092` change no input of a
layout stage. **The block is not signed off on the partial-load power target**: with the macros counted, partial load
takes 40.04% of full-load power against 40% (40.07% in release 1.2). That is the project's own check, which the
sign-off command does not run, and it stands in `signoff/pending`.

What changed from release 1.2 (`v1.2`), each with its run record in `runs/`:

* The ECO stage returns the LVT clock gates to RVT where their enables and the paths below them keep their slack
  (`4ba5ceb`, brought back in `04f5023`), 347 of 371 gates. It now returns LVT cells only down to 20 ps of setup
  (`d9e391c`) and repairs hold with a margin of 14 ps (`125ca2f`), because sign-off read 3 to 15 ps less setup than
  that stage on the layouts of this release. Sign-off reads +11.5 ps of setup and +11.0 ps of hold (+9.7 ps and
  +9.8 ps in release 1.2), full load falls from 25.910 to 25.848 mW, and the standard cells take 0.430 mW at idle
  instead of 0.440 mW (power-11).
* A spine with taps and a delay chain for each unit gate took the clock above the gates from 254 to 160 uW at idle
  and partial load to 39.7 to 39.97% of full load, but no form of it kept sign-off's setup and the port register
  spread together, so the release keeps the tree of release 1.2 (`81404af` to `0c726ac`, `6bbb092`, power-13).
* Two tries held still the registers whose results the initializing sweep drops and saved 0.14 nJ a sweep, but
  missed sign-off's setup, also with the new ECO margins, so neither is kept (`cf0dc17`, `4cdaa7c`, power-12). A
  return of cells to smaller drives saved 2.5 uW and lost 0.05 ps of hold, and charging each flop with its own
  delays kept more flops LVT, so neither is kept (power-11).
* `make clock-trunk` lists every cell above the unit gates with its load, wires, slew and power at idle,
  `make leakage-classes` gives the cell leakage at idle by class and threshold voltage, and `make power-breakdown`
  splits each sweep by unit, macro access and register group. `make clock-structure` loads both corners as the
  layout stages do and leaves out its setup figure.
* `make bench-extra` writes a further run set of the vector writer (cut second soft pages, resets in mid page, 18
  codewords back to back) and runs the locked bench on it at 8 settings of gaps and stalls, which makes the further
  runs of the design review repeatable (bench-02).
* The design review lists the findings of this release (D1 to D5), and the rebuild of the earlier releases names the
  `FLOW_HOME` value that their layout commits need.

Chip integration starts from [the integration notes](doc/integration.rst), which give the figures of release 1.3,
and the tools that build the block are listed with their versions and steps in [tools/README.rst](tools/README.rst).

## Targets and results

Timing is at SS 0.63 V 100 C with 5% OCV, hold at FF. Each figure names the run that made it, recorded in `runs/`;
signoff-11, checks-06 and views-07 are the release build (release-04).

| Target | Specification | Result | Run |
|---|---|---|---|
| Clock, function | 833 ps (1.2 GHz), setup uncertainty 25 ps | setup slack +11.5 ps | signoff-11 |
| Hold | 10 ps uncertainty, FF | hold slack +11.0 ps | signoff-11 |
| Scan shift clock | 10 ns, `scan_en` timed as a tester input | setup slack +0.76 ns, hold slack +11.0 ps | signoff-11 |
| Channel port budget | 330 ps outside the block | met in setup and hold, +30.5 ps of setup on `ch_axis_tvalid` | signoff-11 |
| Buffer-manager port budget | 375 ps outside the block | met in setup and hold, +66.8 ps of setup on `bm_axis_tdata` | signoff-11 |
| Port registers | within 5% of the period of the mean arrival | 14.4 ps | checks-06 |
| Outline | 4:1, starting utilization 52%, die at most 43,700 um2 | die 411.534 x 106.11 um (43,668 um2), fixed at RTL freeze; 55.8% routed | signoff-11 |
| Pins | channel south, buffer manager north, clock, reset and scan west | held by the layout check | checks-06, CI |
| Routing layers | signals M1 to M7, M8 and M9 for power | signals on M2 to M7, supply mesh on M8 and M9 | signoff-11 |
| Static IR drop | 3% per rail, 3 mW per macro added | 0.55% | signoff-11 |
| SLVT share | at most 35% of cells | 0% (92.6% RVT, 7.4% LVT) | checks-06 |
| Scan | full scan, chains of at most 400 flops | 40 chains of at most 295 flops, every flop chained, all 40 shift | checks-06 |
| Clock gating | at least 92% of flops behind a gate | 99.98% (11,765 of 11,767) | checks-06 |
| Idle power | standard cells at most 15% of full load | 2.2% (6.2% with the macros) | checks-06 |
| Partial-load power | at most 40% of full load, macros counted | **40.04%, open** (36.1% in standard cells) | checks-06 |
| Throughput | 864 cycles a codeword at two passes | 864 (`bench_codeword_cycles`) | signoff-11 |
| Function | output equal to the reference model bit for bit | all 12 bench runs pass, on the RTL and in gate simulation; 120 further runs pass on the RTL | signoff-11, bench-02 |
| Coverage and mutants | 90% of lines and branches; 85% of all and 70% of control mutants | 100% and 99.6%; 29 of 30 and 16 of 20 (28 of 30 in runs where the proof that sets aside an equivalent mutant runs out of time) | signoff-11, mutants-01 |
| DRC and LVS | no class of error beyond a stock block's | passed | signoff-11 |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, each loaded | all written and loaded; Liberty views within 1.2 ps of flat timing | views-07 |

Power at full load is 19.5 mW in standard cells and 6.4 mW in the macros at SS, 2.0 mW of it on the macros' data
and address pins, which the timer leaves out and the power check adds from the macro view (checks-06). The first
synthesis gave 41,945 cells against the planned 50,000, and the release 1.3 netlist has 52,062, with 67,606 cells
placed. Figures that rest on
the macro's typical-only view (its timing and power) are estimates, and the design rule deck runs on a draw of the
die's windows, as sign-off runs it.

## Still open

These items stay listed until they close:

* Partial-load power takes 40.04% of full load with the macros counted, against 40% (checks-06). It stands in
  `signoff/pending` as `power_partial_with_macros`, and the block is not signed off on this target. Of the constant
  part of about 1.59 mW, 1.16 mW is the macros' leakage. The spine above the unit gates (power-13) and the second
  sweep try (power-12) each brought the ratio under 40% on their layouts, but neither held sign-off's setup.
* Finding D1: the clock above the unit gates still takes about 0.24 mW in every cycle, and the spine that would take
  a third of it off needs its sinks matched on routed wires (power-13). Finding D3: the bench cannot see the channel
  decisions that the decode core writes back (power-12).
* Finding L2 of the design review: a mutant that leaves a clock gate open changes power alone, and only a bench that
  reaches inside the design, which sign-off's design check forbids, can catch it (bench-01). The survivors U3 to U5
  are such mutants.
* The SRAM macro has a typical-only Liberty view, so the timing of paths at the macros' pins, the macros' power and
  the ratios that count it, and the static IR drop are estimates (integration notes, section "Estimates").

The mutant check gives 28 or 29 of 30 depending on the machine's load (U7, mutants-01). The view match
(`views_liberty_match`), open at release 1.1, closed on the release 1.2 views (views-06) and holds on release 1.3's
(views-07). Its cause in release 1.1 was not found (views-05).

## Building and testing

The test command is `make ci`. It runs the reference model's tests, the sign-off command's lock, design, bench and
mutant checks, synthesis and the layout flow through placement, the equivalence proof of the placed netlist against
the RTL, the sign-off command's early checks on the placed design, and the layout check of floorplan and scan
targets. `.ci/run` installs what it needs and calls it on a clean checkout.

`make signoff` rebuilds the block from a clean checkout to GDS, through the ECO stage, runs the project's own checks
and then the whole sign-off, and fails if any of them failed, so `make -k signoff views` is the release build. `make views` writes the hand-off views (GDS, LEF,
Liberty at SS and FF, netlist, SPEF and SDC) under `build/views/` and reads each back with the tool that consumes it.
`make power-breakdown` splits a layout's power by unit, clock part, macro pin and sweep, and by macro access and
register group within each sweep. `make clock-trunk` and `make leakage-classes` give the clock above the unit gates
and the cell leakage by class of a layout, and `make bench-extra` runs the locked bench on the further run set of the
vector writer (about two minutes; not part of `make ci`).

The project needs the installed `signoff` command, which is the sign-off of record, and the tools listed with their
versions and steps in [tools/README.rst](tools/README.rst). The ASAP7 platform is read where it is installed.
`build/` holds every output and is never committed.

## Releases

A release is built from its layout commit. The commits after it, up to the release's records commit, change no input
of a layout stage, and the release's tag marks the records commit. For releases 1.0 and 1.1 they change only
documents, records and the pending list. For release 1.2 they also set the platform's default in the Makefile, add
the `threshold-paths` target and change the view check's SPEF rule (release-03). For release 1.3 they change only
documents, records, the sign-off record and the pending list (release-04).

Release 1.0 (tag `v1.0`) has its layout from commit `a37afb4` and its records up to `9e9f8e9`. Its layout was built
with `make signoff` and then `make views` (signoff-08, checks-03 and views-03), and its release run of the sign-off
command is release-01.

Release 1.1 (tag `v1.1`) has its layout from commit `67b42c7` and its records up to `83b3e14`. Its layout was built
with `make -k signoff views` (signoff-09, checks-04 and views-04), and its release run of the sign-off command is
release-02.

At the layout commits of releases 1.0, 1.1 and 1.2 the layout rules read the platform's location before the
synthesis include sets its default, so their rebuild stops at the floorplan unless `FLOW_HOME` names the installed
flow, which holds the ASAP7 platform (release-03). The builds of record ran where the environment set it. With the
flow in `/opt/orfs/flow`, the rebuild is `make -k signoff views FLOW_HOME=/opt/orfs/flow` (for release 1.0,
`make signoff FLOW_HOME=/opt/orfs/flow` and then `make views FLOW_HOME=/opt/orfs/flow`). From commit `540cc1c` on, the
Makefile sets that default itself.

Release 1.2 (tag `v1.2`) has its layout from commit `cdec84f` and its records up to the tagged commit. Its layout was
built with `make -k signoff views` (signoff-10, checks-05 and views-06), and its release run of the sign-off command,
its power breakdown and `make ci` on a clean clone are recorded in release-03.

Release 1.3 (tag `v1.3`) has its layout from commit `6bbb092` and its records up to the tagged commit. Its layout was
built with `make -k signoff views` (signoff-11, checks-06 and views-07), and its release run of the sign-off command,
its power breakdown and `make ci` on a clean clone are recorded in release-04.

To rebuild a release, clone the repository and check out the release's layout commit, for release 1.3:

```
git clone <repository> <dir> && cd <dir> && git checkout 6bbb092
make -k signoff views
```

This rebuilds the block from synthesis to GDS through the ECO stage under `build/`, runs the project's own checks and
the whole sign-off command (`build/signoff-run/`), and writes the hand-off views in `build/views/` and reads each back.
`-k` lets make go on to the views after the power check fails on its open row, so the build ends with an error at
every release. At the layout commits of releases 1.1 and 1.2 the view check fails as well, at 1.2 on its former SPEF
rule, and `make check-views` at the tagged commit of release 1.2 passes on the same views. The release run of the sign-off command,
`signoff run signoff/ldpc_decoder.toml --release`, then runs on the same layout. Its record check compares the layout
with `runs/signoff.csv`, so for release 1.1 the checkout was first moved to `caa3379`, which brings that file to
signoff-09 and changes nothing the build reads, for release 1.2 to `e085af1`, and for release 1.3 to `1f1c184`. A plain clone may lack the tags. The commits are what count, and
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
