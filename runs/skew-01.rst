skew-01: the spine above the unit gates on routed wires
======================================================

Release 1.3 keeps the tree builder's tree above the unit gates, because no form of the spine of power-13 held
sign-off's setup of +9.7 ps together with the port registers' spread. That floor is not a target of the
specification, which asks for setup slack of at least zero at SS (25 ps of uncertainty, 5% OCV, 10% on the macro
arcs) and hold slack of at least zero at FF (10 ps of uncertainty). These runs take the spine back and work on the
causes that power-13 names: paths whose two ends share only the spine, the reset synchronizer's flops, and the
error of each sink's target. Every run restarts from the placement of the release 1.3 build (``rel13``) with eight
threads.

Why the flow read more setup than sign-off
------------------------------------------

power-13 found that sign-off read 3 to 15 ps less setup than the ECO stage on the spine's layouts. On layout G of
power-13 the difference is the extraction, not the timer. The same final layout, timed at SS with the functional
constraints after the tree:

===================================================================  ===========================
Parasitics, timer                                                    Worst setup (reg to reg)
===================================================================  ===========================
The router's own extraction, as the ECO stage runs it, router's      +16.0 ps
timer
OpenROAD's extraction of the final DEF, OpenROAD's timer             +4.9 ps
OpenROAD's extraction of the final DEF, router's timer               +4.7 ps
Sign-off (run G of power-13)                                         +4.9 ps
===================================================================  ===========================

Over the 300 worst setup endpoints of OpenROAD's extraction, the router's own extraction reads from 13.6 ps worse
to 17.2 ps better, 1.0 ps worse on the median. Over the 300 worst hold endpoints at FF it reads 0.3 to 4.2 ps
better, 1.0 ps on the median. So the flow's closure on its own extraction cannot tell which of the spine's paths
sign-off will find worst. On this path the two timers agree on the same parasitics; on run S5 below they did not,
on a clock gate's enable path. An older extraction engine of the router matched the worst path (+4.5 ps) but read the
300 worst endpoints from 19.8 ps worse to 11.9 ps better. ``make extraction-compare`` (new,
``scripts/extraction_compare.tcl``) repeats the comparison on any final layout; the figures above came from
one-off scripts of the same content on layout G, before that target was written. On the release 1.4 layout the
target found the other direction: the router's own extraction read the worst setup path 7.6 ps worse (+9.6 against
+17.2 ps), and the 300 worst endpoints from 21.4 ps worse to 21.9 ps better, 7.7 ps worse on the median
(release-05). The two extractions differ by net, in both directions.

The platform's RC settings give the vias their resistance (17.2 ohm for V1 to V3, down to 6.3 ohm for V8), and
sign-off's extraction counts it. OpenROAD's extraction without those settings read the worst setup path of layout
S3 5.8 ps better (+17.3 against +11.5 ps), so ``flow/extract.tcl`` sources them.

The skew stage
--------------

A new stage between the ECO stage and the finish (``flow/skew.tcl``) times the routed layout on OpenROAD's
extraction of its DEF (``flow/extract.tcl``) and moves the clock of the worst path's ends in place. In its final
form (run S6) the search runs in an OpenROAD session with both corners loaded (``flow/skew_search.tcl``), the
router's session only writes the DEF and applies the kept moves, and a last OpenROAD session reports the figures at
SS with the constraints read after the moves (``flow/skew_report.tcl``). A clock cell on
the launching register's branch and off the capturing register's goes from RVT to its LVT twin, to launch earlier,
or a cell on the capturing branch alone goes from LVT to RVT, to capture later. The twins have the same footprint
and pins, so no wire changes. The candidates are the six cells nearest each end; a move is kept when it gains at
least 0.3 ps at the path's endpoint without lowering the design's worst setup, keeps hold at FF at 12 ps or at the
layout's own hold where that is lower, and keeps the port registers' spread under 36 ps (the clock check allows 41.7).
The cells above the register that the port budgets count from stay as they are. Hold is then read again at FF by
OpenROAD in a session of that corner alone, as sign-off reads it (``flow/skew_hold.tcl``), and a move that takes it
under the floor there is left out. That session reads the wires again after the swaps and fails if hold differs by
more than 0.1 ps from its incremental reading.

``flow/route.tcl`` and the skew stage report the two kinds of path that share least of the clock: the slot
macros' read data into the drain, and loop stage B, which runs from the decode core's gate to its copy
(``build/route/families.rpt``, ``build/skew/families.rpt``).

Runs
----

===  ================================================  ==========  ==========  ==========  =======  ==========
Run  Form                                              Stage,      Sign-off    Port        Partial  Full load
                                                       setup (ps)  setup/hold  spread      /full
                                                                   (ps)        (ps)
===  ================================================  ==========  ==========  ==========  =======  ==========
S1   Tree stage of ``0c726ac`` (run D of power-13) on  +14.2 to    +14.1/      27.6        39.84%   25.778 mW
     release 1.3's flow; skew stage timed on           +25.5       +10.7
     extraction without the via resistance, both
     corners in one session, 6 moves
S2   S1 with a finer last step for the reset           +16.7 to    +13.7/      26.2        39.89%   25.699 mW
     synchronizer (``0810a59``); 12 moves              +25.0       +10.4
S3   S2, setup searched at SS alone and hold read      +16.7 to    not run     not run     not run  not run
     again at FF, still without the via resistance;    +17.4
     5 of 9 moves kept
S4   S3 with the via resistance; 11 of 16 moves kept   +10.7 to    not run     not run     not run  not run
                                                       +11.8
