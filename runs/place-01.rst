place-01: first placement
=========================

The first synthesized netlist (41,945 cells, 10,594 flops) went through the flow as first committed: floorplan,
scan swap, grid, then timing-driven placement, chain stitching, a second timing-driven placement from those
places, design repair and detailed placement. The floorplan came out at 405.22 x 101.25 um of core with 52.1%
utilization after the scan swap, and every item of the layout check passed. Placement took 33 s on 8 threads.

Timing
------

The placed design missed the clock by 57 ps, against the aim of no worse than -42 ps.

======  ==========  =========================================================================
Stage   Slack (ps)  Worst path
======  ==========  =========================================================================
A       -15.8       ``row_select`` to ``r1_state[78]``
B       -57.0       ``r1_state[103]`` to ``r2_metric_step[20][4]``
C       -10.0       ``r2`` to ``update_state[476]``
D       67.2        ``shift_d`` to a row of the check array
======  ==========  =========================================================================

The worst stage-B path spends 562 ps in logic, which is the metric adders as planned, and 207 ps in buffers and
wire, because it runs 150 um from the register of group 2's rotated state to the flip unit::

    slack -57.0  launch 61.5  logic 561.5  buffer 146.2  wire 61.5  distance 150.4 um

The placer had laid the four groups of the check array out side by side (group 2 at x = 61 um, group 0 at 127 um,
groups 3 and 1 at 320 to 330 um), with the flip unit at 250 um. Stage B gathers every lane's four checks from all
four groups, so its paths from the western groups crossed most of the band.

Two more draws of the same flow, with seeds 2 and 3, missed by 130 and 108 ps, on other paths. The worst were
control signals of the sequencer that fan out to the whole decode core: ``stage[1]`` to the code table's ``row``
and ``row_select`` registers, and ``stage[4][13]`` to all 640 bits of ``update_state`` in stage C. In the latter,
four levels of inverters after 430 ps of control logic took 184 ps::

    stage[4][13]/QN 115 ps ... _51410_/Y 430 ps, four inverter levels, 668 ps, update_state[627]/D 864 ps

So the miss is buffering and wire over the width of the band, not the depth of any stage's logic, and it moves
with the draw by more than the aim.

Congestion
----------

The trial route left no overflow. About 24% of the die asks for more than detailed routing fills with ease, and
the tightest place, at 128%, is the pin edge of ``g_macro[3]`` in channel 2, where 1,042 pins meet. The band
itself has room. A routability check on the placement predicted that it will route.

What followed
-------------

Regions and a higher density, to shorten the paths (``place-02.rst``), did not help. Setup repair after the design
repair did (``place-03.rst``).
