# Assinie-LDPC

`ldpc_decoder` is the weighted bit-flipping LDPC decoder of one NAND channel of an SSD controller. It takes the hard
page and two soft pages of a 9,216-bit quasi-cyclic codeword on a 32-bit AXI4-Stream port, decodes it in one
initializing sweep and up to a programmed number of flip passes, and returns the 1 KiB of data and a status word on a
64-bit AXI4-Stream port. It is hardened as one flat block in ASAP7, with nine 64x256 SRAM macros holding three
codeword slots, so that loading, decoding and draining overlap. It comes in two speed grades with the same function,
outline and pins: 1.2 GHz (release 1.7) and 1.3 GHz (release 1.8).

![Routed layout of the 1.3 GHz grade by unit](doc/layout_1g3.png)

The picture shows the routed layout of the 1.3 GHz grade without its wires, with every standard cell in the colour of
its unit and the nine SRAM macros along the south edge (`make grade-image`, from the layout of grade-02, which the
release build made again). [The 1.2 GHz part's layout](doc/layout.png), [with its wires](doc/layout_routed.png) and
[its spare cells](doc/spares.png) were drawn from release 1.6's layout by `make unit-image`, `make routed-image` and
`make spare-image`, and [the spares that release 1.7 takes](runs/eco-02.png) by `make eco-image`.

## Release 1.8

Release 1.8 adds the 1.3 GHz grade for controllers whose channel PHY runs a 5,200 MT/s bus at 1:4. It is release
1.7's function (the RTL with `eco/rtl.patch`) synthesized and laid out again for a 769 ps clock, in release 1.6's
outline with its pins and pin shapes, so it takes the same place in the chip. The port budgets keep their share of
the period (305 ps outside the block on the channel port, 347 ps on the buffer-manager port), the port registers may
spread 38.5 ps, and each macro counts 3.25 mW for the static drop. Every other target is the 1.2 GHz part's
([specification](doc/specification.rst), section "Speed grades"). The 1.2 GHz part stays release 1.7, and releases
1.6 and 1.7 build byte for byte from the same checkout: `make release-defs` holds their final DEFs to the released
sums and was seen to fail on a changed DEF.

The grade has its own build folder (`build/1g3/`), design file, constraints, sign-off configuration and layout
settings, and `make grade-*` runs any target of the block on it (`tools/grade.mk`). Release 1.6's layout timed at
769 ps missed by 47.3 ps on 2,247 endpoints, every class of path by the 64 ps of period it lost (grade-01). The plan
synthesizes at 769 ps with LVT offered besides RVT, which took synthesis's estimate from 75 ps short to 4 ps over,
and keeps the rest of the flow. Its review added findings J1 to J7. The first layout (grade-02) met every target:
sign-off reads +12.7 ps of setup on ``ch_axis_tvalid`` into the ingress gate's enable and +9.0 ps of hold at FF on a
scan hop, partial load is 39.7% of full load with the macros, and 25.4% of the cells are LVT and none SLVT. Three
later layouts on constraints that also derate the macro's checks (J1) ended short, at the start rule of detailed
routing or by 1.1 ps of hold at one macro input (grade-03 to grade-06), so the release keeps grade-02's settings and
the path report holds the macro inputs to the derated checks (+17.0 ps setup, +9.9 ps hold). The release build from
a clean checkout gives the three layouts, with SIGNOFF PASS of `ldpc_decoder`, `ldpc_decoder_eco` and
`ldpc_decoder_1g3` (release-09).

## Release 1.7

Release 1.7 is release 1.6's routed layout with status bit 53, `DROPPED`, made in its metal layers. The bit reports a
configuration write to an address outside the register table, dropped after the previous codeword opened and before
this one ([interface](doc/interface.rst), section "Dropped configuration write"). It is a notice, not an error flag,
so a codeword with `DROPPED` alone is decoded as usual.

The change is an ECO on release 1.6: the RTL, bench, vectors, constraints and layout scripts stay release 1.6's, the
RTL and test changes are patches in `eco/`, and `make eco-metal` wires 15 of release 1.6's spare cells (4 flops and
11 gates in two groups) into the logic, routes the 35 nets that change and holds every other wire, so that no cell is
added, removed, resized or moved, fill included, and the abstract stays release 1.6's. The plan, its mapping and its
timing are in [eco/README.rst](eco/README.rst), its review is findings H1 to H4 of the design review, and the run
records are eco-02 (the change) and release-08 (the release build, in which both configurations give SIGNOFF PASS,
also with `--release`). `make spares` reports the spares in use from the
list in `eco/` and fails on a spare wired to logic and not listed, or listed and still tied (spares-02).

