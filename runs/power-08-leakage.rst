power-08: LVT cells go back to RVT where their paths leave room
================================================================

Cell leakage counts at every load, and on the release 1.1 layout 26.1% of the cells were LVT although setup had
slack everywhere but on a few paths. Synthesis was given both flavours and the repairs of placement, tree and routing
pick LVT freely. The ECO stage then returns LVT cells to their RVT twins, but on the release layout it returned only
5,875 of 23,360. This record finds where the LVT cells sit, changes the ECO stage's return and synthesis, and
measures both.

Where the LVT cells sit
-----------------------

``make threshold-paths`` reads the final DEF at SS, with the idle run's activity of ``check-power`` so that leakage
takes the states that the cells hold with no work pending. It times the layout with the port budgets counted from the
tree's mean arrival, as the layout stages do, and that timer read +3.5 ps of worst setup on the release layout, the
figure of signoff-09. Every endpoint's worst path is walked, worst first, and each cell on it takes that path's start
and end. An LVT cell on no such path is traced on its own. A cell's unit is the top-level instance of its path's end
(for the decode core, its units), its path group is the loop stage that the end register closes (``LOOP_STAGES`` in
the flow settings) or the kind of end, and a clock gate goes by its own name. The tables are from
``scripts/cell_slack.tcl`` and ``scripts/threshold_paths.py`` on the release build (checks-04).

Of the 271.1 uW of cell leakage at idle, 172.7 uW is in the 17,485 LVT cells, against 98.4 uW in the 49,545 RVT
cells. At SS an LVT cell leaks six to seven times as much as its twin (8.2 against 1.3 nW for ``NAND2xp5`` in one
state). By unit and path group:

===============================  =========  ===========  ===========
Unit of the path's end           LVT cells  Leakage, uW  Worst slack
===============================  =========  ===========  ===========
``u_decode_core.u_flip_unit``    14,851     128.0        +8.6 ps
``u_bit_store``                  1,164      17.4         +3.5 ps
``u_decode_core.u_check_array``  359        10.8         +27.8 ps
``u_load_unit``                  287        4.7          +28.0 ps
All others                       824        11.8         +8.6 ps
===============================  =========  ===========  ===========

=========================  ==========  ===========  ============
Path group                 LVT cells   Leakage, uW  Worst slack
=========================  ==========  ===========  ============
Loop stage A               8,294       61.1         +18.0 ps
Loop stage B               3,949       40.6         +8.6 ps
Loop stage C               2,601       26.2         +26.4 ps
Clock gates                333         17.5         +3.5 ps
Other registers            1,198       14.4         +28.0 ps
Into the macros            412         5.4          +30.4 ps
All others                 698         7.5          +10.4 ps
=========================  ==========  ===========  ============

The LVT cells are the flip unit's loop stages: the rotators of stage A, the metric trees of stage B and the update of
stage C. 83% of them lie on paths with 30 to 100 ps of setup slack, 7% under 30 ps and 10% above 100 ps. The worst
path through LVT logic has +8.6 ps, in stage B, and the +3.5 ps of the clock gates is that of the paths through the
registers they clock, here the macro read path of signoff-09. An endpoint's worst path at 30 to 100 ps carries 5 to
10 LVT cells on average, with 200 to 320 ps of its 470 to 530 ps in them. The kit's RVT cells are 24 to 31% slower than their LVT twins, so such
a path can take back only part of its cells, and only where the other paths through them have slack too.

The count grew along the flow: synthesis gave 9,879 LVT cells (19.9%), placement's setup repair, which resizes all
cells together for slack and area, 19,594 of 58,533 (33.5%, 27,642 threshold swaps and +49.5 ps after placement),
the tree 20,005 and routing 23,360.

Why the ECO stage kept them
---------------------------

The ECO stage's return judged each LVT cell by its output slack at the start of the stage, in steps of 400 down to
70 ps. It read those slacks after extraction but before the parasitics were read into the timer, which then sees no
wires: the routed release layout gave +118.8 ps of worst setup that way and +19.7 ps with its wires. So steps took
cells on paths with far less slack than they seemed to have, and gave most of them back::

    Leakage recovery: 6473 cells taken at 300 ps and above, 2654 given back, worst slack 15.1 ps
    Leakage recovery: 12450 cells taken at 200 ps and above, 12242 given back, worst slack 10.0 ps
    Leakage recovery: 5875 cells to RVT in all, worst slack from 19.7 to 11.0 ps