S5   S4 with hold in the search (both corners in one   +10.7 to    +14.6/      25.3        39.89%   25.697 mW
     session, router's timer) and read again at FF     +19.7       +9.55
     alone; 9 of 9 moves kept
S6   S5 with the search in OpenROAD (``8156793``);     +10.8 to    +19.1/      15.3        39.89%   25.695 mW
     6 of 9 moves kept                                 +17.4       +9.55
===  ================================================  ==========  ==========  ==========  =======  ==========

The stage's figure is its own reading before its first move and after its last, with the constraints read again so
that the port budgets count from the register that sign-off chooses. S1 and S2 read 11 ps more after the stage
than sign-off: their extraction left the vias without resistance. In S3 and S4 the setup search had no hold in it,
and moves that the hold check then left out had made the later moves worth while, so little was left (+1.1 ps in
S4). S5 kept hold in the search but judged setup with the router's timer, which read a clock gate's enable path
(``u_load_unit.load_write_slot[0]`` to the slot 2 macro 8's gate) 10 ps better than sign-off on the same parasitics:
from the same load, an AOI21xp5 output slew of 53 ps there against 85 ps in OpenROAD. Sign-off's worst path of S5
was that path, at +14.6 ps. S6 searches in an OpenROAD session with both corners loaded, whose setup equals
sign-off's on S5 (+14.56 ps) and whose hold reads 1.8 ps less than sign-off's single-corner session (+7.7 against
+9.55 ps). The hold check at FF alone then left out three moves that took hold from 9.4 to between 8.5 and 9.4 ps,
since the floor is the layout's own 9.4 ps there. Sign-off reads S6 1.7 ps better than the stage's last figure; its
worst path is in the flip unit's update stage (``r2_bits[65]`` to ``update_state[5]``).

The worst path of each family at SS, in ps. Runs S2 to S6 share the tree stage and routing. Release 1.3's figures at
global route come from its clock tree database routed again with the routing stage of ``0810a59`` (the same
repairs, with the report added), and those on its final layout and on S6's final layout from OpenROAD's extraction
and timer at SS alone, as sign-off runs them; both gave the sign-off figure of their layout as the worst path
(+11.5 ps for release 1.3, and +17.4 against sign-off's +19.1 ps for S6).

=========================================  ==========  ==========  ==========  ==========  ==========  ==========
Path family                                Release     Release     S6, global  S6, before  S6, after   S6, final
                                           1.3, global 1.3, final  route       the skew    the skew    layout
                                           route       layout                  stage       stage
=========================================  ==========  ==========  ==========  ==========  ==========  ==========
Slot 2 macros to the drain's read data     +69.4       +15.4       +30.6       +15.8       +29.5       +29.5
Loop stage B, metric state to metric       +34.7       +11.5       +0.7        +10.8       +20.9       +20.9
steps (decode core's gate to its copy)
=========================================  ==========  ==========  ==========  ==========  ==========  ==========

On global routes the spine's long nets read far worse than on the routed wires, so these paths start 39 and 34 ps
below release 1.3's there and end at or above it once routed: the estimate's error, not the routed clock, set them
apart. Before the skew stage the two families lie within 1 ps of release 1.3's final figures; the stage then gives
loop stage B 10.1 ps and the slot 2 macros 13.7 ps.

Run S6's kept moves, in order (``build/skew/kept.txt``)::

    clkbuf_leaf_2__014091_ BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_L
    clock_chain27430 HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L
    clock_chain27448 HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L
    clkbuf_2_1__f__014106_ BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_L
    clkbuf_4_8_0__014091_ BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L
    clock_chain27426 HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L

The first and fourth are leaves of the decode core's tree below its gate, which launch loop stage B and the update
stage earlier; ``clock_chain27430`` and ``clock_chain27426`` are the slot 2 gate's chain above it, which launch the
slot 2 macros' read data earlier; ``clock_chain27448`` is the load unit's chain, whose registers drive the macro
gates' enables.

The reset synchronizer
----------------------

The two reset synchronizer flops are the only registers that hang on the spine, and the clock check counts the
second among the port registers. With HB1xp67 and BUFx2 cells alone, the first flop's chain was left 19.8 ps short
of its target on placement estimates (S1), since neither cell fitted the last 19.8 ps within the 5 ps tolerance.
Their chains may now end in BUFx2's LVT twin, which brings it to 1.8 ps (S2). On S6 the first flop lies 4.8 ps and
the second 0.9 ps before the mean arrival at SS, as the skew stage reads them, and the clock check counts the second
only.

Not run or not checked
----------------------

* The targets are still taken on global routes and corrected once, as in run D of power-13; no sink is matched to
  its target on the routed wires. The skew stage matches the paths, not the sinks.
* Runs S3 and S4 were not timed by sign-off; their figures are the stage's own. Run S6's clock check and power are
  those of the release build (checks-07 in release-05), which rebuilt the same layout from a clean checkout.
* The stage's hold floor is the layout's own hold at FF where that is under 12 ps, so it left out three moves that
  kept hold above 8.5 ps; a lower floor was not tried.
* Each form was placed once, on the release 1.3 placement.
* ``flow/skew_hold.tcl`` fails when hold after the swaps differs from hold with the wires read again; on every run it
  agreed within 0.1 ps. It was not seen to fail on a bad input in this run; run skew-02 later showed it fail on one.
* The search judges up to twelve candidates a move with a full timing update each, so the stage takes about 12
  minutes, the longest layout stage.
