route-03: the grid's M6 via pads
================================

signoff-01 found 148 M6 pads over the deck's width limit, all in the grid's stacked vias from the M5 straps to the
M8 mesh. This run tried a remedy outside the committed flow: a copy of the grid stage in which that connection
takes at most six rows of cuts (``add_pdn_connect -layers {M5 M8} -cut_pitch 0.078 -max_rows 6``), followed by the
committed placement, clock tree, routing and finish stages on the same netlist as route-02. The layout then went
through sign-off's drc, routing and IR checks alone, in a scratch copy of the project.

Each stack was 20 rows of cuts under the 1.6 um M8 strap, and its M6 pad 1.54 um tall. With six rows the pad is
0.44 um tall (DEF via ``VIA56_6_3_78_78``, M6 from -0.222 to +0.222 um), under the limit of 0.64 um.

=====================================  ==================  ==================
Figure                                 route-02            route-03
=====================================  ==================  ==================
M6.W.2 markers (93 of 462 windows)     148                 0
Other markers beyond the stock rules   0                   0
Router violations                      0                   0
IR drop                                0.57% (3.6 mV)      0.66% (4.2 mV)
Setup, flow's extraction (ps)          +7.8                +12.5
Hold, flow's extraction (ps)           +3.2                +3.7
=====================================  ==================  ==================

The drop rises a little, since each stack has fewer cuts, and stays far under the specification's 3%. Timing
moved by the usual spread of a new placement. The grid stage is not changed by this run: the remedy waits for
the grid's own scripts, and the marker stays listed in ``signoff/pending`` until then.

The deck ran on a draw of 93 windows, as sign-off runs it, so other windows were not checked in either run.
