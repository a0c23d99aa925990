Floorplan of ldpc_decoder
=========================

``ldpc_decoder`` sits between the channel sequencer on its south side and the buffer manager on its north side.
Its nine SRAM macros stand in one row along the south edge, and the logic fills a band above them. Data come
in at the south edge, go through the load unit into the macro row, up into the decode core in the middle of the
band, and leave through the drain and egress on the north edge. Clock, reset and scan enter on the west edge.
The scripts in ``flow/`` build this floorplan from the synthesized netlist, one stage each (floorplan, scan,
grid, place), and ``scripts/check_layout.tcl`` holds the placed design to it.

The outline was sized once, for the netlist frozen with the RTL, and is now fixed. The other figures below are
those of run place-04, on the first synthesized netlist (41,945 cells, 10,594 flops).

.. figure:: layout.png

   The routed design of release 1.0 (run signoff-08), drawn from its DEF by ``scripts/unit_picture.py`` without signal wires or
   power grid. Every standard cell is filled in the colour of its unit, as the legend gives, and the taps and
   fillers are light grey. The nine macros along the south edge are outlined with their names and slots, with a
   dark bar on the edge that carries their pins, and the block's pins are red ticks on the die edge. After
   synthesis only registers keep their unit's name, so every other cell is given the unit of the nearest
   register or macro in its fan-out, found breadth-first through the netlist, and the most frequent one where
   several are equally near. The 216 cells with no register downstream, mostly output and scan-out buffers,
   take the unit of their driver. The clock buffers and
   clock gates are black. The check array lies at both ends of the band, the flip unit in the north between
   them, and the bit store and load unit above the macros.

.. figure:: layout_routed.png

   The routed design of run eco-02, before the release, with its signal wires, drawn by ``scripts/layout_image.tcl``. Only the registers of seven
   units are highlighted, and the wires that leave the macros' pin channels on M5 to M7 cover the macro row.

Outline
-------

The core is a 4:1 rectangle that was sized for 52% utilization on the netlist frozen with the RTL, counting
cells, taps and macros. That sum took every flop at the size of its scan twin, because the scan stage swaps them
right after the floorplan, and added the macros and the taps that the outline needs. The result is kept as fixed
figures in ``flow/settings.tcl`` (``CORE_SITES`` and ``CORE_ROWS``), so a later netlist is placed in the same die
and its utilization rises with any cells it adds. The layout check fails on any other core or on a die over
43,700 um2.

=======================================  =================
Item                                     Value
=======================================  =================
Cells of the frozen netlist, scan size   7,496 um2
Macros, 9 x 33.25 x 46.8 um              14,005 um2
Core, 7,541 sites by 377 rows            407.214 x 101.79 um
Margin on each side                      2.16 um
Die                                      411.534 x 106.11 um
Die area                                 43,668 um2
=======================================  =================

The width came from the square root of four times the core area, rounded to whole sites, and the height from a
quarter of it, rounded to whole rows. The margin of 2.16 um is 8 rows, 40 sites and 45 M4 tracks at once. The
macros sit flush with the core, so their pins, at 48 nm steps on M4 from the macro's origin, land on the M4 tracks.

Macro row
---------

The fakeram7_64x256 macro has all 521 signal pins on its left edge, on M4, one on every track over most of its
height. The macros are placed in pairs that face each other: the left one mirrored (MY) with its pins on its east
edge, the right one as drawn (R0) with its pins on its west edge, and a 10 um channel between them. The ninth
macro is mirrored and faces a channel of its own against the east edge of the core. A pair's back edges carry no
pins, so the width that the row leaves over goes into four equal gaps between the backs.

=============================  ============  ============  ===============
Macro                          Orientation   x (um)        Pins face
=============================  ============  ============  ===============
``g_macro[0]``                 MY            2.16          channel 1
``g_macro[1]``                 R0            45.41         channel 1
``g_macro[2]``                 MY            93.15         channel 2
``g_macro[3]``                 R0            136.40        channel 2
``g_macro[4]``                 MY            184.14        channel 3
``g_macro[5]``                 R0            227.39        channel 3
``g_macro[6]``                 MY            275.13        channel 4
``g_macro[7]``                 R0            318.38        channel 4
``g_macro[8]``                 MY            366.12        channel 5
=============================  ============  ============  ===============

