eco-01: the sequence restart as a functional ECO on release 1.4's routed layout
=============================================================================

Release 1.5 is release 1.4 with one change of function: configuration address 0x05, ``sequence_restart``, write only
and with no stored value, restarts the sequence number (*Interface of ldpc_decoder*, section Sequence restart). The
change comes as an ECO. The RTL, constraints and layout scripts of release 1.4 stay as they are, so that make rebuilds
release 1.4's routed database; the RTL and the test change are patches in ``eco/`` that make applies to a copy under
``build/``, and a scripted stage edits release 1.4's routed database.

Plan
----

RTL
~~~

* ``decoder_config`` decodes the write: ``sequence_restart = config_write & config_address == 8'h05``, a
  combinational output with no flop. The five registers ignore the address as before, since the ``case`` has no item
  for it.
* The top level takes ``sequence_restart`` to ``slot_control``.
* In ``slot_control`` the sequence counter ``next_sequence`` loads 0 on ``rst | sequence_restart`` and counts up on
  ``open_valid``. Its clock gate ``u_counter_gate`` opens on ``open_valid | sequence_restart | rst``.
* Each slot's ``sequence_number`` takes ``next_sequence`` on its own ``open_event``, as before, so a codeword that
  opened before the write keeps its number, and a write between the pages of an open codeword acts only on the next
  opening.
* ``config_write`` and ``open_valid`` are registered by the ingress framing stage from the same beat in the main
  register: a beat is either a page beat or a configuration beat, so the two are never high in the same cycle. An
  assertion in ``slot_control`` states it. A write's beat is framed before the next packet's first beat, so the
  counter is already 0 at the edge where the next codeword opens, even with that beat in the very next cycle.
* No flop is added. The registers whose next state changes are the 16 flops ``u_slot_control.next_sequence[*]`` (data
  input) and the clock gate ``u_slot_control.u_counter_gate`` (enable).

Tests
~~~~~

The test change is one patch for the reference model, the vector writer and the bench, with a new bench run
``sequence`` whose vectors the patched writer writes into ``tests/cases/sequence``. It covers every case of the
interface's table except the wrap at 65,536, which takes 65,537 codewords of 129 output beats each (8.5 million
cycles) and so cannot run within the bench's time. The wrap after a restart runs as a test of its own. The sign-off
bench takes at most 12 runs, and release 1.4 has 12, so the patched list joins two runs that need the same start
(their vectors run one after the other, with a reset between them) to make room for ``sequence``.

Layout
~~~~~~

The ECO stage works on release 1.4's routed database as make rebuilds it:

1. Synthesis of the patched RTL with the same script and settings as release 1.4's synthesis. The flops and clock
   gates keep their names, so the changed registers are found by name.
2. The fan-in cones of the changed registers' data and enable pins are cut from the new netlist up to register
   outputs, ports and constant ties. The cells of the old cones that feed nothing else are removed from the
   database, and the new cones' cells are created with fresh names and connected: each cone input goes to the
   layout's net of the same register output, each cone output to the register pin.
3. Fill cells are removed, the new cells are placed in free sites near the centre of their pins with every start
   cell locked, and the fill is put back.
4. Only the nets whose pins changed are routed again, incrementally.
5. Repair takes only the new and changed nets and the paths through them (slew, capacitance, setup and hold);
   nothing else is resized or moved.
6. The stage writes the layout, its DEF and netlist, and the GDS.

