eco-02: the dropped-write flag as a metal-only ECO on release 1.6's spare cells
================================================================================

Release 1.7 is release 1.6's routed layout with one change of function: status bit 53, ``DROPPED``, reports a
configuration write to an address outside the register table (*Interface of ldpc_decoder*, section "Dropped
configuration write"). The change is made from the spare cells that release 1.6 placed, in the metal layers alone:
every cell of release 1.6, fill included, keeps its master and its place, and the abstract stays release 1.6's. This
record is not the run row ``eco-02`` of the first release's ECO round, which keeps its name in the runs table.

Plan and review
---------------

The plan is in ``eco/README.rst``: the RTL change, its mapping onto the group mix, the nets that gain a load, the clock
leaves and scan hops of the spare flops, the layers and nets that the change may touch, and how the sign-off command
sees it. The RTL adds four registers (the pending flag in ``ch_ingress`` behind the framing gate, and a copy in each
slot of ``slot_control`` behind its sequence gate) and changes the data input of the drain queue's bit 53. The
logic was mapped by hand onto the spares of groups x02_y0 and x03_y0, reusing nets of release 1.6 that already carry
the address decode, ``open_valid``, ``config_write``, the reset and the status selects.

A reading of the specification, the change and the plan before the layout added findings H1 to H4 to the design
review. H1: the plan costed only the wires of the reused nets, and the spares in series cost more, so the plan now
gives every changed path's slack on the routed layout (below). H2: the ECO's make targets read the functional stage's
folder, so they now take the kind of change from ``eco/spares.txt`` and add the layout check and the spare report to
the ECO's own checks. H3: the ECO's rows of ``runs/signoff.csv`` were release 1.5's and are now written by a run with
``--record``. H4: the power breakdown put the spares in use under "spare cells", and now puts each under the unit of
its RTL signal. The review's timing of the mapped netlist on estimated wires gave the same ordering of paths as the
routed layout.

Mapping
-------

========================  =======  ======  ====================================  ==========  ===========
Spare                     Type     Group   RTL signal                            Input (um)  Output (um)
========================  =======  ======  ====================================  ==========  ===========
``spare_x03_y0_inv_0``    INVx1    x03_y0  ``u_decoder_config.unknown_write``    0.7         1.8
``spare_x03_y0_aoi21_0``  AOI21x1  x03_y0  ``u_decoder_config.unknown_write``    2.1         2.2
``spare_x03_y0_inv_1``    INVx1    x03_y0  ``u_ch_ingress.config_dropped``       2.6         16.5
``spare_x03_y0_nand2_0``  NAND2x1  x03_y0  ``u_ch_ingress.config_dropped``       4.5         1.2
``spare_x03_y0_oai21_0``  OAI21x1  x03_y0  ``u_ch_ingress.config_dropped``       2.2         1.5
``spare_x03_y0_xnor2_0``  XNOR2x1  x03_y0  ``u_ch_ingress.config_dropped``       1.5         0.4
``spare_x03_y0_nor2_0``   NOR2x1   x03_y0  ``u_ch_ingress.config_dropped``       2.3         1.3
``spare_x03_y0_flop_0``   SDFHx1   x03_y0  ``u_ch_ingress.config_dropped``       5.1         7.9
``spare_x02_y0_flop_0``   SDFHx1   x02_y0  ``u_slot_control.g_slot[0].dropped``  9.6         1.7
``spare_x02_y0_flop_1``   SDFHx1   x02_y0  ``u_slot_control.g_slot[1].dropped``  9.1         18.5
``spare_x03_y0_flop_1``   SDFHx1   x03_y0  ``u_slot_control.g_slot[2].dropped``  28.0        29.1
``spare_x02_y0_oai22_0``  OAI22x1  x02_y0  ``u_drain_unit.entry_data[53]``       11.9        1.1
``spare_x02_y0_inv_0``    INVx1    x02_y0  ``u_drain_unit.entry_data[53]``       1.1         0.4
``spare_x02_y0_oai21_0``  OAI21x1  x02_y0  ``u_drain_unit.entry_data[53]``       14.3        20.7
``spare_x03_y0_mux2_0``   AO22x1   x03_y0  ``u_drain_unit.entry_data[53]``       20.7        9.3
========================  =======  ======  ====================================  ==========  ===========

The distances are ``make eco-plan``'s: for an input, the distance to the nearest pin already on its net, and for the
output, to its farthest load. 15 spares are in use, 4 flops and 11 gates (3 INVx1, 2 OAI21x1, and one each of
AOI21x1, NAND2x1, XNOR2x1, NOR2x1, OAI22x1 and AO22x1), and 1,005 stay idle.

The stage
---------

``make eco-metal`` runs ``flow/eco_metal.tcl`` twice on release 1.6's final layout. The route step reads the final
DEF in a scratch session, makes the edits of ``eco/spares.txt`` (found by query, each pin checked on its old net),
turns every other net into a special net with its shapes and vias as special wires, and routes the 35 changed nets on
M2 to M7. A net that only gains pins keeps its wire and gets a branch, so the clock leaves keep every old segment. The
49 nets with a non-default rule (the clock trunk) stay ordinary nets there, since special wires lose the rule, and
the step fails if the router moved any of them. The finish step makes the same edits on the final database, copies
in the changed nets' new wiring, runs the wiring, antenna and design-rule checks, and writes the DEF, database and
netlist. ``scripts/eco_held_wiring.py`` then holds the ECO's DEF to release 1.6's, net by net.

::

   eco-metal: 15 spares taken, 59 pins moved, 35 changed nets
   eco-metal: 69690 nets held as special wiring, 1804872 shapes, 49 nets with a rule held as they are
   eco-metal: router markers 0
   eco-metal: final checks: 0 wiring faults, 0 antenna nets, 0 markers
   eco-metal: COMPONENTS: all 159921 entries equal
   eco-metal: PINS: all 191 entries equal
   eco-metal: SPECIALNETS: all 2 entries equal
   eco-metal: NETS: all 69739 nets outside the change equal, connections, wires and vias
   eco-metal: wire length added by layer: M2 16.74 um, M3 33.67 um, M4 76.31 um, M5 11.22 um, M6 106.94 um, M7 1.22 um
   eco-metal: held wiring PASS

The change adds 246.1 um of wire on M2 to M7 and their vias. M1, M8 and M9 do not change, and the supply nets and
every net outside the 35 keep their wires byte for byte. The stage takes 22 s. The ECO's chain from the patched
sources (copy and patches, synthesis of the patched RTL, the stage and the GDS) takes about 2 minutes, where a
rebuild of the layout from synthesis takes about 17 minutes before its GDS (the release build's stages: placement
67 s, clock tree 136 s, routing 186 s, ECO stage 66 s, skew stage 495 s).

.. figure:: eco-02.png

   The spares in use (highlight 0) and the changed nets, new ones in highlight 1 and release 1.6's nets routed again
   in highlight 2, drawn by ``make eco-image`` from the ECO's DEF around groups x02_y0 and x03_y0. The long wires
   are the existing nets that gained a pin (clock leaves, scan enables, the reset net), whose old wires stay and are
   drawn whole.

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

* The first mapping put a tie-high cell on one input of the AO22 beside the status term on its other pair. Over those
  pins only one M2 track is free with every other wire held, and the router left 5 violations there with three seeds.
  The AO22 now takes each term on both pins of a pair.
* With that fixed, the whole sign-off of the first mapping passed every check but its goals: ``cells_added 1``.
  The tie-high cell had no connection in release 1.6, and the command counts a cell that gains its first connection
  as added, although ``base_layers`` found it in its place. The known-address term now comes from an AOI21, which
  needs no tie, and the second whole run gave SIGNOFF PASS (29) with every goal met.
* The project's own equivalence job, given the mapped netlist against the patched RTL, ended undecided after 1,274 s
  of its 1,800 s budget, since it found no relation for the spare flops, whose names differ from the RTL's. It is not
  a check of this release. The sign-off command's equivalence proved the ECO's netlist against the patched RTL's
  synthesis register by register, the spare flops matched by their next-state functions.
* The disk of the build machine filled up once while the checks of the first mapping ran. The runs that stopped were
  run again, and every figure here comes from a run that ended normally.

Sign-off
--------

The release build (release-08) ran ``make -k signoff views`` on a clean checkout, and the whole sign-off of the ECO's
configuration on its layout (signoff-22) passed every check:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       9 of 9 items passed
           note: clock_tree: frozen.except allows 4 changes
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS ldpc_decoder_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``[frozen]`` counts 0 cells added, removed, resized and moved, and 35 nets rerouted, the plan's count. ``base_layers``
(the same cells in the same places, fill too), M8, M9, the ports, pins, pin order and outline have no change, and the
clock tree's only changes are its four new sinks. Equivalence proved 11,783 of 11,783 registers' next states against
the patched RTL's synthesis. The design rule deck and LVS passed on the ECO's GDS. Every own check passed on the ECO's
layout (checks-13), the views passed their check, and the abstract equals release 1.6's (views-15).

New paths
~~~~~~~~~

``make eco-paths`` on the ECO's sign-off parasitics, beside the same paths in release 1.6 (``eco/README.rst`` gives
the table): the least setup of a changed path is +31.0 ps (the reset net into ``u_frame_gate``'s enable, +36.9 ps in
release 1.6) and the least hold +12.3 ps (the new scan hop between the copies in x02_y0). Into the flag register the
paths keep +306.7 ps of setup and +66.4 ps of hold, into the copies +497.1 ps and +42.8 ps, and into queue bit 53
+177.5 ps and +85.3 ps. The block's worst paths are release 1.6's, +16.7 ps of setup at SS and +2.2 ps of hold at FF,
neither of which the change touches.