The row needs 9 x 33.25 + 5 x 10 = 349.25 um of the 407.214 um core, which leaves four gaps of about 14.5 um. All
macros stand on the south core edge (y = 2.16 um) and reach up to 48.96 um. Macros 3s to 3s + 2 form slot s, so
each slot's three macros lie next to each other.

The channels keep no placement rows and carry a hard blockage. A row there would bring M2 rails and their vias up
to the M5 straps, and the via pads on M4 would sit on the very tracks that the macro pins use. The signals leave
a channel upwards on M5 and M7, which are free over the macros, whose obstructions cover M1 to M4 only. The gaps
keep short rows with a tap at each end, so that the rows of the design still span the whole core, and a hard
blockage between those taps keeps the logic out of them.

The logic band starts one halo of 2.16 um above the macros, rounded up to a row: 51.30 um to 103.41 um, 52.11 um
high. It holds 7,944 um2 of cells after placement, 37.6% of its area.

Pins
----

=======================================  ======  =====  ===================================================
Ports                                    Edge    Layer  Place
=======================================  ======  =====  ===================================================
``ch_axis_*`` (37)                       south   M5     within 20 um of the centre (204.77 um)
``bm_axis_*`` (68)                       north   M5     within 30 um of the centre
``clk``, ``rst_n``, ``test_mode``,       west    M4     middle of the band, ``clk`` at 76.43 um
``scan_en``
``scan_in``, ``scan_out`` (80)           west    M4     in pairs, chains 0 to 19 below the control pins and
                                                        20 to 39 above, from 51.90 um to 102.78 um
=======================================  ======  =====  ===================================================

The west pins are spread evenly over the band, 0.61 um apart, so none of them stands beside a macro's back, where
M4 is blocked. The channel pins reach the band over the macro row on M5. Within their spans, the pin placer put
the two buses where the wires were shortest (in run place-04, both near x = 185 um). From release 1.6 on, the
floorplan places each pin of both buses where release 1.5's abstract has it (``flow/pin_places.tcl``, written by
``scripts/pin_places.py``), since the placer orders the pins by the netlist and a new netlist moved 37 channel pins.

Power grid
----------

========  ================  =========  ==========  ========================================
Layer     Width (um)        Pitch      Direction   Role
========  ================  =========  ==========  ========================================
M1, M2    0.018             0.54       horizontal  rails along the rows
M5        0.216             5.4        vertical    straps over the band and the macros
M6        0.288             5.4        horizontal  straps
M8        1.6               21.6       horizontal  mesh
M9        1.6               21.6       vertical    mesh, the block's supply pins
========  ================  =========  ==========  ========================================

Each pitch holds one strap of each net, 0.072 um (M5), 0.096 um (M6) or 1.0 um (M8, M9) apart; 1.0 um is the
spacing that the technology asks for wires as long as the core. M8 runs parallel to M6, so it is fed from the M5
straps by stacked vias through M6 and M7. Those stacks must not meet an M6 strap of the other net, so the M8 pair
lies in the free part of every fourth M6 period: the M6 pair has its centres 0.513 and 0.897 um above the start
of a period, and the M8 pair 2.1 and 4.7 um. The stacked vias take a cut pitch of 0.078 um and the M8 to M9 vias
0.114 um, to keep the cuts above M6 as far apart as the kit's rules ask. The design rule deck has not been run on
the grid yet.

The M5 straps are wider than the kit's flow has them. An estimate of the static drop (run place-04) found most of
it between the mesh and the rails, and M5 carries few signals, whereas more M8 straps would add stacked vias whose
pads block M6, the busiest signal layer. With the timer's default activity and 3 mW added to each macro, the
estimate reads 1.86% on VDD and 2.25% on VSS, against the specification's 3%. Sign-off judges the drop again with
the workload's activity.

The macros' supply pins are M4 bars across the whole macro, and every M5 strap that crosses a macro joins them.
Signals have M2 to M7. The grid and placement stages stop if a supply shape is cut off from its net, and the
placement stage stops if a cell's supply pin is left unconnected.

