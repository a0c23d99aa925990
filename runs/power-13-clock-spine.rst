power-13: a spine for the clock above the unit gates
====================================================

On release 1.2 the clock above the unit gates takes 0.254 mW at idle: 0.241 mW in the tree buffers that run in every
cycle and 0.013 mW in the 37 unit gates on them. ``make clock-trunk`` (new, ``scripts/clock_trunk.tcl``) lists
every cell of that part of the tree on the final layout, with the idle run of ``check-power``. On the release 1.2
build it gives 42 buffers and 241.1 uW, the figure of the breakdown::

    trunk clock_trunk_027273    BUFx12f_ASAP7_75t_R  ... wire 101.3 um 12.78 fF pins 2.18 fF slew 26.9 ps  12.26 uW  M6:101
    trunk clock_trunk_227275    BUFx12f_ASAP7_75t_R  ... wire 161.8 um 25.24 fF pins 7.56 fF slew 53.5 ps  20.71 uW  M7:23,M6:134
    trunk clkbuf_leaf_12_...    BUFx12f_ASAP7_75t_R  ... wire  10.8 um  1.97 fF pins 9.18 fF slew 21.0 ps  10.38 uW
    trunk total 42 buffers 241.05 uW, 37 gates on them 13.02 uW

============================  =======  ==========  ==========================================================
Cells above the gates         Count    Idle, uW    What they drive
============================  =======  ==========  ==========================================================
Tree builder's root buffer    1        5.9         1 um of wire to the trunk
Trunk (BUFx12f)               3        46.3        100 um of M6 each, the last one the two decode core gates
Branches and chains           38       188.9       13 BUFx12f, 10 BUFx6f, 10 BUFx4f and 10 BUFx2, down to the
                                                   slot control gates eleven levels below the pin
============================  =======  ==========  ==========================================================

About half of the power is the cells' own: a BUFx12f takes 5.0 uW at idle whatever it drives, and the tree builder
uses it for nets of 2 to 10 fF. The other half switches 170 fF of wire and 140 fF of pins. Most of the cells are
not there for the load. The decode core's tree is about 240 ps deep below its gate, so a slot control gate needs
about 200 ps more above its gate than the decode core's, and the builder builds that delay from shared chains of
large buffers. The reset synchronizer's two flops hang on two buffers of their own at the end of such a chain.

The structure
-------------

The clock tree stage keeps the tree builder's tree below the gates and its arrivals at every register, and
rebuilds the part above the gates (``flow/cts.tcl`` up to commit ``0c726ac``):

1. The arrival at each gate's output loads is read on global routes: the target of that gate.
2. The 51 buffers above the gates are taken out. A spine of three BUFx12f runs along the pin's line, 105 um apart,
   with only the next spine buffer on each net.
3. Sinks within 100 ps of the earliest target hang on the last spine net. The others hang on BUFx6f taps of at
   most 24 fF and 60 um, grouped by the delay that they still need, and the west taps share a branch buffer.
   The unit gates move onto the spine's line.
4. Each sink gets a delay chain of its own, below its gate as far as the enable keeps 60 ps of slack, above it in
   HB1xp67 cells for the rest, and a tap's sinks share the delay that they all need.
5. The decode core's gate and its copy take the threshold voltages that bring them closest to each other on global
   routes.

Runs
----

Every run restarts from the placement of the release 1.2 build with eight threads and goes through the ECO stage.
Power is from ``make check-power``, the clock above the gates at idle from ``make clock-trunk``, and sign-off's
timing from ``signoff run ... --only slack,electrical``. Runs 5 to 12 keep the ECO stage of release 1.2 (15 ps setup
floor, 12 ps hold margin). Runs D and G add the clock gate return and the ECO stage's margins of 20 ps and 14 ps
(power-11), and runs C and E add the RTL of power-12's second try as well, with its own placement. Runs 5 to 12
were edits of the tree stage between commits, except runs 7, 8, 14 and 15, whose commits are ``81404af``,
``e17148b``, ``5852035`` and ``0c726ac``. Runs D and G are ``flow/cts.tcl`` of ``0c726ac`` and ``81404af`` over
``6bbb092``, and runs C and E those of ``5852035`` and ``0c726ac`` with the RTL of ``4cdaa7c`` as well.

=======  ===============================================  =========  ==========  ========  ============  ============
Run      Structure                                        Above the  Idle,       Partial/  ECO setup/    Sign-off
                                                          gates, uW  cells, mW   full      hold (ps)     setup/hold
