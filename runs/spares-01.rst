spares-01: release 1.6's base with spare cells
==============================================

Release 1.6 takes the sequence restart of release 1.5 into its RTL and bench, and is laid out again from synthesis
with spare cells over the band, so that the next change of function can be made in the metal layers alone. The RTL
is release 1.4's with release 1.5's RTL patch applied, so synthesis gives the same 50,956 cells as release 1.5's
patched synthesis. The outline, pins, macros, power grid and clock structure are release 1.5's.

Plan and review
---------------

The plan is section "Spare cells" of the floorplan document: the mix of a group from what a change of a few tens
of gates takes in this netlist, the pitch from the wire delay that a spare adds at SS, the power, how the flow
places them and how every check sees them, and what a metal-only change needs. The spares are created by
``flow/spares.tcl`` in the placement stage, right after timing-driven global placement, fixed on whole sites, with
every input and the flops' clock pins on the group's TIELO net and the outputs open.

A review of the specification and the plan, before the layout was kept, added findings G1 to G6 of the design
review. Two were serious. The layout, gating and scan checks failed on the spare flops, which are in no chain, off
``scan_en`` and behind no gate (G1), so the checks now set a spare apart only while all its pins are on its tie net.
The first grid, a group every 25 um in two rows (512 cells), took 6.4 ps/fF for the net into a spare, but that net
keeps its existing driver, and the commonest cells are xp33 drives at 19.0 ps/fF (G2). The grid became a group
every 20 um in three rows (60 groups, 1,020 cells), and each group got a delay cell for a hold repair in metal
(G5).

Runs
----

Run A is the first grid and run B the reviewed one, both from the same synthesis, with eight threads. Run C is run
B with the floorplan's pins put where release 1.5 has them (see "What failed").

===========================  ==================================  ==================================
Figure                       Run A (32 groups, 512 spares)       Run B (60 groups, 1,020 spares)
===========================  ==================================  ==================================
Placement, setup / hold      +47.4 / +6.0 ps                     +58.7 / +5.9 ps
Placement, area              22,378 um2, 54%                     22,435 um2, 54%
Clock tree stage, setup      +13.8 ps                            +29.9 ps
Sign-off setup / hold        +9.7 / +9.59 ps (signoff-15)        +15.2 / +11.6 ps (signoff-16)
Sign-off verdict             every check passed but record       every check passed but record
===========================  ==================================  ==================================

Both failed only the record check, on the new cell area, cell count and wire length against release 1.4's row.
Run B was kept at first. Its row was written with ``signoff run --record`` (signoff-17, SIGNOFF PASS) and committed
as ``261c046``, whose release build then showed the moved channel pins. Run C gave SIGNOFF PASS with ``--record``
(signoff-19): setup +16.7 ps at a macro's read data (+17.9 ps on paths that touch no macro) and hold +2.2 ps, on scan
hops in the check array. On its placement the ECO stage's second hold round found no gain and was undone, so run C
has 1,480 fewer hold buffers than run B and less hold margin, but still a positive one. Every own check passed, with
partial load at 39.5%. Run C is release 1.6, from layout commit ``7735eda``.

===========================  ==================================
Figure                       Run C
===========================  ==================================
Placement, setup / hold      +47.2 / +6.3 ps, 22,438 um2, 54%
Clock tree stage, setup      +25.1 ps
ECO stage, setup / hold      +19.1 / +2.2 ps (the router's extraction)
Sign-off setup / hold        +16.7 / +2.2 ps (signoff-19)
===========================  ==================================

On run B's placement and global route against release 1.5 (whose placement is release 1.4's), which run C's
placement repeats within a few picoseconds:

===========================  ==========================================  ==========================================
At placement                 Release 1.5                                 Release 1.6
===========================  ==========================================  ==========================================
Area, utilization            22,370 um2, 54%                             22,435 um2, 54%
Setup, worst path            +57.3 ps, flip unit ``r2_bits`` into        +58.7 ps, flip unit ``r1_metric_state`` into
                             ``update_state``                            ``r2_metric``
Hold before the tree         -11.0 ps                                    +5.9 ps
Trial route, M4 / M6 use     40.6% / 47.2%, no overflow                  42.5% / 48.2%, no overflow
After the clock tree         +20.8 ps, code table into the flip unit     +29.9 ps, egress into ``bm_axis_tdata``
Global route in routing      26.3% used, no overflow                     27.0% used, no overflow
===========================  ==========================================  ==========================================

The spares take 128 um2, 1.4% of the cell area, and routing had no overflow and no router violation. Nothing at placement or global route called for another change
before detailed routing.

Report of the spares
--------------------

``make spares`` on run B's final DEF (on run C's and the release build's the same but the reach, 21.17 um):

.. code-block:: text

   spares: 1020 cells in 60 groups, plan 60 groups of 17 on a grid of 20 columns 20.36 um apart and 3 rows
   PASS spares/halo: 0 spares in the halo of one of 9 macros (1.08 by 2.16 um)
   PASS spares/inputs: 0 of 2280 spare inputs on another net than their group's tie net
   PASS spares/access: 2280 of 2280 spare inputs reached by their tie net's wires
   spares reach: 20.87 um from the farthest logic cell to a whole group, _073560_ at (167.29, 86.27) um, to spare_x08_y1
   spares leakage: 1.0585 uW at SS in 1020 spares, 0.0000 uW internal and switching
   spares flops: 120, farthest gated clock net 29.92 um, farthest on a strong driver 33.06 um, farthest scan chain net 31.03 um
   spares port registers: 36, nearest to a group at 3.29 um
   spares: 0 failed

