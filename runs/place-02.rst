place-02: regions and density
=============================

After place-01, three changes were tried to shorten the stage-B paths across the decode core, each in one run on
the same netlist and flow. None was kept.

Decode core in a region
-----------------------

All cells of ``u_decode_core`` were put into an inclusive region at the centre of the band, as wide as their area
needs at the target density of 0.60 (100.7 um). The core's logic is mostly rotators and read multiplexers, whose
wires need far more room than their cells, and the region choked:

    52% of the die asks for more than detailed routing can fill, up to 760% near (166.4, 45.6) um

Slack fell to -91.7 ps.

Flip unit in a region
---------------------

Only the flip unit was held in a region at the centre, so that the groups would settle around it. At a density of
0.4 (45.2 um wide) stage B improved and the worst slack rose to -24.1 ps, but 41% of the die was over capacity,
up to 444% just above ``g_macro[5]``, where the flip unit's wires meet those that rise from the macro row. The
routability check said that it would not route. At 0.2 (90 um) slack fell back to -62.8 ps with the same
congestion.

Density 0.70
------------

A denser placement should shorten all wires. It did not: the sequencer's flags-to-``row_select`` path, which
collects the 32 row flags from all over the decode core, went to -163.1 ps. Congestion was unchanged.

=========================  ==========  ==========  ======================
Run                        WNS (ps)    TNS (ps)    Die over capacity
=========================  ==========  ==========  ======================
place-01                   -57.0       -2,257      24%
Decode core region         -91.7       -10,856     52%
Flip unit region, 0.4      -24.1       -94         41%
Flip unit region, 0.2      -62.8       -882        41%
Density 0.70               -163.1      -8,856      24%
=========================  ==========  ==========  ======================

The lesson is that the decode core is bound by its wires, so the placer needs the whole band for it, and that its
late paths are fanout and distance that a region or density does not remove.