The Liberty views now agree with flat timing within 1.3 ps at every port, so `signoff/pending` is empty: the view
writer had timed the inputs that one signal reaches as switching together, where flat timing takes each alone
(views-13).

## Release 1.6

Release 1.6 is release 1.5's function on a new base with spare cells. The sequence restart (configuration address
0x05, `sequence_restart`, [interface](doc/interface.rst), section "Sequence restart"), which release 1.5 brought in
as an ECO on release 1.4's layout, is now part of the RTL, the reference model, the vector writer and the bench, and
the block is laid out again from synthesis. The outline, pins and pin shapes, macros, power grid and clock structure
are those of release 1.5, and `make lef-compare` finds the abstract's outline and all 191 pins with their shapes
unchanged, so chip integration changes nothing at the top (release-07).

The placement stage now adds 60 groups of 17 spare cells, one group every 20 um across the logic band in three rows,
so that the next change of function can be made in the metal layers alone. A group holds inverters, a buffer, a
delay cell, NAND2, NOR2, AOI21, OAI21, AOI22, OAI22, XNOR2 and AO22 gates, two scan flops and a tie cell of each
polarity. Every spare is RVT, has its inputs tied low and its outputs open, and the spare flops have their clock
tied too, so the spares leak 1.06 uW at SS and never switch. The plan, with the mix, the pitch from the wire delay at
SS, the power and what a metal-only change needs, is section "Spare cells" of the
[floorplan document](doc/floorplan.rst), its review is findings G1 to G6 of the design review, and `make spares`
reports the spares of a layout and fails on a missing one, one in a macro halo or an input wired to logic. The runs
that decided the grid are in spares-01.

What changed from release 1.5 (`v1.5`), each with its record in `runs/`:

* The restart's RTL and bench changes are in the sources (`0886329`), with the run `sequence`, `config` and
  `limits` joined into one run so the bench keeps 12 runs, and the wrap test as `make wrap` in `make ci`. The vector
  writer writes the locked vectors again byte for byte (release-07). Release 1.5's patches, design file and ECO
  configuration left `eco/`, which now says what a later change puts there (`eco/README.rst`).
* Spare cells (`flow/spares.tcl`), their report, and the project's scan, gating and layout checks, which count
  idle spares apart by name and still fail on a working flop outside a chain or a gate (spares-01).
* The skew stage's hold check was seen to fail once on a bad input (skew-02, finding E2).
* The floorplan puts the channel and buffer-manager pins where release 1.5's abstract has them
  (`flow/pin_places.tcl`), since the pin placer ordered them by the new netlist and moved 37 channel pins in the
  first build (spares-01).
* Sign-off reads +16.7 ps of setup, at a macro's read data (an estimate; +17.9 ps on paths that touch no macro), and
  +2.2 ps of hold (release 1.5: +18.4 and +9.56 ps). The restart's paths keep +50.8 ps of setup and +36.3 ps of hold.
  Partial load takes 39.5% of full load with the macros, 0.12 mW under 40%, full load is 26.53 mW (25.70 mW in
  release 1.5) and idle 0.359 mW in the standard cells (spares-01, release-07).

Chip integration starts from [the integration notes](doc/integration.rst), which give the figures of release 1.6,
and the tools that build the block are listed with their versions and steps in [tools/README.rst](tools/README.rst).

## Targets and results

Timing is at SS 0.63 V 100 C with 5% OCV, hold at FF. Each figure names the run that made it, recorded in `runs/`.
All three layouts come from the release build of release-09: the 1.2 GHz column is release 1.7's layout (signoff-24,
checks-15, views-17), whose release 1.6 layout (signoff-23, checks-14, views-16) gives the same figures but where a
row says otherwise, and the 1.3 GHz column is the grade's (signoff-25, checks-16, views-18). Where the grades share
a target, the 1.3 GHz column says "same".