The change
----------

The ECO stage (commit ``5889d9a``) now reads the wires before every judgement. Each endpoint's worst path, worst
first, spends its slack above the floor of 15 ps on its LVT cells, the cells with the most leakage per ps first, and
after the cost of the cells that worse paths chose. A cell that a worse path kept stays LVT. A twin is taken to be
slower by 0.4 of the cell's delay on the path (``VT_RECOVERY_COST``), a flop's clock-to-output included. That figure
was measured on the release layout: after a first pass at 0.35, the endpoints' worst paths with more than 50 ps of chosen LVT
delay lost a median of 0.40 of it (90th percentile 0.73). Other paths to the same endpoint are not judged, and
through the rotators and the metric trees they run through cells that other endpoints chose: after that first pass
``r1_metric_state[501]`` fell from +84.3 to -113.5 ps with 136 ps of chosen LVT delay on its former worst path. So the
cells on paths under the floor are given back, and two more passes judge the timing that is left. A cell on no
endpoint's worst path goes only with 100 ps of slack (``VT_RECOVERY_BOUND``). On the release layout::

    Leakage recovery pass 1: 11601 cells to RVT, 5069 of them off the endpoints' worst paths, 1649 given back, worst slack 15.1 ps
    Leakage recovery pass 2: 1238 cells to RVT, 1 of them off the endpoints' worst paths, 443 given back, worst slack 15.0 ps
    Leakage recovery pass 3: 455 cells to RVT, 0 of them off the endpoints' worst paths, 215 given back, worst slack 15.0 ps
    Leakage recovery: 10987 cells to RVT in all, worst slack from 19.7 to 15.0 ps

Synthesis now maps to RVT alone (commit ``a9f938e``, ``SYNTH_VT`` in the synthesis settings). Its estimate then
misses the clock by 2 ps with 52,071 cells (49,645 before), and placement's setup repair still swaps threshold
voltages: 31,577 swaps, +57.3 ps after placement and 13,199 LVT cells (22.1%). The tree leaves 11,508 and routing
14,655, of which the ECO stage returns 9,896, from +36.2 to +15.0 ps.

Runs
----

Runs a to c were built on the tree of release 1.1 (``83b3e14``) with these changes applied, before they joined the
clock structure of power-09. Runs a and b are the ECO stage alone on the release build's routed database, which make was told to keep, with the
finish stage and checks after it. Run a is a first form of the return, without the flops' clock-to-output and with a
cost of 0.35, from no commit. Run c is a whole build from synthesis. Every run used eight threads, and power is from
``make check-power`` with the same three bench runs. Setup and hold after the ECO stage are the finish stage's, on the
router's extraction. Sign-off's timer is sign-off's slack check (``signoff run --only slack,electrical``), which
passed on run c with its electrical check.

=================================  ==============  ==============  ==============  ==============
Figure                             Release 1.1     a, first form   b, return  c, and RVT
                                   (checks-04)     (no commit)
=================================  ==============  ==============  ==============  ==============
LVT share of the cells             26.1%           18.2%           18.5%           7.3%
LVT cells                          17,485          12,192          12,375          4,759
Cell leakage at idle               271.1 uW        241.5 uW        239.2 uW        186.7 uW
Of it in LVT cells                 172.7 uW        not measured    not measured    74.8 uW
Idle, whole block                  2.105 mW        2.075 mW        2.073 mW        1.904 mW
Idle, standard cells               0.945 mW        0.915 mW        0.913 mW        0.744 mW
Clock at idle                      0.694 mW        0.694 mW        0.694 mW        0.580 mW
Partial load                       11.081 mW       11.044 mW       11.034 mW       10.660 mW
Full load                          27.109 mW       27.044 mW       27.023 mW       26.188 mW
Partial over full, macros counted  40.9%           40.8%           40.8%           40.7%
Setup after the ECO stage          +10.4 ps        +11.6 ps        +12.5 ps        +10.0 ps
Hold after the ECO stage           +8.1 ps         +8.1 ps         +8.1 ps         +8.0 ps
Setup at SS, sign-off's timer      +3.5 ps         not run         not run         +5.0 ps
Hold at FF, sign-off's timer       +6.9 ps         not run         not run         +7.5 ps
Design area less the macros        9,101 um2       9,101 um2       9,101 um2       9,028 um2
=================================  ==============  ==============  ==============  ==============