Taps
----

Every row of the band carries a tap (TAPCELL_ASAP7_75t_R) every 50 um, shifted by 25 um from one row to the
next, so that each well, which two rows share, meets a tap every 25 um. The first and last rows carry one every
25 um, and every row, the short ones in the gaps too, ends in a tap at both sides. The band holds 1,560 taps and
the rows 1,770 end taps.

Scan
----

The scan stage swaps every flop for SDFHx1, which has only an inverted output, and ties its shift enable to
``scan_en``. After a first placement, the place stage stitches the flops into 40 chains by location. It sorts
them by height and cuts them into 40 horizontal bands of equal count. Each chain runs east along the lower half of
its band and back west along the upper half, so both of its ends lie near its pins. The synchronizer's first stage
never ends a chain, because its output would then reach ``scan_out``. In run place-04 the chains hold 264 or 265
flops, against the limit of 400.

Placement
---------

Placement is timing driven at a target density of 0.60, with the functional constraints at the slow corner and
ideal clocks. Design repair and setup repair follow, the latter sizing and buffering only, so that the logic keeps
the form that synthesis gave it. The placer puts the four groups of the check array at the two ends of the band
and the flip unit between them (see the figure). The run records in ``runs/`` give the timing of each loop
stage, the congestion, and the regions and densities that were tried and dropped.

Spare cells
-----------

From release 1.6 on, the band carries spare cells, so that a later change of function can be made in the metal
layers alone. They are laid out in groups on a grid, each group a small library of the gates that such a change
takes, with its inputs tied and its outputs open. A change then cuts a spare's inputs from the tie net and wires
them to the logic, which changes wires and vias only.

Mix of a group
^^^^^^^^^^^^^^

The mix follows what a change of a few tens of gates needs in this netlist. Synthesis builds the control logic
mostly from two-input NAND and NOR gates, AOI and OAI gates and inverters (in the synthesized netlist of release
1.4 these are 25,518 of the 40,189 logic cells, OAI22 and AOI22 alone 9,972), with XNOR and XOR gates for compares
and AO22 for selects. The sequence restart of release 1.5, a typical small change, took 32 logic cells of those
kinds and 7 buffers that isolate the new logic from the old, in two units that lie next to each other. Any function
can be rebuilt from NAND, NOR and inverters, but the complex gates keep a change to few cells and short paths. The
kit has no 2:1 mux cell, so the group's mux is an AO22 with one of the spare inverters on its select.

=======================  ======  ==============================================
Cell                     Count   Use
=======================  ======  ==============================================
INVx1                    2       inversion, mux select
BUFx2                    1       isolation, a longer wire to a far sink
HB1xp67                  1       hold repair in metal
NAND2x1                  2       any logic
NOR2x1                   1       any logic
AOI21x1, OAI21x1         1 each  and-or and or-and terms
AOI22x1, OAI22x1         1 each  the netlist's commonest gates
XNOR2x1                  1       compares, parity
AO22x1                   1       2:1 mux
SDFHx1                   2       new state, with a scan input
TIEHIx1                  1       a constant 1
TIELOx1                  1       holds the group's inputs, and a constant 0
=======================  ======  ==============================================

A group holds 17 cells, 2.13 um2, in two rows of 2.4 and 5.5 um. A change the size of release 1.5's takes
its gates from the three or four groups nearest to the logic it changes.

Grid
^^^^