| Target | 1.2 GHz specification | 1.2 GHz result | 1.3 GHz specification | 1.3 GHz result |
|---|---|---|---|---|
| Clock, function | 833 ps, setup uncertainty 25 ps | setup slack +16.7 ps, from a macro's read data (an estimate); +17.9 ps on paths that touch no macro (signoff-24, release-07) | 769 ps, same uncertainty | setup slack +12.7 ps, from `ch_axis_tvalid` into the ingress gate's enable; +18.9 ps at a macro's read data (an estimate) (signoff-25, grade-02) |
| Hold | 10 ps uncertainty, FF | +2.2 ps on a scan hop in the check array; +16.4 ps at the worst macro pin (an estimate) (signoff-24, release-07) | same | +9.0 ps on a scan hop; +14.9 ps at the worst macro pin, +9.9 ps with the macro's check derated by 10% (an estimate) (signoff-25, grade-02) |
| Scan shift clock | 10 ns, `scan_en` timed as a tester input | setup +0.75 ns, hold +2.2 ps (signoff-24) | same | setup +0.73 ns, hold +9.0 ps (signoff-25) |
| Channel port budget | 330 ps outside the block | met in setup and hold (signoff-24) | 305 ps | met, worst +12.7 ps setup and +18.3 ps hold (signoff-25) |
| Buffer-manager port budget | 375 ps outside the block | met in setup and hold (signoff-24) | 347 ps | met, worst +68.3 ps setup and +20.3 ps hold (signoff-25) |
| Port registers | within 5% of the period of the mean arrival | 20.7 ps, against 41.7 ps (checks-15) | 5%, 38.5 ps | 26.8 ps (checks-16) |
| Outline | 4:1, starting utilization 52%, die at most 43,700 um2 | die 411.534 x 106.11 um (43,668 um2), fixed at RTL freeze; 56.0% routed (signoff-24) | release 1.6's outline | same die; 55.9% routed (signoff-25) |
| Pins | channel south, buffer manager north, clock, reset and scan west | held by the layout check, abstract's outline and 191 pins equal release 1.6's (checks-15, CI, views-17) | release 1.6's pins and shapes | layout check passes, abstract's outline and 191 pins equal release 1.6's (checks-16, views-18) |
| Routing layers | signals M1 to M7, M8 and M9 for power | signals on M2 to M7, supply mesh on M8 and M9 (signoff-24) | same | same (signoff-25) |
| Static IR drop | 3% per rail, 3 mW per macro added | 0.58% (signoff-24) | 3%, 3.25 mW per macro | 0.71% (signoff-25) |
| SLVT share | at most 35% of cells | 0% (87.4% RVT, 12.6% LVT) (checks-15) | same | 0% (74.6% RVT, 25.4% LVT) (checks-16) |
| Scan | full scan, chains of at most 400 flops | 40 chains of at most 297 flops, every working flop chained (the 4 spare flops in use among them), all 40 shift (checks-15) | same | 40 chains of at most 295 flops, every working flop chained, all 40 shift (checks-16) |
| Clock gating | at least 92% of flops behind a gate | 99.98% (11,769 of 11,771), idle spare flops apart (checks-15) | same | 99.98% (checks-16) |
| Idle power | standard cells at most 15% of full load | 1.8% (5.7% with the macros) (checks-15) | same, at 1.3 GHz | 2.0% (5.7% with the macros) (checks-16) |
| Partial-load power | at most 40% of full load, macros counted | 39.5% (35.6% in standard cells), 0.12 mW under; the macros' share is an estimate (checks-15) | same, at 1.3 GHz | 39.7% (35.9% in standard cells), 0.085 mW under; an estimate as well (checks-16) |
| Throughput | 864 cycles a codeword at two passes | 864 (signoff-24) | same | 864 (signoff-25) |
| Function | output equal to the reference model bit for bit | all 12 bench runs pass on the patched RTL and in gate simulation of the ECO's netlist, and the wrap test (signoff-24, release-08) | same | all 12 bench runs pass on the patched RTL and in gate simulation of the grade's netlist (signoff-25) |
| Coverage and mutants | 90% of lines and branches; 85% of all and 70% of control mutants | 100% and 99.6%; 29 of 30 and 16 of 20; 13 of 13 hand mutants of the new logic caught (signoff-24, eco-02-mutants) | same | 100% and 99.6%; 29 of 30 and 16 of 20; 13 of 13 hand mutants caught at 769 ps (signoff-25, release-09) |
| DRC and LVS | no class of error beyond a stock block's | passed (signoff-24) | same | passed (signoff-25) |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, each loaded | all written and loaded; Liberty within 1.2 ps of flat timing, against 5 ps (views-17) | same | all written and loaded, within the check's 5 ps (views-18) |