The ECO stage's return alone (run b) takes 10,987 cells to RVT and cell leakage at idle down by 31.9 uW on the same
placement. Synthesis in RVT takes it down by another 52.5 uW, to 186.7 uW, 31% under the release. Its layout is new,
and its clock at idle is 0.11 mW lower, which comes from the tree of a new placement, not from threshold voltages
(power-07 saw 0.56 to 0.69 mW between placements). The leakage and the LVT share compare directly, the power of run c
only within the spread of about 0.3 points between placements. The 84.4 uW of leakage alone would take the partial
ratio of the release layout from 40.9% to 40.7%.

Run c's worst setup path at sign-off is in loop stage B, from ``r1_metric_state[0]`` to ``r2_metric[0][3]``, at
+5.0 ps, through seven LVT cells of thirteen, and its worst hold is +7.5 ps between two check-array rows at FF. The LVT
cells that are left, by path group:

=========================  ==========  ===========  ============
Path group, run c          LVT cells   Leakage, uW  Worst slack
=========================  ==========  ===========  ============
Clock gates                429         21.1         +5.0 ps
Loop stage B               1,792       20.7         +5.0 ps
Loop stage C               1,540       18.9         +13.3 ps
Loop stage A               470         6.7          +26.3 ps
All others                 528         7.4          +8.7 ps
=========================  ==========  ===========  ============

The flip unit holds 3,802 of them with 46.3 uW and the check array 311 with 14.4 uW, nearly all of that in its 279
row clock gates and their copies.
The LVT flops fell from 531 to 408 (16.8 to 13.5 uW).

Not run or not checked
----------------------

* Of sign-off, only the slack and electrical checks ran on run c. The scan shift, gating, known-output and layout
  checks, the equivalence proof and the hand-off views were not run on it, and runs a and b had no sign-off check.
* Each form was placed once. The cost of 0.4 was measured on the release layout alone.
* The return leaves clock cells as the tree built them, so 429 LVT clock gates (21.1 uW), which the tree builder's
  copies and the repairs chose, stay LVT. They are now the largest group.
* A capturing flop's setup is charged as its clock-to-output, which overstates it (the kit's RVT flop has about
  10 ps more setup and 18 to 25 ps more clock-to-output at SS), so some flops stay LVT that could go.
* The partial-load ratio is still over 40% on run c. ``signoff/pending`` and the README keep the release build's
  figures.

On the release 1.2 tree
-----------------------

With the clock structure of power-09 (layout H4, ECO hold margin 12 ps), each change was built from synthesis with
eight threads and measured the same way. The last row is the release build (release-03).

==============================================  ======  =============  ===========  ==========  ===============
Layout                                          LVT     Idle, cells    Partial      Full        ECO setup/hold
==============================================  ======  =============  ===========  ==========  ===============
H4, synthesis in RVT and LVT (``60d2f61``)      25.4%   0.533 mW       10.585 mW    26.370 mW   +11.3/+12.1 ps
H4, synthesis in RVT (``a9f938e``)              13.4%   0.460 mW       10.402 mW    25.944 mW   +12.7/+12.0 ps
H4, RVT and the path-judged return (release)    7.6%    0.440 mW       10.382 mW    25.910 mW   +12.8/+12.0 ps
==============================================  ======  =============  ===========  ==========  ===============

The partial-load ratio is 40.1% in all three (40.15%, 40.09% and 40.07%), because the cells' leakage falls at full
load too. Sign-off's timing on the RVT layout gave +9.8 ps of setup at SS and +9.8 ps of hold at FF, and on the
release build +9.7 ps and +9.8 ps (signoff-10). Extending the old return's slack steps down to 25 ps changed nothing,
since it gave back every cell on a path under the floor.

On the release layout the LVT cells left leak 71.8 uW of 183.1 uW: 18.3 uW in 371 clock gates that the tree builder
copied in LVT (mostly the check-array row gates), 14.8 uW in 451 flops, 7.2 uW in inverters and 6.9 uW in buffers.
One try returned every LVT clock gate to its RVT twin after the return of the logic, which delays the clock of the
gates' registers. The worst setup fell to -39.3 ps, under the floor, so the try gave every gate back and was not
kept.
