place-03: setup repair at placement
===================================

The late paths of place-01 were buffer trees and long wires, which sizing and buffering on the final places can
mend. So the place stage now runs setup repair between the design repair and the detailed placement. It sizes,
buffers and swaps threshold voltages, and keeps the logic and the order of its pins (no rebuilt cones), so that the
placed netlist stays easy to prove equal to the RTL. It takes 3 to 4 s on this netlist.

Before and after
----------------

=============  ==================  ==================
Seed           WNS (ps), before    WNS (ps), after
=============  ==================  ==================
1 (the flow)   -57.0               49.1
2              -130.2              44.0
3              -107.7              37.2
=============  ==================  ==================

TNS is 0 in all three, and the slack of every loop stage is positive in every draw.

=======  ==========================  =========================================================  ==========
Stage    Worst path (seed 1)          Through                                                    Slack (ps)
=======  ==========================  =========================================================  ==========
A        ``row_select[17]`` to        two select buffers (fanout 17, 49), AND-OR read, five        49.7
         ``r1_state[477]``            levels of rotation
B        ``r1_state[427]`` to         excluded minimum, carry-save adders, carry chain             49.1
         ``r2_metric_step[21][4]``
C        ``r2_metric_step[26][0]``    compare, flip and minimum update                             82.6
         to ``update_state[452]``
D        ``shift_d[10]`` to           reverse rotation and row write                               148.0
         ``g_row[17].state[115]``
=======  ==========================  =========================================================  ==========

Seeds 2 and 3 gave stage slacks of 44.0, 54.0, 78.4, 131.4 and 52.0, 55.2, 64.9, 145.6 ps for A to D.

The repair removed 3,273 buffers, added 1,798 and resized 36,796 cells, 24,082 of them to another threshold
voltage. Cell area stayed at 7,926 um2 (53.5% utilization with the macros). The placed design has 38,226 RVT and
13,697 LVT cells (26% LVT, against 23% after place-01) and no SLVT, which the flow does not let repairs use.

Congestion and checks
---------------------

The trial route left no overflow, with 23% of the die over what detailed routing fills with ease and the
tightest place, at 126%, again at the pin edge of ``g_macro[3]`` in channel 2. The placement is legal, both
supply nets are whole, and the layout check passed every item (40 chains of 264 or 265 flops).

The layout check was also run once on a copy of the placed DEF with ``ch_axis_tdata[0]`` moved to the north edge.
It failed as it should::

    FAIL pins/ch_axis_tdata[0]: north edge at (184.81, 105.53) um on M5, wanted south
    check_layout: 1 failed

Run time
--------

On 8 threads the floorplan, scan and grid stages take about a second each and placement 34 to 38 s, of which the
two global placements take 22 s, setup repair 3 s and the trial route 6 s.

Not checked
-----------

Hold is not repaired before the clock tree (-9.5 ps with ideal clocks). The threshold swaps raise leakage, which
the idle-power target counts; no power was analyzed here. The static drop of the grid was not analyzed.