Power at full load is 20.1 mW in standard cells and 6.4 mW in the macros at SS in the 1.2 GHz part, and 21.3 mW and
6.8 mW in the 1.3 GHz grade, about 2 mW of each on the macros' data and address pins, which the timer leaves out and
the power check adds from the macro view (checks-15, checks-16). Synthesis gives 50,956 cells for release 1.6's RTL,
51,010 for release 1.7's patched RTL and 50,942 for the grade, against the planned 50,000, with 68,132 cells placed
in releases 1.6 and 1.7 and 69,463 in the grade, 1,020 of them spares in each. Figures that rest on the macro's
typical-only view (its timing and power) are estimates, and the design rule deck runs on a draw of the die's
windows, as sign-off runs it.

## Still open

Every target of the specification is met in both grades, and `signoff/pending` holds no row. These items stay
listed until they close:

* Hold at FF has +2.2 ps in the 1.2 GHz part, on scan hops in the check array: the ECO stage's second hold round was
  undone on this placement (spares-01), where release 1.5 kept +9.56 ps. The 1.3 GHz grade keeps +9.0 ps.
* Finding E1: the ECO stage's repair and leakage return still judge on the router's own extraction, which read the
  spine's paths from 13.6 ps worse to 17.2 ps better than sign-off's; only the skew stage times as sign-off does
  (skew-01). In the grade's run grade-06 the ECO stage read +0.4 ps of hold where OpenROAD's extraction, as sign-off
  reads it, gave -1.1 ps at one macro input; the released grade keeps +9.0 ps without the fix, so E1 stays open.
