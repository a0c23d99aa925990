# Assinie-LDPC

`ldpc_decoder` is the weighted bit-flipping LDPC decoder of one NAND channel of an SSD controller. It takes the hard
page and two soft pages of a 9,216-bit quasi-cyclic codeword on a 32-bit AXI4-Stream port, decodes it in one
initializing sweep and up to a programmed number of flip passes, and returns the 1 KiB of data and a status word on a
64-bit AXI4-Stream port. It is hardened as one flat block in ASAP7 at 1.2 GHz, with nine 64x256 SRAM macros holding
three codeword slots, so that loading, decoding and draining overlap.

![Routed layout by unit](doc/layout.png)

The picture shows the routed layout of release 1.4 without its wires, with every standard cell in the colour of its
unit and the nine SRAM macros along the south edge. [A picture with the wires](doc/layout_routed.png) is beside it.
`make unit-image` and `make routed-image` drew both from the release build (release-05).

## Release 1.5

Release 1.5 is release 1.4 with one change of function, brought in as an ECO on release 1.4's routed layout:
configuration address 0x05, `sequence_restart`, is write only, and a write of any value restarts the sequence
number, so that the first codeword opened after the write's beat gets sequence 0 ([interface](doc/interface.rst),
section "Sequence restart"). Release 1.4 dropped such a write as an unknown address.

The RTL, constraints and layout scripts of release 1.4 stay as they are, so `make` rebuilds release 1.4's layout
unchanged. The RTL change and the test change are patches in `eco/` that make applies to a copy under
`build/eco-src/`. A scripted ECO stage (`flow/eco_patch.tcl`) takes the changed registers' cones from the patched
synthesis into release 1.4's final database, stopping at nets that the layout already computes, removes the gates left
dead, places the new cells with every start cell locked, repairs only the new nets and routes only the changed ones,
with other wires and the clock network fixed. The sign-off configuration `signoff/ldpc_decoder_eco.toml` proves the
ECO's netlist against the patched synthesis and compares its layout with release 1.4's under a `[frozen]` table.
The plan, the cones, the forms that failed and the figures before and after are in run record eco-01, and the review
of the plan is findings F1 to F10 of the design review.