The reach is 20.9 um, not the grid's 19 um, because five columns stand up to 5.0 um east of their grid points,
where they stepped past a tap. The spare flops farthest from a clock net and a chain are those of columns 0 and 19,
which lie in the empty rows at both ends of the band. In the groups among the logic, a gated clock leaf lies within
about 10 um of every spare flop. The leakage estimate of the plan, 1.2 uW for 1,020 spares, came out at 1.06 uW.

The report was seen to fail on bad inputs made by ``tests/spares/faults.tcl`` from a good placed layout: a missing
spare, a missing group, a spare moved into a macro halo, one moved into a macro channel, a spare input on a logic
net, a tie net with a logic load, and, on a layout with the tie nets routed, one via left out. Each gave its FAIL
line and a nonzero exit, and the good layouts passed. The changed gating, scan and layout checks failed on a
netlist with a working flop taken out of its chain, one renamed so that it is no spare, and a spare flop clocked by
a gate.

.. figure:: ../doc/spares.png

   The spare groups on release 1.6's layout (``make spare-image``).

What failed
-----------

* The first grid's reach and delay budget (G2), and the checks on spare flops (G1), as above.
* The database refuses to disconnect a pin of a dont_touch cell, so a change script must clear dont_touch on the
  spares it takes and their tie net first (G4). No metal-only change was tried on this layout.
* The spare report's bad-input generators first stood under ``tests/cases/spares/``. The model's test that the
  vector folders are exactly the bench runs then failed, so they moved to ``tests/spares/``.
* The stages' content stamps hold the paths of their inputs, so a make with the build folder named in another form
  reran synthesis and placement into run B's folder. Placement came out identical (+58.7 / +5.9 ps), the run was
  stopped before the clock tree stage, and the own checks were then run with make's ``-o`` on the stage outputs.
* The release build of run B (release-07) wrote an abstract whose 37 channel pins stood elsewhere than in release
  1.5's (``make lef-compare``: ``FAIL pins: 154 of 191 equal``), since the pin placer orders the pins by the netlist,
  which the restart changed. The floorplan now places every channel and buffer-manager pin where release 1.5's
  abstract has it (``flow/pin_places.tcl``), and run C repeated run B with that floorplan. Its floorplan's 189
  signal pins equal those of release 1.5's final DEF in layer, shape and place.
* Two commits of this work hold changes of the other's subject: ``31e96f3`` also removes release 1.5's patches,
  design file and ECO configuration, and ``39f56cc`` also adds the ``make spares`` rule.

Before and after
----------------

Release 1.5 is the ECO's layout (eco-01, release-06), release 1.6 is run C as rebuilt by the release build
(release-07).

======================================  ======================================  ======================================
Figure                                  Release 1.5                             Release 1.6
======================================  ======================================  ======================================
Setup, worst path at SS                 +18.4 ps, ``ch_axis_tvalid`` into the   +16.7 ps, macro 8's read data into
                                        ingress's main gate enable              ``drain_read_data[19]`` (an estimate);
                                                                                +17.9 ps, flip unit ``r2_bits`` into
                                                                                ``update_state``
Hold, worst path at FF                  +9.56 ps, ``update_bits[112]`` into     +2.2 ps, a scan hop between two
                                        ``odd_bits[112]``                       check array rows
Restart, setup at SS                    +94.9 ps to the counter gate's          +50.8 ps to the counter gate's
                                        enable, +79.8 ps to ``next_sequence``   enable, +74.6 ps to ``next_sequence``
Restart, hold at FF                     +37.3 ps, ``next_sequence[11]``         +36.3 ps, ``next_sequence[11]``
Full load                               25.698 mW                               26.525 mW
Partial load, macros counted            39.89%, 0.029 mW under 40%              39.5%, 0.12 mW under 40%
Idle, standard cells                    0.350 mW, 1.8%                          0.359 mW, 1.8%
Cells synthesized                       50,956 (patched synthesis)              50,956
Cells placed                            68,085                                  68,132
Spares                                  none                                    1,020: 120 INVx1, 60 BUFx2, 60
                                                                                HB1xp67, 120 NAND2x1, 60 NOR2x1,
                                                                                60 each of AOI21x1, OAI21x1, AOI22x1,
                                                                                OAI22x1, XNOR2x1 and AO22x1, 120
                                                                                SDFHx1, 60 TIEHIx1, 60 TIELOx1
Utilization, routed                     55.8%                                   56.0%
Static IR drop                          0.56%                                   0.58%
LVT share                               9.5%                                    12.6%
Port register spread                    15.5 ps                                 20.7 ps (at most 41.7)
Build                                   ECO chain under 2 min; clean build      clean build, its layout stages 785 s
                                        69 min 35 s with both configurations    (release-07)
======================================  ======================================  ======================================

The restart's decode now goes through a fresh synthesis with the rest of the configuration decode, so its paths
lost some of the room that the ECO's separate cones had, and keep +50.8 ps. Full load rose by 0.83 mW in the
standard cells, with 2,092 more LVT cells, which the repairs of a fresh layout took. Partial load rose less, so the
ratio fell. Hold fell to +2.2 ps, since the ECO stage's second hold round was undone on this placement (run B, on
another placement, kept +11.6 ps). Those figures moved without a target being missed, and no change was tried on
them in this run.

Not run or not checked
----------------------

* No metal-only change was made with the spares, so their use, the timing of a spare in a path and the clock
  hookup of a spare flop rest on the plan's arithmetic.
* The leakage of the spares was read at SS with every input held at 0, their real state, and not at other states.
* The groups in columns 0 and 19 lie where no logic is, and were kept.