* Finding J1: neither grade's constraints derate the macro's setup and hold checks with its arcs. The 1.2 GHz
  constraints are locked, and three layouts of the grade on constraints that did ended short (grade-03 to grade-06),
  so the grade's macro inputs are held to the derated checks by the path report alone (+17.0 ps setup, +9.9 ps hold,
  grade-02). Finding J4: setup repair uses delay cells as buffers on a few hundred nets, and finding J7: the skew
  stage bounds the port spread at 36.0 ps in both grades, 2.5 ps inside the grade's 38.5 ps (the grade's spread is
  26.8 ps). Finding E2: the skew stage's hold check leaves out moves whose hold falls under the layout's own floor
  (3 of 9 on release 1.4's layout, skew-01), and a lower floor was not tried; the check was seen to fail once on a
  bad input (skew-02).
* Finding D3: the bench cannot see the channel decisions that the decode core writes back (power-12).
* Finding L2 of the design review: a mutant that leaves a clock gate open changes power alone, and only a bench that
  reaches inside the design, which sign-off's design check forbids, can catch it (bench-01). The survivors U3 to U5
  are such mutants.
* The SRAM macro has a typical-only Liberty view, so the timing of paths at the macros' pins, the macros' power and
  the ratios that count it, and the static IR drop are estimates (integration notes, section "Estimates").
* The mutant check gives 28 or 29 of 30 depending on the machine's load (U7, mutants-01).
* `make bench-extra` is not part of the sign-off command or of `make ci`.
* No drawn mutant has yet fallen on the restart's logic, and 13 mutants made by hand were each caught by `sequence`
  or the wrap test (eco-01). A restart and an opening in the same cycle cannot be made from the ports and rests on
  the RTL's assertion. The wrap test runs in `make ci`, not in the sign-off runs.
* Release 1.7's 13 mutants made by hand on the new logic were each caught (eco-02-mutants), and again with the
  grade's design file and clock (release-09), and no drawn mutant falls there. They run through
  `tests/eco_mutants/run.sh`, not in the sign-off command or `make ci`. A sequence restart
  that would clear the flag cannot be made as a mutant without a new port into the ingress, and rests on the vectors.
* The project's own equivalence job, given release 1.7's netlist against the patched RTL, ended undecided within its
  budget, since the spare flops' names differ from the RTL's registers. The sign-off command's equivalence proves that
  netlist register by register (eco-02). The groups of spares at both ends of the band lie where no logic is.
* The release run of release 1.5's ECO configuration (`signoff run signoff/ldpc_decoder_eco.toml --release`) was
  not run: it was started and had not finished when its session ended, and the lock now holds release 1.6's base, so
  it can no longer pass on release 1.5's checkout. The whole run of that configuration gave SIGNOFF PASS
  (release-06).

## Building and testing

The test command is `make ci`. It runs the reference model's tests, the sign-off command's lock, design, bench,
coverage and mutant checks, synthesis and the layout flow through placement, the equivalence proof of the placed
netlist against the RTL, the sign-off command's early checks on the placed design, the layout check of floorplan and
scan targets, and the wrap test (`make wrap`). While `eco/` holds a change, it also runs the patched model's tests,
the sign-off command's bench checks on the patched copy and the patched bench's wrap test (`make eco-model-test`,
`make eco-bench`, `make eco-wrap`). `.ci/run` installs what it needs and calls it on a clean checkout.

`make signoff` rebuilds the block from a clean checkout to GDS, through the ECO and skew stages, runs the project's
own checks (`make spares` among them) and then the whole sign-off, and fails if any of them failed. While `eco/`
holds a change, it then builds the ECO's layout on that database and runs the ECO's own checks and sign-off, holds
the final DEFs of releases 1.6 and 1.7 to their released sums (`make release-defs`), and builds the 1.3 GHz grade from
synthesis with its own checks and sign-off (`make grade-signoff`). `make views` writes the views of all three
layouts, so `make -k signoff views` is the release build. `make grade-NAME` runs any target of the block on the
grade's build folder (for example `make grade-port-slack` or `make grade-power-breakdown`), and
`make path-classes` sorts every endpoint's setup at SS and hold at FF by path class. `make views` writes the hand-off views (GDS, LEF, Liberty at SS and
FF, netlist, SPEF and SDC) under `build/views/` and reads each back with the tool that consumes it, and
`make lef-compare LEF_BEFORE=FILE` holds the abstract to an earlier release's. `make power-breakdown` splits a
layout's power by unit, clock part, macro pin and sweep. `make port-slack`, `make restart-paths` and
`make macro-paths` give the worst paths of the port groups, of the sequence restart and at the macros' pins on the
sign-off parasitics. `make clock-trunk`, `make clock-chains` and `make leakage-classes` give the clock above the unit
gates, its delay chains and the cell leakage by class of a layout, `make extraction-compare` compares the router's
extraction with OpenROAD's on it, and `make bench-extra` runs the locked bench on the further run set of the vector
writer (about two minutes; not part of `make ci`). The ECO targets are driven by what `eco/` holds
(`eco/README.rst`): `make eco-metal` for a metal-only change like release 1.7's, with `make eco-plan` and
`make eco-paths` for its plan and its paths, and the functional stage of release 1.5 for a change that needs new
cells; between releases they stop with a message.

The project needs the installed `signoff` command, which is the sign-off of record, and the tools listed with their
versions and steps in [tools/README.rst](tools/README.rst). The ASAP7 platform is read where it is installed.
`build/` holds every output and is never committed.

## Releases

A release is built from its layout commit. The commits after it, up to the release's records commit, change no input
of a layout stage, and the release's tag marks the records commit. For releases 1.0 and 1.1 they change only
documents, records and the pending list. For release 1.2 they also set the platform's default in the Makefile, add
the `threshold-paths` target and change the view check's SPEF rule (release-03). For release 1.3 they change only
documents, records, the sign-off record and the pending list (release-04). For release 1.4 they change the same,
and add `make clock-chains` and its script (`3d2d6d8`), which no layout stage reads (release-05). For release 1.5 they change only documents and
records (release-06). For release 1.6 they change documents, records and the pending list (release-07). For release
1.7 they change documents and records, and limit a rule of `tools/eco.mk` (`701bbb0`) that made the release
build's view step recurse into a second ECO stage after both layouts' views had passed, and that no layout stage
reads (release-08). For release 1.8 they change documents and records (release-09).