| Figure | Release 1.4 | Release 1.5 | Run |
|---|---|---|---|
| Setup, worst path at SS | +19.1 ps | +18.4 ps, channel input to the ingress's main register gate | eco-01, release-06 |
| Hold, worst path at FF | +9.55 ps | +9.56 ps, the same scan hop | eco-01, release-06 |
| New paths (the restart decode) | none | +94.9 ps setup to the counter gate's enable, +37.3 ps hold | eco-01 |
| Partial load with the macros | 39.89%, 0.029 mW under 40% | 39.89%, 0.029 mW under 40% | eco-01, release-06 |
| Full load / idle standard cells | 25.695 / 0.350 mW | 25.698 / 0.350 mW | eco-01, release-06 |
| Cells added / removed / resized / moved | | 41 / 19 / 0 / 0 | eco-01 |
| Nets rerouted | | 141 (at most 146 by the configuration's goal) | eco-01 |
| ECO stage | | 40 s, against 43 min for a rebuild from clean | eco-01 |

Both configurations pass the whole sign-off command in the clean build: `ldpc_decoder` on the rebuilt release 1.4
layout, also with `--release`, and `ldpc_decoder_eco` on the ECO's (release-06). The `--release` run of
`ldpc_decoder_eco` was started and had not finished when the records were written, so it is open. Every own check passes on the ECO's layout. The
patched bench has the new run `sequence`, joins `config` and `limits` into one run to stay at 12, and has a wrap
test of 8.5 million cycles (`make eco-wrap`) outside the sign-off runs. The hand-off views of release 1.5 are written
from the ECO's layout under `build/eco-layout/views/` and read back; chip integration starts from
[the integration notes](doc/integration.rst), whose section "Release 1.5" gives the new register and what changed.

## Release 1.4

Release 1.4 is tagged `v1.4`. Its layout was built from a clean checkout of commit `0069e7b` with
`make -k signoff views` in 43 min 1 s (runs signoff-12, checks-07 and views-08), and its release run of the sign-off
command, with SIGNOFF PASS, is recorded with them in release-05. The commits after `0069e7b` change no input of a
layout stage. **The block meets every target of the specification**, the sign-off command's and the project's own
checks alike: partial load takes 39.89% of full-load power with the macros counted, against 40%, and full load is
25.695 mW. The figures that rest on the SRAM macro's typical-only view are estimates: the timing of paths at the
macros' pins, the macros' power and the ratios that count it, and the static IR drop (integration notes, section
"Estimates").

What changed from release 1.3 (`v1.3`), each with its run record in `runs/`:

* The clock above the unit gates is a spine with taps and a delay chain for each gate again (`0810a59`), the tree of
  power-13 with each sink's target corrected once on global routes, and with a finer last step for the reset
  synchronizer's flops, which the clock check counts among the port registers. The clock above the gates takes
  166.2 uW at idle instead of 254.1 uW, and 207.3 uW at full load instead of 291.6 uW; the chains below the gates
  add 0.2 to 10.1 uW (skew-01, release-05).
* A new skew stage between the ECO stage and the finish (`0810a59`, `8156793`, and the make rules in `2528209` and
  `0069e7b`) moves the clock of the worst paths' ends on the routed wires by swapping clock cells between RVT and LVT,
  timed as sign-off times it: on OpenROAD's extraction of the DEF with the vias' resistance, and in OpenROAD
  sessions. The router's own extraction read the spine's paths from 13.6 ps worse to 17.2 ps better than sign-off's
  on a layout of power-13, and from 21.4 ps worse to 21.9 ps better on the release layout.
  On the release layout the stage kept 6 of 9 moves and took setup from +10.8 to +17.4 ps by its own reading; loop
  stage B went from +10.8 to +20.9 ps and the slot 2 macros' read data into the drain from +15.8 to +29.5 ps
  (skew-01).
* Sign-off reads +19.1 ps of setup and +9.55 ps of hold (+11.5 and +11.0 ps in release 1.3). Partial load falls
  from 40.04% to 39.89% of full load, full load from 25.848 to 25.695 mW, and idle from 0.430 to 0.350 mW in the
  standard cells, so `power_partial_with_macros` is closed and the pending list is empty (checks-07).
* `make extraction-compare` compares a layout's slack on the router's own extraction with OpenROAD's,
  `make clock-trunk CLOCK_TRUNK_LOAD=partial` (or `workload`) gives the clock above the gates at those loads, and
  `make clock-chains` the power of the delay chains above and below the gates (`3d2d6d8`).
* The RTL, the bench, the outline and the macros are those of release 1.3. The release's worst paths are in the
  table below and in release-05, with those at a macro pin marked as estimates.

Chip integration starts from [the integration notes](doc/integration.rst), which give the figures of release 1.4,
and the tools that build the block are listed with their versions and steps in [tools/README.rst](tools/README.rst).

## Targets and results

Timing is at SS 0.63 V 100 C with 5% OCV, hold at FF. Each figure names the run that made it, recorded in `runs/`;
signoff-12, checks-07 and views-08 are the release build (release-05).

| Target | Specification | Result | Run |
|---|---|---|---|
| Clock, function | 833 ps (1.2 GHz), setup uncertainty 25 ps | setup slack +19.1 ps, in the flip unit's update stage; +21.5 ps at the worst macro pin (an estimate) | signoff-12, release-05 |
| Hold | 10 ps uncertainty, FF | hold slack +9.55 ps, on a scan hop; +12.3 ps at the worst macro pin (an estimate) | signoff-12, release-05 |
| Scan shift clock | 10 ns, `scan_en` timed as a tester input | setup slack +0.76 ns, hold slack +9.55 ps | signoff-12 |
| Channel port budget | 330 ps outside the block | met in setup and hold, +20.0 ps of setup on `ch_axis_tvalid` | signoff-12 |
| Buffer-manager port budget | 375 ps outside the block | met in setup and hold, +67.7 ps of setup on `bm_axis_tlast` | signoff-12 |
| Port registers | within 5% of the period of the mean arrival | 15.3 ps | checks-07 |
| Outline | 4:1, starting utilization 52%, die at most 43,700 um2 | die 411.534 x 106.11 um (43,668 um2), fixed at RTL freeze; 55.8% routed | signoff-12 |
| Pins | channel south, buffer manager north, clock, reset and scan west | held by the layout check | checks-07, CI |
| Routing layers | signals M1 to M7, M8 and M9 for power | signals on M2 to M7, supply mesh on M8 and M9 | signoff-12 |
| Static IR drop | 3% per rail, 3 mW per macro added | 0.56% | signoff-12 |
| SLVT share | at most 35% of cells | 0% (90.5% RVT, 9.5% LVT) | checks-07 |
| Scan | full scan, chains of at most 400 flops | 40 chains of at most 295 flops, every flop chained, all 40 shift | checks-07 |
| Clock gating | at least 92% of flops behind a gate | 99.98% (11,765 of 11,767) | checks-07 |
| Idle power | standard cells at most 15% of full load | 1.8% (5.9% with the macros) | checks-07 |
| Partial-load power | at most 40% of full load, macros counted | 39.89% (35.8% in standard cells), 0.029 mW under the target; the macros' share is an estimate | checks-07 |
| Throughput | 864 cycles a codeword at two passes | 864 (`bench_codeword_cycles`) | signoff-12 |
| Function | output equal to the reference model bit for bit | all 12 bench runs pass, on the RTL and in gate simulation; 120 further runs pass on the RTL | signoff-12, bench-02 |
| Coverage and mutants | 90% of lines and branches; 85% of all and 70% of control mutants | 100% and 99.6%; 28 of 30 and 16 of 20 (29 of 30 in runs where the proof that sets aside an equivalent mutant finishes in time) | signoff-12, mutants-01 |
| DRC and LVS | no class of error beyond a stock block's | passed | signoff-12 |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, each loaded | all written and loaded; Liberty views within 1.4 ps of flat timing | views-08 |

Power at full load is 19.3 mW in standard cells and 6.4 mW in the macros at SS, 2.0 mW of it on the macros' data
and address pins, which the timer leaves out and the power check adds from the macro view (checks-07). The first
synthesis gave 41,945 cells against the planned 50,000, and the release 1.4 netlist has 52,062, with 68,063 cells
placed. Figures that rest on the macro's typical-only view (its timing and power) are estimates, and the design rule
deck runs on a draw of the die's windows, as sign-off runs it.

## Still open

No target of the specification is open, and `signoff/pending` is empty. These items stay listed until they close:

* Partial load passes with 0.029 mW to spare (39.89% against 40%, checks-07). Of the constant part of about 1.51 mW,
  1.16 mW is the macros' leakage, which no design change reaches, and the macro power is an estimate.
* Finding E1: the ECO stage's repair and leakage return still judge on the router's own extraction, which read the
  spine's paths from 13.6 ps worse to 17.2 ps better than sign-off's; only the skew stage times as sign-off does
  (skew-01). Finding E2: the skew stage's hold check left out 3 of its 9 moves on the release layout (skew-01).
* Finding D3: the bench cannot see the channel decisions that the decode core writes back (power-12).
* Finding L2 of the design review: a mutant that leaves a clock gate open changes power alone, and only a bench that
  reaches inside the design, which sign-off's design check forbids, can catch it (bench-01). The survivors U3 to U5
  are such mutants.
* The SRAM macro has a typical-only Liberty view, so the timing of paths at the macros' pins, the macros' power and
  the ratios that count it, and the static IR drop are estimates (integration notes, section "Estimates").
* The mutant check gives 28 or 29 of 30 depending on the machine's load (U7, mutants-01); the release build gave 28
  and `make ci` on the release's clean clone 29 (release-05).
* `make bench-extra` is not part of the sign-off command or of `make ci`.
* Release 1.5: neither draw of the mutant check (the default and `--seed 2`) put a mutant on the new logic, so the
  sign-off command's mutant check says nothing of it; 13 mutants made by hand were each caught by `sequence` or the
  wrap test (eco-01). The wrap test is in `make ci`, not in the sign-off runs. A restart and an opening in the same
  cycle cannot be made from the ports and rests on the RTL's assertion. The ECO stage judges timing on the router's
  own extraction at placement (finding E1), and the figures of record are sign-off's.

The view match (`views_liberty_match`), open at release 1.1, closed on the release 1.2 views (views-06) and holds on
release 1.4's (views-08). Its cause in release 1.1 was not found (views-05). Finding D1, the spine above the unit
gates, is closed by release 1.4 (skew-01, release-05).

## Building and testing

The test command is `make ci`. It runs the reference model's tests, the sign-off command's lock, design, bench and
mutant checks, synthesis and the layout flow through placement, the equivalence proof of the placed netlist against
the RTL, the sign-off command's early checks on the placed design, and the layout check of floorplan and scan
targets. `.ci/run` installs what it needs and calls it on a clean checkout.

`make ci` also applies the patches of `eco/`, runs the sign-off command's lock, design, bench, coverage and mutant
checks on the ECO configuration (`make eco-bench`) and the wrap test (`make eco-wrap`).

`make signoff` rebuilds the block from a clean checkout to GDS, through the ECO and skew stages, runs the project's own checks
and then the whole sign-off, then does the same for release 1.5's ECO (`make eco-signoff`: the patched copy, its
synthesis, the ECO stage, its GDS, the own checks on its layout and the sign-off of `ldpc_decoder_eco`), and fails if
any of them failed, so `make -k signoff views` is the release build. `make views` writes the views of both layouts.
`make eco-image` draws the ECO's cells and changed nets, and `make eco-power-breakdown` runs the power breakdown on
the ECO's layout. `make views` writes the hand-off views (GDS, LEF,
Liberty at SS and FF, netlist, SPEF and SDC) under `build/views/` and reads each back with the tool that consumes it.
`make power-breakdown` splits a layout's power by unit, clock part, macro pin and sweep, and by macro access and
register group within each sweep. `make clock-trunk`, `make clock-chains` and `make leakage-classes` give the clock above
the unit gates, its delay chains and the cell leakage by class of a layout, `make extraction-compare` compares the
router's extraction with OpenROAD's on it, and `make bench-extra` runs the locked bench on the further run set of the
vector writer (about two minutes; not part of `make ci`).