The pitch comes from the delay that a spare adds at SS. Wiring a spare in lengthens the net into it and adds a net
out of it, each by up to the Manhattan distance d to the group, at the flow's estimate of 0.173 fF/um. The spare
drives its own output net, and an x1 gate of the kit takes 6.4 ps/fF at SS. The net into it is driven by a cell of
the existing logic, which a metal-only change cannot resize, and the commonest logic cells are xp33 drives, which
take 19.0 ps/fF (OAI22xp33). So the wire costs 2.2 ps per um of d where a register or an x1 gate drives the spare,
and up to 4.4 ps per um behind an xp33 driver, on top of the spare's own 20 to 40 ps. A change of function touches
control paths, which close with room (the sequence restart's decode had +94.9 ps in run eco-01), so we hold d to
about 19 um: 85 ps of wire behind the weakest driver, 42 ps behind a strong one. One group every 20 um along the
band, in three rows at a sixth, a half and five sixths of its height, puts every point of the band within 10.2 um
across and 8.8 um up or down of a group's centre.

=======================================  =================================
Item                                     Value
=======================================  =================================
Columns                                  20, 20.36 um apart
Rows of groups                           3, at 60.2, 77.8 and 95.0 um
Groups                                   60
Spare cells                              1,020, 1.7% of the placed cells
=======================================  =================================

The first grid, one group every 25 um in two rows (512 cells), reached only 25.7 um, 113 ps behind an xp33 driver,
and its second-nearest group lay up to 41.5 um away. On release 1.6's layout ``make spares`` reads a reach of
21.2 um, about 93 ps behind the weakest driver, because five columns of groups stand 0.4 to 5.0 um east of their
grid points, where they stepped past a tap. The groups at both ends of the band, in columns 0 and 19, lie in rows
that the placer leaves empty, since the logic stops about 40 um short of the west edge and 15 um short of the east
edge, so they serve only a change that brings logic there.

The groups lie in the band only, clear of the macros and their halo and of the macro channels and gaps, which have
no rows for logic. A group steps east past a tap in its rows. The port registers have no rows of their own here. The
channel port's skid registers sit where the placer puts them, near their loads and across the whole height of the
band, and on release 1.6's layout the nearest lies 3.3 um from a group. The groups are fixed before the legal
placement, so a port register is never moved for them, and the clock check holds the port registers' spread.

.. figure:: spares.png

   The spare groups of release 1.6, drawn by ``make spare-image`` from the layout's DEF. Each group is framed in
   red, with its gates in red, its flops in blue and its ties and delay cell in green. The other cells are grey, and
   fill, decap and tap cells are left out.

Power
^^^^^

Every spare is RVT and has its inputs on its group's TIELO net and its outputs open, so it switches never and
leaks only. The spare flops' clock pins are tied low as well. A flop on the running clock would add its clock
pin's power at every load, and partial load had only 0.029 mW to spare in release 1.4. An estimate on release
1.4's placed database, with the first grid of 512 spares added, gave 0.58 uW of leakage at SS for all of them,
0.24 uW in the 64 flops, so the 1,020 cells of this grid were estimated at about 1.2 uW, or 0.003 points of the
partial-load ratio. On release 1.6's routed layout, with every input held at 0, ``make spares`` reads 1.06 uW at
SS, 0.36 uW of it in the 120 flops. Note that the timer's default activity, with no simulation, toggles the tie nets and reads about 50 uW for
the same 512 cells. The power figures take the bench's activity, in which the tie nets never switch.

Flow
^^^^

The placement stage creates the groups (``flow/spares.tcl``, with the mix and grid in ``flow/settings.tcl``)
right after timing-driven global placement, before the repairs and the legal placement. The spares are placed
fixed, on whole sites, so the legal placement moves the logic around them and no later stage moves them. The gates
and the tie nets are set dont_touch, so no repair sizes, buffers or swaps them. The spare flops stay free of
dont_touch, because the tree builder stops on a dont_touch flop. With the clock pin tied, the tree builder has no
sink to see there.

How the other steps see them:

* Scan chains are stitched after the first global placement, before the spares exist, so a spare flop joins no
  chain. Its scan input and enable are tied and it holds no state.
* The project's checks count the spares apart by name (``spare_*``), and only while every pin of the spare is on
  its group's tie net. A spare that a change has wired in counts as a working cell. The gating check and the layout
  check still fail on a working flop that is not gated, not in a chain or not on ``scan_en``.
* The threshold mix counts them among the cells, all RVT. Power counts their leakage at every load.
* The hand-off views carry them like any cell. They have no arcs that reach a port.
* The sign-off command sees cells whose outputs drive nothing and whose inputs are constant.

What a metal-only change needs
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* Access to every spare input pin by the router. The tie net reaches every input now, so the routed layout shows
  an access point on each, and ``make spares`` lists them.
* The change script clears dont_touch on the spares it takes and on their tie net first, since the database
  refuses to disconnect a pin of a dont_touch cell.
* For a spare flop, a gated clock net and a scan chain within reach, to take its clock and to keep full scan.
  The chains run in bands across the whole core and the clock leaves cover the band, and ``make spares`` gives the
  nearest of each for every spare flop, with the leaf's driver. A spare flop is hung on a leaf driven by a BUFx4f
  or stronger, whose flops keep the 4.3 fF and the clock pin that it adds (about 8 ps on a BUFx4f) within their
  setup and hold slack. The ECO's sign-off configuration lists the new clock sink under its ``[frozen]`` table's
  exceptions, since the clock tree check counts an added flop.
* No fill or tie cell that must move to reach them. The spares are fixed before fill, and each group holds its
  own ties.

``make spares`` reports the spares of a layout: their count and mix, each group's place, the largest distance from
a logic cell to a whole group, their leakage at SS, and an access point for every tied spare input. It fails on a
missing spare, a spare in a macro halo, a spare wired off its group's tie net that the change does not list, and a
listed spare that is still tied.

Spares in use
^^^^^^^^^^^^^

A metal-only change lists the spares that it takes in ``eco/spares.txt``. The change's layout stage and ``make
spares`` read the same file.

.. code-block:: text

   # comments and blank lines allowed
   take  <spare instance>  <RTL register or signal it implements>
   wire  <instance>  <pin>  <net>

A ``take`` line names a spare in use, for example ``take spare_x07_y1_nor2_0 dropped_write``. A ``wire`` line gives
the new connection of one pin, of a spare or of an existing cell. Nets named ``eco_*`` are new, and every other net
is one of the frozen layout. ``make spares`` sorts each spare by these rules.

============================  ==========================================================================================
Spare                         Rule
============================  ==========================================================================================
Idle                          No take line, every input on its group's tie net, and no output connected except the
                              tie-low cell's, which drives that net
In use                        A take line, an output that drives at least one load, and at least one input off the tie
                              net; a flop also has its clock off the tie net
Tie-high cell in use          A take line and a load on its output, since it has no input
Tie-low cell in use           A take line and a cell other than a spare among the loads of its tie net
Wired and not listed (fails)  No take line and a pin on any net other than its group's tie net, or an input left open
Still tied (fails)            A take line, but not in use as above, or with an input left open
============================  ==========================================================================================

A spare in use may keep some inputs on the tie net, as an AO22 does when it serves as an AND2 with one input tied
low and the other held high by a taken TIEHI. A tie net may load logic only where its tie-low cell is taken. Every
wire line is held against the layout, so a list that names a pin or net other than the layout's fails, and so does a
line that the check cannot read.

Spares in use are counted apart from idle ones. The whole groups and the reach count a group only while all its
spares are idle, the leakage by kind is that of the idle spares with the spares in use in a line of their own, the
nearest clock and chain nets are given for idle flops, and a spare flop in use counts as a working flop. Each spare
in use gets a line with its cell, group, signal, inputs and loads, and the report counts them by kind and by group
(``in_use.tsv`` in the report folder).

The list comes from the make variable ``SPARES_IN_USE``, by default ``eco/spares.txt`` where that exists. The
frozen release's own final DEF is checked without a list, because the list describes the change's layout, and
without a list every spare counts as idle. ``make spares SPARES_DEF=...`` runs the check on another layout, such as
the change's.

Layout check
------------

``make check-layout`` runs ``scripts/check_layout.tcl`` on the placed DEF. It holds the flow's settings to the
specification's targets (52% utilization, a 4:1 core, 40 chains of at most 400 flops, signals up to M7, the
supply pins on M9) and the layout to this floorplan: the utilization, the macros' places, orientations and
channels, the rows and blockages in the macro row, the side and span of every pin, every chain traced from its
``scan_in`` to its ``scan_out`` through buffers, every flop in one chain and on ``scan_en``, no signal wire above
M7, and the M8 and M9 mesh of both supply nets. Each item prints PASS or FAIL, and any FAIL, or a failure to run,
fails the target.
