place-04: supply of the scan-out buffers and wider M5 straps
============================================================

A static drop estimate on the placed design of place-03 found two faults in the grid stage's work.

The 40 buffers that the chain stitching puts before the ``scan_out`` ports had no supply: they were made after the
grid stage had joined every cell to VDD and VSS, and the check of the supply shapes does not look at cell pins::

    [WARNING PSM-9092] 40 instances have power and draw no current from VDD ... The first is scan_out_buffer_0.

The place stage now joins the supply pins again after stitching, and stops if any cell's supply pin is left
unconnected.

The drop itself was over the specification's 3% on VSS. The estimate takes the timer's default switching activity,
since no workload has run on a placed netlist yet, gives each macro its own power plus 3 mW, and feeds the grid from
its top layer, M9. The worst cells sat at the bottom and top of the band, farthest from the M8 straps, and above the
macros' pin edges, where the bit store draws most. Doubling the M8 straps helped, but every M8 strap adds stacked
vias through M6 and M7, whose pads block signal tracks on M6, the busiest layer. Wider M5 straps helped as much
and cost only M5 tracks, of which signals use 14%.

=======================  =================  ================  ================
M8 pitch (um)            M5 width (um)      VDD drop          VSS drop
=======================  =================  ================  ================
21.6                     0.12               2.71%             3.22%
10.8                     0.12               2.44%             2.73%
5.4                      0.12               2.17%             2.23%
21.6                     0.216              1.97%             2.32%
10.8                     0.216              1.80%             1.98%
=======================  =================  ================  ================

The grid keeps M8 at 21.6 um and takes M5 straps of 0.216 um, the next width that the technology allows above
0.12 um. On the placed design of this run the estimate reads 1.86% on VDD and 2.25% on VSS, for 77 mW in all.

Placement
---------

The wider straps changed the placer's view of M5 and so the placement. The worst slack is 34.5 ps, with the loop
stages at 34.5 (A, ``row_select[23]`` to ``r1_state[333]``), 46.3 (B), 72.3 (C) and 122.4 ps (D). TNS is 0, hold
with ideal clocks -9.7 ps. The trial route left no overflow, with 22% of the die over what detailed routing fills
with ease and the tightest place, at 124%, again at the pin edge of ``g_macro[3]``. Utilization is 53.5%, with
38,701 RVT and 13,474 LVT cells. Placement took 42 s on 8 threads. The layout check passed every item.

Not checked
-----------

The drop figures are estimates from default activity and placement parasitics, not from the workload. The design
rule deck has not been run on the grid.