The project needs the installed `signoff` command, which is the sign-off of record, and the tools listed with their
versions and steps in [tools/README.rst](tools/README.rst). The ASAP7 platform is read where it is installed.
`build/` holds every output and is never committed.

## Releases

A release is built from its layout commit. The commits after it, up to the release's records commit, change no input
of a layout stage, and the release's tag marks the records commit. For releases 1.0 and 1.1 they change only
documents, records and the pending list. For release 1.2 they also set the platform's default in the Makefile, add
the `threshold-paths` target and change the view check's SPEF rule (release-03). For release 1.3 they change only
documents, records, the sign-off record and the pending list (release-04). For release 1.4 they change the same,
and add `make clock-chains` and its script (`3d2d6d8`), which no layout stage reads (release-05).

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

Release 1.4 (tag `v1.4`) has its layout from commit `0069e7b` and its records up to the tagged commit. Its layout was
built with `make -k signoff views` (signoff-12, checks-07 and views-08), and its release run of the sign-off command,
its power breakdown, its clock and leakage reports and `make ci` on a clean clone are recorded in release-05.

To rebuild a release, clone the repository and check out the release's layout commit, for release 1.4:

```
git clone <repository> <dir> && cd <dir> && git checkout 0069e7b
make -k signoff views
```

This rebuilds the block from synthesis to GDS through the ECO and skew stages under `build/`, runs the project's own checks and
the whole sign-off command (`build/signoff-run/`), and writes the hand-off views in `build/views/` and reads each back.
`-k` lets make go on to the views after the power check failed on its open row, so the build ended with an error at
releases 1.0 to 1.3; at release 1.4 it ends without one. At the layout commits of releases 1.1 and 1.2 the view check fails as well, at 1.2 on its former SPEF
rule, and `make check-views` at the tagged commit of release 1.2 passes on the same views. The release run of the sign-off command,
`signoff run signoff/ldpc_decoder.toml --release`, then runs on the same layout. Its record check compares the layout
with `runs/signoff.csv`, so for release 1.1 the checkout was first moved to `caa3379`, which brings that file to
signoff-09 and changes nothing the build reads, for release 1.2 to `e085af1`, for release 1.3 to `1f1c184`, and for release 1.4 to `61a2dd6`. A plain clone may lack the tags. The commits are what count, and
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
| `flow/` | Floorplan, scan, power grid, placement, clock tree, routing, ECO, skew, finish and view scripts, and the functional ECO stage of release 1.5 |
| `scripts/` | The project's own checks and small helpers |
| `tools/` | Make includes and scripts that name the synthesis, layout, simulation and equivalence tools |
| `eco/` | Release 1.5's RTL and test patches, the ECO configuration's design file and the changed register pins |
| `signoff/` | Sign-off configurations, locked limits and the list of open items |
| `runs/` | Table and records of the layout and sign-off runs |