Release 1.8 (tag `v1.8`) has its layouts from commit `77efb38` and its records up to the tagged commit. At that
commit `make -k signoff views` builds release 1.6's layout under `build/route/`, release 1.7's under
`build/eco-metal/` and the 1.3 GHz grade's under `build/1g3/`, each with its views, and releases 1.6 and 1.7 come out
byte for byte as released (signoff-23 to signoff-25, release-09). Releases 1.6 and 1.7 are therefore built from the
release 1.8 checkout, and also from their own tags.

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

Release 1.5 (tag `v1.5`) has its layouts from commit `2123176` and its records up to the tagged commit. At that commit
`make -k signoff views` rebuilds release 1.4's layout from synthesis and then applies the ECO of `eco/` to it, so one
build gives both releases: release 1.4's layout under `build/route/` with its views under `build/views/`, and release
1.5's under `build/eco-layout/` with its views beside it (signoff-13, signoff-14, release-06). Release 1.4 alone also
builds from its own layout commit `0069e7b`.

Release 1.6 (tag `v1.6`) has its layout from commit `7735eda` and its records up to the tagged commit. Its layout was
built with `make -k signoff views` (signoff-20, checks-11 and views-12), and its release run of the sign-off command,
its power breakdown and `make ci` on a clean clone are recorded in release-07.

Release 1.7 (tag `v1.7`) has its layouts from commit `1b6df39` and its records up to the tagged commit. At commit
`701bbb0`, which adds only the make fix above, `make -k signoff views` rebuilds release 1.6's layout from synthesis,
byte for byte, and then applies the metal-only ECO of `eco/` to it, so one build gives both releases: release 1.6's
layout under `build/route/` with its views under `build/views/`, and release 1.7's under `build/eco-metal/` with its
views beside it (signoff-21, signoff-22, release-08; the release build ran at `1b6df39` and its view step again at
`701bbb0`). Release 1.6 alone also builds from its own layout commit
`7735eda`, whose views predate the view writer's fix of views-13.

To rebuild a release, clone the repository and check out the release's layout commit, for releases 1.6 and 1.7:

```
git clone <repository> <dir> && cd <dir> && git checkout 701bbb0
make -k signoff views
```

For release 1.6 alone, check out `7735eda` (or `v1.6`).

For releases 1.4 and 1.5 together, check out `2123176` (or the tag `v1.5`) instead; for release 1.4 alone,
`0069e7b` (or `v1.4`).

This rebuilds the block from synthesis to GDS through the ECO and skew stages under `build/`, runs the project's own checks and
the whole sign-off command (`build/signoff-run/`), and writes the hand-off views in `build/views/` and reads each back.
`-k` lets make go on to the views after the power check failed on its open row, so the build ended with an error at
releases 1.0 to 1.3; at releases 1.4 and 1.5 it ends without one, and at release 1.6 with the view check's failure on
`ch_axis_tlast` and `bm_axis_tvalid` (views-12); views written as views-13 describes pass on the same layout. At the layout commits of releases 1.1 and 1.2 the view check fails as well, at 1.2 on its former SPEF
rule, and `make check-views` at the tagged commit of release 1.2 passes on the same views. The release run of the sign-off command,
`signoff run signoff/ldpc_decoder.toml --release`, then runs on the same layout. Its record check compares the layout
with `runs/signoff.csv`, so for release 1.1 the checkout was first moved to `caa3379`, which brings that file to
signoff-09 and changes nothing the build reads, for release 1.2 to `e085af1`, for release 1.3 to `1f1c184`, and for release 1.4 to `61a2dd6`. The layout commits
of releases 1.5 and 1.6 already hold their records. A plain clone may lack the tags. The commits are what count, and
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
| `tests/spares/` | Generators of bad layouts that the spare report must fail on |
| `constraints/` | Constraints of the `func` and `shift` modes |
| `flow/` | Floorplan, scan, power grid, placement with the spare cells, clock tree, routing, ECO, skew, finish and view scripts, and the functional ECO stage |
| `scripts/` | The project's own checks and small helpers |
| `tools/` | Make includes and scripts that name the synthesis, layout, simulation and equivalence tools |
| `eco/` | What a later functional ECO puts there (`eco/README.rst`); empty between releases |
| `signoff/` | Sign-off configurations, locked limits and the list of open items |
| `runs/` | Table and records of the layout and sign-off runs |