=======  ===============================================  =========  ==========  ========  ============  ============
Release  Tree builder (release-03)                        254.1      0.440       40.07%    +12.8/+12.0   +9.7/+9.8
5        Spine, taps on the last net, BUFx2 chains        201.3      0.390       39.95%    +14.7/+12.1   not run
6        5, taps grouped by the delay they need           200.5      0.387       39.97%    +14.8/+12.1   not run
7        6, HB1xp67 chains above, BUFx6f taps             160.4      0.347       39.86%    +14.6/+12.0   +6.5/+8.5
8        7, each gate trimmed by its threshold            not run    0.354       39.86%    +9.3/+12.1    +2.7/+9.8
9        8, LVT twins as finer chain steps                no route   no route    no route  no route      no route
10       8, a second match on global routes               200.0      0.399       39.96%    +14.6/+12.1   +4.2/+8.9
12       10, the gate and its copy left untouched         no route   no route    no route  no route      no route
14       7, the gate and its copy aligned on global       no route   no route    no route  no route      no route
         routes
D        14, targets corrected on global routes (15),     not run    0.347       39.84%    +18.2/+14.0   +6.4/+10.7
         ECO margins and gate return
G        7 with ECO margins and gate return               not run    0.336       39.82%    +18.5/+14.0   +4.9/+10.2
C        14 on the RTL of power-12                        not run    0.351       39.72%    +14.4/+14.1   +11.7/+10.5
E        15 on the RTL of power-12                        not run    0.350       39.71%    +3.7/+5.4     +1.0/+4.7
=======  ===============================================  =========  ==========  ========  ============  ============

Runs 9, 12 and 14 missed setup by 28.2, 18.2 and 23.4 ps on global routes, so detailed routing was not started.
The misses were an input's path to a gate enable (run 9), stage B between the decode core's gate and its copy (run
12), and a read enable into a slot 2 macro (run 14). Run 11 was run 10 with the second match preferring the delay
below the gates, and run 13 matched every step on global routes in an incremental session, which left sinks 220 ps
late and was not routed. Neither is in the table. Run C passed sign-off's timing, but the project's clock check
failed on it::

    FAIL clock_port_spread 49.8 ps at u_reset_sync.second_n$_DFF_P_/CLK over 208 port registers, at most 41.7 ps (5% of the period)

The reset synchronizer's flops, matched within 12 ps on placement estimates, came 50 ps early on the routes. Run G
passed the clock check at 31.2 ps. Its worst setup path at sign-off runs from a slot 2 macro to the drain's read
data, the same as in runs 8 and D::

    Startpoint: u_bit_store.g_macro[8].u_sram.u_macro
    Endpoint: u_bit_store.drain_read_data[36]$_DFF_P_
                                            0.0064   slack (MET)

The slot 2 gate sits at the east end, 100 um from the last spine buffer, behind a tap and a chain of its own, while
the drain's data gate is on a west tap, so the two ends of that path share only the spine.

What the runs showed
--------------------

* The power above the gates falls by about 90 uW, a third of it from the spine and taps in place of the builder's
  BUFx12f branches and two thirds from the chains. Full load falls with it, by 0.05 to 0.15 mW, and every form
  brought the partial-load ratio under 40% (39.71% to 39.97%).
* Timing rests on the match of each sink to its target. On placement estimates the new long nets err by other
  amounts than the tree builder's nets did, up to 55 ps between sinks on global routes, and a layout matched that way
  met timing on the routes in one try of three. Correcting each target by the error read once on global routes
  (run 15) routed the placement that had missed by 23.4 ps.
* The decode core's gate and its copy must stay together: stage B of the flip unit runs from one to the other, and
  a gap of 10 ps between them took 8 ps of sign-off setup (run 7).
* Matching every sink again on global routes (run 10) brought the port registers within 17.2 ps of the mean, but
  added 40 uW of chain cells above the gates and did not converge in four passes.
* Sign-off read 3 to 15 ps less setup than the ECO stage on these layouts, where the release read 3 ps less. The
  paths are those between units whose clocks now share only the spine: the slot 2 macros against the drain, and
  the two halves of stage B. The tree builder's tree shares its trunk and branches between them.

No form met sign-off's setup of +9.7 ps together with the clock check on the release RTL, so the release keeps
the tree of release 1.2, with the clock gate return and the ECO stage's new margins (power-11), and the spine
stays in ``flow/cts.tcl``'s history (``0c726ac`` and the commits before it). The clocking document describes the tree
of the release. A spine that keeps the slot gates, the drain and the decode core on one shared branch, or that
matches on extracted wires after routing, was not tried.

Not run or not checked
----------------------

* Each form was placed once, on the release 1.2 placement, and runs C and E on the placement of power-12's RTL.
  Run-to-run differences of placement were not measured.
* ``make power-breakdown`` was not run on any form. The unit gates' worst enable paths of ``make clock-structure``
  were read on runs 5 and 7 alone: -48.0 and -31.5 ps at global route, +18.2 and +14.4 ps on the final layouts,
  against -56.0 and +16.8 ps on the release 1.2 layout with the same script. ``make clock-report`` gave a skew of
  57.1 ps at SS and 29.2 ps at FF on run 7, 53.2 and 22.6 ps on run 10, against 41.6 and 17.2 ps in release 1.2.
* ``make clock-trunk`` counts the cells between the pin and the first gates. It does not count the chains below
  the gates, which run only with their unit, and their power at partial and full load is in the check-power figures
  alone.
