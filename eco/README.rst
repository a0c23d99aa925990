Engineering changes
===================

A change of function that is asked for as an ECO is made on the routed database of the frozen release. The frozen
RTL, bench, vectors, constraints and layout scripts stay as they are, so that make rebuilds that database, and the
change is kept in this folder until the next release takes it into its base. A functional change places and routes
new cells among the old ones (release 1.5's sequence restart, run record eco-01). A metal-only change takes spare
cells that the base already holds and changes wires and vias alone (release 1.7's dropped-write flag, below). Between
releases the folder holds no change, and every ``make eco-*`` target then stops with a message that names the
missing files.

==================================  ==============================================================================
File                                Contents
==================================  ==============================================================================
``eco/rtl.patch``                   The RTL change, as a patch of ``rtl/`` that ``patch -p1`` applies from the
                                    checkout's root
``eco/test.patch``                  The model, vector writer, bench and vector changes, as a patch of ``model/``,
                                    ``tb/`` and ``tests/cases/``
``eco/design.json``                 The design file of the patched copy, with every source, bench file, vector
                                    folder and run under ``build/eco-src/``
``eco/registers.txt``               A functional change only: the register pins whose next state or enable the
                                    patch changes, with the names that synthesis gives the flops and clock gates
``eco/spares.txt``                  A metal-only change only: the spares taken, each with the RTL signal that it
                                    builds, and every pin that moves to another net
``signoff/ldpc_decoder_eco.toml``   The ECO's sign-off configuration: the same locked limits and shared settings as
                                    the block's, the patched design file, the patched RTL's synthesis netlist, the
                                    ECO's DEF and GDS under ``build/``, a ``[frozen]`` table that starts from the
                                    frozen release's final DEF, and goals on the cells and nets that the ECO may
                                    touch
==================================  ==============================================================================

=========================  ==========================================================================================
Target                     What it does
=========================  ==========================================================================================
``make eco-src``           Copies the frozen sources to ``eco-src/`` in the build folder and applies both patches
``make eco-bench``         Runs the sign-off command's lock, design, bench, coverage and mutant checks on the copy
``make eco-synth``         Synthesizes the patched RTL with the script and settings of the frozen synthesis
``make eco-plan``          A metal-only change: gives each spare's group, distance and wire delay at SS, the load
                           that each existing net gains and the nets that the change reroutes
``make eco-metal``         A metal-only change: wires the spares of ``eco/spares.txt`` in the frozen release's final
                           database and routes the changed nets alone, with every other wire held
``make eco-layout``        A functional change: places and repairs the cones of the listed registers in the frozen
                           release's final database and routes the changed nets
``make eco-gds``           Writes the GDS of the ECO's layout
``make eco-checks``        Runs the project's own layout checks on the ECO's layout
``make eco-views``         Writes the hand-off views of the ECO's layout
``make eco-signoff``       Runs the own checks and the whole sign-off of the ECO's configuration
``make eco-image``         Draws the changed cells and rerouted nets on the layout, for the change's run record
=========================  ==========================================================================================

While a change is here, ``make eco-bench`` belongs in ``make ci``, and ``make eco-signoff`` and ``make eco-views``
in ``make signoff`` and ``make views``. When the next release takes the change into its base, the patched sources go
into ``rtl/``, ``tb/``, ``model/`` and ``tests/cases/``, the patched runs into ``design.json``, and this folder is
emptied again.

Release 1.7: the dropped-write flag in the metal layers
-------------------------------------------------------

Release 1.7 sets status bit 53, ``DROPPED``, when a configuration write to an address above the register table was
dropped since the previous codeword opened (*Interface of ldpc_decoder*, section Dropped configuration write). It is
release 1.6's routed layout with the flag built from release 1.6's spare cells in the metal layers alone: no cell is
added, removed, resized or moved, fill included, and the abstract stays release 1.6's.

RTL
~~~

* ``decoder_config`` decodes ``unknown_write = config_write & config_address > 8'h05``.
* ``ch_ingress`` keeps the flag ``config_dropped`` until the next opening. A write sets it, ``open_valid`` clears it,
  and reset clears it in the logic. The flag is clocked by the framing gate ``u_frame_gate``, whose enable already
  holds both ``config_write`` and ``open_valid``, so it needs no gate of its own. A configuration beat and an opening
  beat are different beats, so a write and an opening never meet in one cycle.
* Each slot of ``slot_control`` takes the flag as ``dropped`` with its sequence number, behind the slot's
  ``u_sequence_gate`` (enable ``open_event | rst``). Like the sequence number it has no reset of its own: reset opens
  the gate, and from the second cycle of reset the flag it takes is 0.
* The status word carries ``dropped`` in bit 53. The drain's queue write takes it through the status select that
  every status bit has.

Four registers are new: ``u_ch_ingress.config_dropped`` and ``u_slot_control.g_slot[0..2].dropped``. Every other
register keeps its next state and enable, and only the data input of the drain's queue bit 53 changes.

Mapping onto the spares
~~~~~~~~~~~~~~~~~~~~~~~

The logic was mapped by hand onto the group mix, reading release 1.6's netlist for nets that already carry a
needed term. The configuration decode, the framing registers and the status select all lie within 20 um of groups
x02_y0 and x03_y0 at the band's lower row, so the change takes 15 spares from those two groups alone.

* The address decode reuses the decode's own nets: ``net26707`` (``config_address[7:3]`` not zero), ``_018370_``
  (``config_address[1]``) and ``net28091`` (``config_address[2]`` inverted). A spare inverter gives
  ``config_address[2]``, and an AOI21 gives the known-address term ``~(a1 & a2 | a7..a3)``.
* The flag's next state is ``~rst & (config_write & unknown | flag & ~open_valid)``. The registers give only their
  inverted outputs (``SDFHx1`` has only ``QN``), so it is an inverter on the flag, a NAND2 with ``open_valid``'s
  ``QN``, an OAI21 with ``config_write``'s ``QN``, an XNOR2 with one input on the tie-low net as an inverter, and a
  NOR2 with the reset net ``net9196``.
* The status select reuses the three slot selects of the other status bits, ``_025657_``, ``_025659_`` and
  ``_026193_`` (each the inverse of ``data_status`` and one slot). An OAI22, an inverter and an OAI21 give the flag of
  the selected slot, and an AO22 ORs it with the queue's read-data term ``_039094_`` ahead of the buffer
  ``rebuffer18674`` that drives the five queue bits. Each term takes both inputs of its pair. A tie-high cell on one
  input of a pair took one more net over pins with a single free M2 track (the router left 5 violations there, with
  every other wire held), and sign-off counts a tie cell that gains its first connection as an added cell.

``make eco-plan`` gives the figures below from release 1.6's netlist and DEF, at the spare plan's 0.173 fF/um and
each driver's slope at SS (*Floorplan of ldpc_decoder*, section Spare cells). For each input the script takes the
distance from the spare to the nearest pin already on that net, the driver or another load, and the table gives the
largest. For the output it takes the farthest load. The wire delay is the sum of both at their drivers' slopes. It
leaves out the spares' own delays, which the timed paths below include.

=======================  =======  ======  ======================================  ========  ========  ========
Spare                    Type     Group   Builds                                  In (um)   Out (um)  Wire (ps)
=======================  =======  ======  ======================================  ========  ========  ========
``x03_y0_inv_0``         INVx1    x03_y0  ``unknown_write``                       0.7       1.8       2.3
``x03_y0_aoi21_0``       AOI21x1  x03_y0  ``unknown_write``                       2.1       2.2       9.4
``x03_y0_inv_1``         INVx1    x03_y0  ``config_dropped``                      2.6       16.5      21.5
``x03_y0_nand2_0``       NAND2x1  x03_y0  ``config_dropped``                      4.5       1.2       7.2
``x03_y0_oai21_0``       OAI21x1  x03_y0  ``config_dropped``                      2.2       1.5       4.2
``x03_y0_xnor2_0``       XNOR2x1  x03_y0  ``config_dropped``                      1.5       0.4       2.1
``x03_y0_nor2_0``        NOR2x1   x03_y0  ``config_dropped``                      2.3       1.3       2.3
``x03_y0_flop_0``        SDFHx1   x03_y0  ``config_dropped``                      5.1       7.9       11.0
``x02_y0_flop_0``        SDFHx1   x02_y0  ``g_slot[0].dropped``                   9.6       1.7       3.0
``x02_y0_flop_1``        SDFHx1   x02_y0  ``g_slot[1].dropped``                   9.1       18.5      24.4
``x03_y0_flop_1``        SDFHx1   x03_y0  ``g_slot[2].dropped``                   28.0      29.1      39.6
``x02_y0_oai22_0``       OAI22x1  x02_y0  ``entry_data[53]``                      11.9      1.1       14.5
``x02_y0_inv_0``         INVx1    x02_y0  ``entry_data[53]``                      1.1       0.4       1.7
``x02_y0_oai21_0``       OAI21x1  x02_y0  ``entry_data[53]``                      14.3      20.7      38.8
``x03_y0_mux2_0``        AO22x1   x03_y0  ``entry_data[53]``                      20.7      9.3       33.3
=======================  =======  ======  ======================================  ========  ========  ========

The longest wires are ``g_slot[2].dropped`` (its group holds only two flops, which ``g_slot[0]`` and ``g_slot[1]``
take) and the status select's 20.7 um to the AO22.

Existing nets that gain a load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============  =================================  ========  ========  ========================================
Net           Driver                             Added fF  Added ps  Paths that see it
============  =================================  ========  ========  ========================================
``_039094_``  NOR2xp33, read data bit 53         5.3       101.3     queue bit 53 only, both AO22 pins counted
``_026193_``  OR3x1, slot 2 select               3.5       22.6      status bits through ``net4266``
``_018370_``  INVxp33, address bit 1             1.0       20.0      configuration decode
``_025659_``  OR3x1, slot 1 select               3.0       19.1      status bits through ``net3966``
``_000492_``  ``g_slot[1].sequence_number[14]``  1.9       13.7      scan hop only
``_011701_``  ``open_valid``                     1.7       12.5      framing and clock gate enables
``_011626_``  ``open_slot[1]``                   1.4       10.4      slot ring
``net752``    scan enable buffer                 3.2       7.0       shift mode only
``net666``    scan enable buffer                 2.5       5.4       shift mode only
``_025657_``  AO221x2, slot 0 select             2.0       7.0       status bits through ``net3965``
``_011666_``  ``config_write``                   1.2       4.5       configuration decode, clock gate enables
``net9196``   reset buffer                       1.3       2.9       reset
``net26707``  address decode buffer              1.3       3.3       configuration decode
``net28091``  address decode buffer              0.7       1.5       configuration decode
============  =================================  ========  ========  ========================================

Timed paths
~~~~~~~~~~~

The slope arithmetic above gives the wires alone, and a path that passes a spare also takes the spare's own delay. So
every changed path was timed on the routed ECO layout with sign-off's parasitics (``make eco-paths``, worst setup at SS
and hold at FF) and set beside the same path in release 1.6. ``_000492_`` carries slot 1's sequence bit 14 to the
status word as well as the scan hop.

=======================================  ==============  ==============  ==============  ==============
Path                                     Setup 1.6 (ps)  Setup 1.7 (ps)  Hold 1.6 (ps)   Hold 1.7 (ps)
=======================================  ==============  ==============  ==============  ==============
Into ``config_dropped``                  new             +306.7          new             +66.4
Into the slot copies                     new             +497.1          new             +42.8
Into queue bit 53 (``_039094_``)         +281.4          +177.5          +68.8           +85.3
Through the slot 0 select                +244.1          +235.2          +93.3           +95.7
Through the slot 1 select                +262.2          +227.4          +111.7          +126.9
Through the slot 2 select                +209.5          +165.7          +94.6           +112.1
Through ``config_address[1]``            +219.6          +174.0          +77.4           +72.5
Through ``config_address[7:3]``          +50.8           +43.0           +134.6          +135.7
Through ``config_address[2]``            +73.4           +72.0           +144.2          +142.6
Through ``open_valid``                   +105.2          +91.3           +28.5           +32.8
Through ``config_write``                 +221.8          +211.6          +41.7           +43.5
Through ``open_slot[1]``                 +120.8          +100.9          +21.4           +26.7
Through ``g_slot[1].sequence_number``    +478.2          +463.9          +21.2           +15.4
Through the reset net ``net9196``        +36.9           +31.0           +139.1          +120.6
New scan hops                            new             +580.5          new             +12.3
=======================================  ==============  ==============  ==============  ==============

The least setup is +31.0 ps, on the reset buffer's path to ``u_frame_gate``'s enable, and the least hold +12.3 ps,
on the scan hop between the two copies in x02_y0. The block's worst figures, +16.7 ps of setup and +2.2 ps of hold,
lie elsewhere and do not move.

Clock and scan of the spare flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each spare flop joins a leaf net below the gate that its RTL register names. The flag joins its chain between two
flops of its own leaf, and the three copies join theirs between two sequence flops of slot 1, so their hops cross
between the three slots' sequence gates, whose leaves arrive within 2.4 ps of each other at SS.

======================  ========================  =============================  =====  ======  ===================================
Register                Spare                     Clock leaf, gate               Sinks  Added   Chain hop it splits
======================  ========================  =============================  =====  ======  ===================================
``config_dropped``      ``spare_x03_y0_flop_0``   ``clknet_leaf_0__014092_``,    24     1.3 fF  ``open_slot[1]`` to ``open_slot[0]``
                                                  ``u_frame_gate``
``g_slot[0].dropped``   ``spare_x02_y0_flop_0``   ``clknet_0__014080_``, slot 0  17     2.1 fF  ``g_slot[1].sequence_number[14]``
                                                  ``u_sequence_gate``                           to ``[6]``, first of three
``g_slot[1].dropped``   ``spare_x02_y0_flop_1``   ``clknet_0__014081_``, slot 1  17     2.0 fF  the same hop, second
``g_slot[2].dropped``   ``spare_x03_y0_flop_1``   ``clknet_0__014082_``, slot 2  17     5.3 fF  the same hop, third
======================  ========================  =============================  =====  ======  ===================================

The added load slows each leaf by 1.1 to 3.0 ps at SS, for every sink of the net alike. The framing leaf arrives at
449.8 ps at SS and 249.0 ps at FF, and the three sequence leaves at 433.8 to 436.2 ps and 242.6 to 243.4 ps, so the
flag's path into the slot copies is captured 6 ps earlier than it is launched at FF, which adds to its hold.

The chain of ``open_slot`` grows from 294 to 295 flops and the chain of ``g_slot[1].sequence_number`` from 294 to
297, against at most 400. The scan shift simulation takes the chain order from the netlist (``scripts/scan_chains.py``
traces every chain from its scan output), so the ECO's netlist gives it the new order and lengths. The scan enable of
the spare flops comes from the buffer nets ``net666`` and ``net752`` beside them.

Layers and nets
~~~~~~~~~~~~~~~

The change may route on M1 (pin access) to M7, the block's signal layers. The supply layers M8 and M9 and every other
net's wires and vias are held. It reroutes 35 nets: the 15 new ones, the 18 existing nets that gain or lose a pin
(four of them clock leaves and two scan enable nets), and the tie-low nets of the two groups, which lose pins. That
count is the goal of ``nets_rerouted``.

Sign-off
~~~~~~~~

The ECO's configuration ``signoff/ldpc_decoder_eco.toml`` starts ``[frozen]`` from release 1.6's final DEF and keeps
``base_layers`` (the same cells in the same places, fill too), ``ports``, ``pins``, ``pin_order``, ``outline`` and
``clock_tree``, with M8 and M9 held. The clock tree's cells and places stay, and its sinks gain the four spare flops,
which are listed as its exception. Goals hold cells added, removed, resized and moved at 0 and nets rerouted at 35.
Equivalence proves the ECO's netlist against the patched RTL's synthesis, register by register. The spare flops keep
their names, since a renamed instance reads as a changed cell, and the check matches them to the RTL's registers by
their next-state functions.