Before and after
----------------

========================================  ========================================  ========================================
Figure                                    Release 1.6 (signoff-21, checks-12)       Release 1.7 (signoff-22, checks-13)
========================================  ========================================  ========================================
Setup at SS, worst path                   +16.7 ps, macro 8's read data into        the same
                                          ``drain_read_data[19]`` (an estimate)
Hold at FF, worst path                    +2.2 ps, a scan hop in the check array    the same
Least setup of a changed path             +36.9 ps (reset net to ``u_frame_gate``)  +31.0 ps, the same path
Least hold of a changed or new path       +21.2 ps (sequence scan hop)              +12.3 ps, new scan hop in x02_y0
Queue bit 53, setup and hold              +281.4 and +68.8 ps                       +177.5 and +85.3 ps
Power, full load (cells and macros)       20.149 and 6.376 mW                       20.150 and 6.376 mW
Power, partial load                       7.163 and 3.326 mW (39.5%)                7.164 and 3.326 mW (39.5%)
Power, idle                               0.359 and 1.160 mW (1.8%)                 0.359 and 1.160 mW (1.8%)
Spares in use                             none of 1,020                             15: 4 SDFHx1, 3 INVx1, 2 OAI21x1, and
                                                                                    one AOI21x1, NAND2x1, XNOR2x1, NOR2x1,
                                                                                    OAI22x1 and AO22x1
Idle spares' leakage at SS                1.0585 uW                                 1.0380 uW, and 0.0273 uW in use
Flops chained and gated                   11,767 of 11,767; 11,765 gated            11,771 of 11,771; 11,769 gated
Longest chain                             295 flops                                 297 flops
Wire length                               1,078,265 um                              1,078,511 um (+246 um)
Nets rerouted                             none                                      35 (15 new)
Cells added, removed, resized, moved      none                                      none
========================================  ========================================  ========================================

Sign-off's wire length grows by 246 um, the stage's 246.1 um of new wire.