The sign-off configuration ``ldpc_decoder_eco`` includes the locked limits, takes the patched RTL and bench, the
resynthesised netlist as ``files.synth`` (so equivalence proves the ECO's netlist against it), and a ``[frozen]``
table that starts from release 1.4's final layout and keeps ports, pins, pin order, outline, placement and clock tree,
with ``except`` only for the removed cells. Its own goals bound the moved cells at 0 and the added cells and rerouted
nets at the counts that the patch's synthesis predicts.

Risks named before the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Timing of the new path: the address decode runs from the ingress's ``config_address`` flops to the 16 counter
  flops and to the counter's clock gate enable, whose setup is taken against the gate's earlier clock. These flops
  lie in different units.
* Partial-load power: release 1.4 had 0.029 mW to spare against the 40% bar. The new gates switch only on
  configuration writes, so they add leakage (about a few tens of cells) and almost no switching.
* The reset net and ``open_valid`` feed the new cone. Their nets in the layout are buffered; a new load on them
  changes their timing.

Review
------

A reading of the request, the specification and this plan before the RTL gave findings F1 to F10 of the design
review. F1 was serious: the vector writer used 0x05 as its unused address, so the ``config`` and ``status`` runs
write it. The test patch moves that address to 0x06 and carries the two rewritten stimulus files, whose expected
outputs do not change. F3 (the address flops' paths) was first seen at sign-off on form A below and is fixed in the
stage. The others are answered in the design review.

What landed
-----------

RTL and tests
~~~~~~~~~~~~~

``eco/rtl.patch`` changes ``decoder_config``, ``slot_control`` and the top level as planned, with no new flop.
``eco/test.patch`` adds the run ``sequence`` (31 codewords), joins ``config`` and ``limits`` (``+test=config
+then=limits``), and adds the bench's ``wrap`` test. ``eco/design.json`` is the ECO configuration's design file.

========================================  ==============================================================
Check on the patched sources              Result
========================================  ==============================================================
Bench, 12 runs (sign-off)                 all pass, 2.3 s together in Verilator
``sequence`` on the frozen RTL            fails: the second codeword gets 1 where 0 is due
Locked bench on the frozen RTL            passes (``make bench``)
Wrap (``make eco-wrap``)                  BENCH PASS: 65,543 packets, 8,521,816 cycles, 48 s
Wrap on the frozen RTL                    fails: sequence 3 after the write
Gate simulation, synthesis and ECO        24 of 24 (sign-off)
netlists
Coverage                                  lines 757 of 757, branches 233 of 234 (the one left is
                                          release 1.4's, now ``slot_control.sv:149``)
Mutants                                   28 of 30 and 16 of 20; a second draw (``--seed 2``) 27 of 30
                                          and 17 of 20
========================================  ==============================================================

Neither mutant draw put a mutant on the new logic, and the survivors of both lie in logic that the patch does not
touch. Thirteen mutants of the new logic made by hand (the address compared on fewer bits, ``config_write`` left
out, the gate's enable or the clear left out, a restart to 32,768 and others) were each caught by ``sequence`` or by
the wrap test; that is a check of the test patch, not the sign-off command's mutant check.

The cones taken
~~~~~~~~~~~~~~~

Synthesis of the patched RTL with release 1.4's script gave 50,965 cells where release 1.4 has 52,071, and 10,422 of
the 11,872 register inputs have a fan-in cone of another structure. Synthesis restructures far from the change, so the
changed registers are listed in ``eco/registers.txt`` (the 16 data pins of ``next_sequence`` and the counter gate's
enable), and equivalence of the ECO's netlist with the patched netlist proves that the list is complete.
``scripts/eco_cones.py`` takes the cones of those 17 pins from the patched netlist. A cone stops at register outputs
and at nets that the start layout already computes: both netlists are simulated with the cells' Liberty functions
over the same random register values (half at even odds, half seldom or nearly always 1), and a match must read the
same register outputs and agree on every value of them (23 nets, each of at most 16 leaves).

==================================================  ===================
Cones (``build/eco-layout/stage/cones.txt``)        Count
==================================================  ===================
Changed register pins                               17
Gates of the cones                                  32
Leaves: register outputs                            23
Leaves: nets of the start layout                    23
Gates of the start layout left dead                 19
Nets predicted to change                            106 (32 new, 19
                                                    removed, 55 with
                                                    other loads)
==================================================  ===================

The ECO stage
~~~~~~~~~~~~~

``flow/eco_patch.tcl`` runs in the router on release 1.4's final database (``build/route/ldpc_decoder.odb``):

1. Fill out, incremental global routing opened.
2. The new gates and nets are created and wired to their leaves. A register output may have buffers that the layout
   added: the leaf takes the one of those nets whose driver lies nearest to the changed registers.
3. The changed pins move to the new nets, and the old cones' gates whose outputs no longer have a load are removed,
   following their inputs.
4. Each new gate starts at the mean of the pins it reaches and is legalized with every start cell locked. A register
   whose new loads lie over 20 um away gets a buffer beside it for them (7 buffers).
5. Repair of the new cells and nets alone, every other cell and net held by dont_touch, then legalization again.
6. The nets with new or lost pins are routed. Every other net's wiring is fixed, but for the nets whose wires cross a
   new cell, and the clock network (775 nets, traced from the clock port through buffers and gates) stays fixed.
7. Fill, checks (placement, antennas, router markers) and the database, DEF and netlist, then the GDS by KLayout.

The stage reads the change at placement (``stage/placement.rpt``, ``placed_setup.rpt``, ``placed_hold.rpt`` and the
slack of the paths through each leaf before and after) before it routes.

Forms that failed
-----------------

A. Whole cones, no net of the start layout taken: 55 gates and 1 repair buffer added, 34 removed. Sign-off passed
   (29 checks), but the address paths from ``config_address[6]`` to ``read_table[14]`` fell from +108.6 to +25.0 ps,
   since the new decode hung about 60 um of wire on five address flops (finding F3).
B. Repair without a price on area: the new counter logic, sized by synthesis without wires, missed setup by 50 ps at
   placement; with ``set_opt_config -area_per_period 30`` in the stage's repair hook it met with +66 ps.
   ``repair_timing -setup_margin 110`` did not buffer the address nets either.
C. Routing: dont_touch on the other nets changed nothing (71 other nets rerouted); all other wiring fixed left three
   new pins without access (DRT-0073). Freeing the nets that cross new cells worked, but nets with the clock
   signal type alone were not the whole clock network: the gated clock of ``u_issue_gate`` moved and gained 2.5 fF,
   which cost a decode-core path 5 ps of setup. The clock network is now traced from the port.
D. Taking away the whole wire of every net with new pins, rather than letting the router keep the parts that still
   serve, cost 0.6 ps more setup elsewhere.
E. Nets of the start layout matched on random values alone: two counter bits were joined to nets that differ from
   the new logic only when the carry is 1 (about once in 16,384), and sign-off's equivalence and RTL checks failed on
   ``next_sequence[14]`` and ``[15]``. A match now needs the same leaves and full agreement over them.

Before and after
----------------

Release 1.4 is the main checkout's build of its layout commit; the ECO is this stage on it. Timing is sign-off's
(SS setup, FF hold); power is ``make check-power`` on each layout.

===========================================  ================================  ================================
Figure                                       Release 1.4                       Release 1.5 (ECO)
===========================================  ================================  ================================
Setup, worst path                            +19.1 ps, ``r2_bits[65]`` to      +18.4 ps, ``ch_axis_tvalid`` to
                                             ``update_state[5]``               ``u_main_gate`` enable
Hold, worst path                             +9.55 ps, scan hop into           +9.56 ps, the same hop
                                             ``odd_bits[112]``
New path, setup (SS)                         none                              +94.9 ps to the counter gate's
                                                                               enable, +79.8 ps to
                                                                               ``next_sequence[14]``
New path, hold (FF)                          none                              +37.3 ps (``next_sequence[11]``)
Address paths to ``read_table[14]``          +108.6 ps                         +99.5 ps
Reset paths, worst                           +62.6 ps                          +62.5 ps
Power at idle, standard cells                0.350 mW                          0.350 mW
Power at partial load, with macros           10.249 mW (39.89%)                10.250 mW (39.89%)
Power at full load, with macros              25.695 mW                         25.698 mW
Partial-load margin to 40%                   0.029 mW                          0.029 mW
Cells added / removed / resized / moved      none                              41 / 19 / 0 / 0
Nets rerouted (sign-off's count)             none                              141: 41 new, 19 removed, 56
                                                                               routed again, 25 moved by the
                                                                               router
Threshold mix, LVT share                     9.5%                              9.5%
Port registers' spread                       15.3 ps                           15.5 ps
IR drop, worst rail                          0.56%                             0.56%
Time to build                                43 min 1 s from a clean checkout  ECO stage 40 s, after the
                                             (release-05)                      patched synthesis (37 s) and
                                                                               the cones (10 s)
===========================================  ================================  ================================

The worst setup path of release 1.4 is unchanged in the ECO. The ECO's worst paths are the channel input to the
ingress's main register gate (+18.4 ps, +20.0 ps in release 1.4) and a decode-core path from ``row_select[0]``
(+18.4 ps, +22.2 ps in release 1.4). Both clock gates stand by the address flops, where the new decode and its
wires are: the gated clock of ``u_issue_gate``, which launches the second path, has 11.8 fF on the ECO's extraction
against 10.2 fF in release 1.4, from coupling to the new wires beside it, since its own wiring is fixed. The new
cells are 32 gates of the cones, 7 isolation buffers and 2 repair cells.

The picture (``make eco-image``, ``runs/eco-01.png``) shows the area of the new cells with the new cells, the new
nets, the nets routed again and the other nets that the router moved in four highlight groups, as its text chunk
names them. The address decode sits by the address flops on the right; the counter logic sits by the counter in the
lower left.

.. image:: eco-01.png

Own checks on the ECO's layout (``make eco-checks``): scan shift through 40 chains (longest 295 flops), outputs
known after reset on the RTL and the netlist, clock gating 99.98% with 40 chains of at most 400, partial load 39.9%
and idle 1.8%, port registers' spread 15.5 ps, threshold mix 9.5% LVT. All pass. Sign-off of ``ldpc_decoder_eco``:
SIGNOFF PASS, 29 checks, with the goals at 0 moved, 0 resized, 19 removed, 41 added (at most 42) and 141 nets (at
most 146). The record of ``runs/signoff.csv`` comes from that run (``--record``).

The checks that this work wrote were each seen to fail: ``eco_cones.py`` on a register list that names pins whose
cones did not change, ``eco_nets.py`` on a DEF without nets, the ``sequence`` run and the wrap test on the frozen RTL.

Not done or open
----------------

* The activity file of the ECO's netlist covers 99.9% of pins in the project's power check (100.0% in release
  1.4); sign-off's own power check annotates 100%.
* The ECO stage judges timing on the router's own extraction at placement (finding E1); the figures above are
  sign-off's.
* The partial-load margin stays 0.029 mW.
