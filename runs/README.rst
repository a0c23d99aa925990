Layout runs
===========

Each row is one run of the layout flow. Timing is at the slow corner (SS, 0.63 V, 100 C) with the functional
constraints, 5% derates and 25 ps setup uncertainty. Before the clock tree, clocks are ideal and hold is not
repaired, so the hold column there only shows what the tree stage starts from. Overflow is that of a trial global
route, in tracks, with the share of the die that asks for more than detailed routing fills with ease. Area is that
of the standard cells, taps included. A record in this folder describes each run that decided something.

All runs so far are on the first synthesized netlist (41,945 cells, 10,594 flops, sha256 d06b0c04...). Runs
place-01 and place-02 and the seed draws used a copy made a few minutes earlier, which differs only in the names of
the clock-gate cells.

==============  =========  ========  ==========  =========  ===================  ==========  ==========
Run             Reached    WNS (ps)  TNS (ps)    Hold (ps)  Overflow             DRC         Area (um2)
==============  =========  ========  ==========  =========  ===================  ==========  ==========
place-01        placement  -57.0     -2,257      -9.5       0 (24%)              not routed  7,981
place-01 s2     placement  -130.2    -7,680      -10.1      not kept             not routed  not kept
place-01 s3     placement  -107.7    -3,534      9.8        not kept             not routed  not kept
place-02 core   placement  -91.7     -10,856     19.5       449,600 (52%)        not routed  8,166
place-02 flip   placement  -24.1     -94         -8.8       38,776 (41%)         not routed  7,980
place-02 flip2  placement  -62.8     -882        4.3        55,584 (41%)         not routed  8,014
place-02 dense  placement  -163.1    -8,856      20.7       0 (24%)              not routed  7,963
place-03        placement  49.1      0           -9.5       0 (23%)              not routed  7,926
place-03 s2     placement  44.0      0           -10.1      0 (21%)              not routed  7,962
place-03 s3     placement  37.2      0           9.8        0 (22%)              not routed  7,983
place-04        placement  34.5      0           -9.7       0 (22%)              not routed  7,944
cts-01 stock    tree       -179.0    -484        -79.9      not routed           not routed  7,944
cts-01 copies   tree       -94.4     -305        -98.1      not routed           not routed  7,944
route-01        GDS        5.9       0           4.3        0 (22%)              0           8,796
route-02        GDS        7.8       0           3.2        0 (23%)              0           8,929
signoff-01      sign-off   18.6      0           3.7        0 (23%)              148         8,929
route-03        GDS        12.5      0           3.7        0 (21%)              0           8,902
route-04        GDS        not kept  not kept    not kept   not kept             0           not kept
signoff-02      sign-off   8.5       0           1.1        not kept             0           8,836
route-05        GDS        20.8      0           5.4        0 (23%)              0           8,832
signoff-03      sign-off   25.6      0           -0.8       0 (23%)              0           8,735
eco-01          GDS        20.9      0           8.1        0 (23%)              0           8,837
eco-02          GDS        20.9      0           8.1        0 (23%)              0           8,837
signoff-05      sign-off   25.6      0           1.2        0 (23%)              0           8,739
signoff-06      sign-off   25.6      0           1.2        0 (23%)              0           8,739
a1 first form   global     -42.4     not kept    4.1        not kept             not routed  not kept
power-02 base   GDS        11.4      0           8.1        1 track              0           8,880
power-02 a1     GDS        24.3      0           8.1        2 tracks             0           8,782
power-02 a2     GDS        27.3      0           8.1        3 tracks             0           8,828
power-02 a3     GDS        8.0       0           8.1        6 tracks             0           8,211
power-02 final  GDS        14.8      0           8.1        2 tracks             0           8,782
signoff-07      sign-off   3.4       0           7.3        not kept             0           8,684
signoff-08      sign-off   3.4       0           7.3        not kept             0           8,684
release-01      sign-off   3.4       0           7.3        not kept             0           8,684
packing first   global     -59.5     -769        1.1        1 track              not routed  not kept
packing second  global     -37.3     -123        3.3        not kept             not routed  not kept
packing final   GDS        14.6      0           8.1        4 tracks             0           9,460
power-04        GDS        13.9      0           8.1        2 tracks             0           8,750
timing-01a      GDS        11.0      0           8.1        0 (25%)              0           8,828
timing-01a      sign-off   11.8      0           7.3        not kept             not run     not run
timing-01       GDS        9.1       0           8.0        0 (24%)              0           8,975
timing-01       sign-off   4.1       0           6.4        not kept             not run     not run
power-05 A      GDS        8.6       0           8.1        not kept             not kept    not kept
power-05 B      GDS        15.0      0           8.1        not kept             not kept    8,843
power-05 E      global     -32.1     not kept    not kept   not kept             not routed  not kept
power-05 F      GDS        14.9      0           8.1        not kept             not kept    8,783
power-05 G      GDS        10.3      0           8.1        2 tracks             0           8,971
power-06        GDS        12.6      0           8.1        1 track              0           8,107
power-07 A      GDS        14.9      0           8.1        1 track              not kept    8,934
power-07 B      GDS        10.7      0           8.1        6 tracks             not kept    8,853
power-07 C      GDS        8.0       0           8.1        2 tracks             0           9,195
power-07 D      GDS        14.9      0           8.0        2 tracks             0           9,125
power-07 D      sign-off   -9.0      -33         not kept   not kept             not run     not kept
power-07 E      GDS        8.1       0           8.1        2 tracks             0           8,893
power-07 E      sign-off   4.5       0           4.8        not kept             not run     not kept
power-07 F      GDS        10.9      0           8.1        not kept             0           not kept
power-07 G      GDS        4.8       0           8.1        not kept             0           not kept
signoff-09      sign-off   3.5       0           6.9        not kept             0           9,003
release-02      sign-off   3.5       0           6.9        not kept             0           9,003
power-08 a      GDS        11.6      0           8.1        0 (26%)              0           9,101
power-08 b      GDS        12.5      0           8.1        0 (26%)              0           9,101
power-08 c      GDS        10.0      0           8.0        0 (23%)              0           9,028
power-08 c      sign-off   5.0       0           7.5        not kept             not run     not run
power-09 H3     GDS        12.6      0           8.1        not kept             0           not kept
power-09 H4     GDS        11.3      0           8.0        not kept             0           not kept
power-09 H4     sign-off   8.2       0           4.1        not kept             not run     not run
power-09 H4m    GDS        11.3      0           12.1       not kept             0           not kept
power-09 H4m    sign-off   8.2       0           8.2        not kept             not run     not run
power-08 rvt    GDS        12.7      0           12.0       not kept             0           not kept
power-08 rvt    sign-off   9.8       0           9.8        not kept             not run     not run
views-05        GDS        0.7       0           8.1        not kept             0           not kept
signoff-10      sign-off   9.7       0           9.8        not kept             0           8,928
release-03      sign-off   9.7       0           9.8        not kept             0           8,928
power-11 a      GDS        0.9       0           12.0       not kept             0           8,949
power-11 b      GDS        10.4      0           12.0       not kept             0           8,947
power-11 c      GDS        10.4      0           12.0       not kept             0           8,947
power-11 d      GDS        8.8       0           12.0       not kept             0           8,874
power-11 e      GDS        10.6      0           12.0       not kept             0           8,947
power-11 e      sign-off   9.6       0           9.8        not kept             not run     not run
power-11 f      GDS        10.0      0           12.0       not kept             0           8,886
power-11 f      sign-off   9.1       0           9.8        not kept             not run     not run
power-11 g      GDS        11.5      0           12.0       not kept             0           8,889
power-11 g      sign-off   9.7       0           9.8        not kept             not run     not run
power-13 5      GDS        14.7      0           12.1       not kept             0           not kept
power-13 6      GDS        14.8      0           12.1       not kept             0           not kept
power-13 7      GDS        14.6      0           12.0       not kept             0           not kept
power-13 7      sign-off   6.5       0           8.5        not kept             not run     not run
power-13 8      GDS        9.3       0           12.1       not kept             0           not kept
power-13 8      sign-off   2.7       0           9.8        not kept             not run     not run
power-13 9      global     -28.2     not kept    4.7        not kept             not routed  not kept
power-13 10     GDS        14.6      0           12.1       not kept             0           not kept
power-13 10     sign-off   4.2       0           8.9        not kept             not run     not run
power-13 12     global     -18.2     -65         5.1        not kept             not routed  not kept
power-13 14     global     -23.4     not kept    -11.4      not kept             not routed  not kept
power-13 D      GDS        18.2      0           14.0       not kept             0           not kept
power-13 D      sign-off   6.4       0           10.7       not kept             not run     not run
power-13 G      GDS        18.5      0           14.0       not kept             0           not kept
power-13 G      sign-off   4.9       0           10.2       not kept             not run     not run
power-13 C      GDS        14.4      0           14.1       not kept             0           not kept
power-13 C      sign-off   11.7      0           10.5       not kept             not run     not run
power-13 E      GDS        3.7       0           5.4        not kept             0           not kept
power-13 E      sign-off   1.0       0           4.7        not kept             not run     not run
power-12 F      GDS        17.8      0           14.1       not kept             0           not kept
power-12 F      sign-off   7.7       0           10.3       not kept             not run     not run
power-11 A      GDS        19.7      0           14.0       not kept             0           not kept
power-11 A      sign-off   11.5      0           11.0       not kept             not run     not run
signoff-11      sign-off   11.5      0           11.0       not kept             0           9,027
release-04      sign-off   11.5      0           11.0       not kept             0           9,027
skew-01 S1      GDS        18.2      0           14.0       not kept             0           not kept
skew-01 S1      sign-off   14.1      0           10.7       not kept             not run     not run
skew-01 S2      GDS        18.3      0           14.1       not kept             0           not kept
skew-01 S2      sign-off   13.7      0           10.4       not kept             not run     not run
skew-01 S5      sign-off   14.6      0           9.6        not kept             not run     not run
skew-01 S6      sign-off   19.1      0           9.6        not kept             not run     not run
signoff-12      sign-off   19.1      0           9.6        not kept             0           9,023
release-05      sign-off   19.1      0           9.6        not kept             0           9,023
eco-01 A        sign-off   17.1      0           9.5        not kept             0           not kept
eco-01          sign-off   18.4      0           9.6        not kept             0           9,024
spares-01 A     GDS        3.3       0           10.9       not kept             0           9,229
spares-01 A     sign-off   9.7       0           9.6        not kept             0           9,229
spares-01 B     GDS        5.9       0           12.5       not kept             0           9,237
spares-01 B     sign-off   15.2      0           11.6       not kept             0           9,237
spares-01 C     GDS        13.6      0           2.2        not kept             0           9,106
spares-01 C     sign-off   16.7      0           2.2        not kept             0           9,106
release-07      sign-off   16.7      0           2.2        not kept             0           9,106
eco-02 first    routing    not kept  not kept    not kept   0                    5           9,106
eco-02          GDS        16.7      0           2.2        0                    0           9,106
eco-02          sign-off   16.7      0           2.2        not kept             0           9,106
release-08 1.6  sign-off   16.7      0           2.2        not kept             0           9,106
release-08 1.7  sign-off   16.7      0           2.2        not kept             0           9,106
grade-01        sign-off   -47.3     -35,460     2.2        not kept             0           9,106
grade-02        GDS        7.4       0           11.1       0 (20%)              0           9,181
grade-02        sign-off   12.7      0           9.0        not kept             0           9,083
grade-03        global     -36.2     -344        -4.9       0 (22%)              not routed  not kept
grade-04        global     -22.1     -255        -5.8       0 (22%)              not routed  not kept
grade-05        global     -15.7     -16         4.9        0 (23%)              not routed  not kept
grade-06        GDS        12.1      0           0.5        0 (22%)              0           9,112
release-09 1.6  sign-off   16.7      0           2.2        not kept             0           9,106
release-09 1.7  sign-off   16.7      0           2.2        not kept             0           9,106
release-09 1.8  sign-off   12.7      0           9.0        not kept             0           9,083
==============  =========  ========  ==========  =========  ===================  ==========  ==========

The grade rows are the 1.3 GHz grade, timed at 769 ps: grade-01 is release 1.6's layout under the grade's
constraints, read by sign-off's timing checks alone, and grade-02 to grade-06 are the grade's layouts, each from
synthesis or placement, with the flow's figures after the global route's repair (global) or after the finish stage
(GDS), on the router's own extraction. grade-06's skew stage read -1.1 ps of hold at FF on OpenROAD's extraction,
so it had no sign-off run.

The eco-02 rows are release 1.7's metal-only stage on release 1.6's final database: the first mapping's route
step, which stopped with 5 router violations, and the final mapping's stage with its timing from sign-off. The
release-08 rows are the two layouts of the release build, and the release-09 rows the three layouts of release 1.8's
release build, the 1.3 GHz grade among them.

The power-05, power-06 and power-07 rows are built and reported like the power-02 rows, power-07 with eight threads.
Their area is the design area of the flow's report less the nine macros. The power-08 rows are built and reported like
the power-07 rows, a and b from the ECO stage on the routed database of the release build, c from synthesis, and
its sign-off row gives sign-off's slack check alone. The power-09 rows are the clock structures of that record
(H4m with the ECO stage's hold margin of 12 ps), and power-08 rvt is H4m with synthesis in RVT alone, built the same
way, their sign-off rows from sign-off's timing checks alone. The power-11 rows are the ECO stage on the routed
database of the release build, reported like the power-08 a and b rows, with sign-off's slack check alone. The
power-13 rows are the forms of the spine above the unit gates on the release 1.2 placement (C and E on that of
the second sweep try), and power-12 F and power-11
A the second sweep try and the clock gate return with the ECO stage's margins of 20 ps and 14 ps, each reported like
the power-11 rows, the global rows with the figures of global routing after its repair. The packing rows are the runs of page packing, each from synthesis on the frozen outline, with the flow's figures
after the global route (first and second) or after the ECO stage (final). The power-04 row gives stage B's metric
operands clocks of their own and is built and reported the same way. The signoff-07, signoff-08 and release-01
rows are the same layout, built from clean checkouts, with sign-off's figures. The power-02 rows are the attempts at
the partial-load ratio, each from synthesis on the frozen outline, with the flow's figures after the ECO stage. Their
global routes left 1 to 6 tracks short on as many gcell edges, which detailed routing cleared. Runs marked s2 and s3
draw the placement anew with seeds 2 and 3 in place of the flow's seed 1, to show the spread. The skew-01 rows are
the spine on the release 1.3 placement, their GDS rows with the ECO stage's figures before the skew stage (runs S3 to
S6 share S2's layout up to that stage) and their sign-off rows from sign-off's timing checks alone. The eco-01 rows
are the functional ECO of release 1.5 on release 1.4's final layout, A with the whole cones, each with the figures
of a whole sign-off run.

From the clock tree on, clocks are propagated and hold is the worse of SS and FF. The cts-01 rows give timing on
the tree before any repair. The route rows give the flow's own figures on extracted wires and the router's count
of violations, and signoff-01 the sign-off figures of route-02's layout, with the count of markers of the design
rule deck beyond those that stock blocks show. From route-01 on, each run takes the netlist that synthesis gave at
the time, and its record gives the cell count.

Records
-------

* ``place-01.rst``: the first placement misses the clock by 57 to 130 ps on control fanout and on wires across the
  decode core.
* ``place-02.rst``: regions for the decode core or the flip unit, and a higher density, were tried and dropped.
* ``place-03.rst``: setup repair after the design repair brings every draw to positive slack; the flow keeps it.
* ``place-04.rst``: the scan-out buffers get their supply, and wider M5 straps bring the estimated drop under 3%.
* ``cts-01.rst``: clock gate enables lose the tree below their gates, so the tree copies gates near their
  registers; three trunk buffers and no skew limit keep the latency down.
* ``route-01.rst``: the first route to GDS meets timing at sign-off, but leaves the scan enable 1 ps over its slew
  limit and four ports without a buffer.
* ``route-02.rst``: every switching port gets a buffer and the scan enable its tree.
* ``signoff-01.rst``: the first whole sign-off fails the design rule deck on the grid's M6 via pads.
* ``route-03.rst``: six rows of cuts in the grid's M5 to M8 stacks clear those markers, at 0.09 points more drop.
* ``signoff-02.rst``: route-04 takes the grid fix into the flow and gates the scan outputs with ``scan_en``; the
  markers are gone, but the gated scan outputs lack a port buffer.
* ``checks-01.rst``: the project's own checks on route-02, with the power ratios and the unknown scan outputs.
* ``checks-02.rst``: every own check passes on route-05, with partial load at 39.6% in standard cells.
* ``signoff-03.rst``: route-05 buffers the gated scan outputs; a slew miss on the scan enable's tree and a
  0.8 ps hold miss remain, which the ECO stage mends.
* ``signoff-05.rst``: the ECO round times the scan enable's tree as a signal (eco-02), and the whole sign-off passes.
* ``signoff-06.rst``: ``make signoff`` from a clean checkout rebuilds the same layout and passes, own checks included.
* ``bench-01.rst``: checks of the clock gates bound inside the design catch five more mutants but fail the design
  check, so the bench stays as it was and its seven survivors are listed with their reasons.
* ``views-01.rst``: the hand-off views read back by the tools that consume them; the Liberty views match flat timing
  within 1 ps except the setup of eight channel data inputs, where they ask up to 12.8 ps more, so the check fails.
* ``views-02.rst``: Liberty views written by OpenSTA leave out the on-chip derates and the early output delays, so they
  miss flat timing by up to 64 ps and the router's views stay.
* ``power-01.rst``: power of the eco-02 layout by unit, clock part, macro pin and sweep, and the parts that move the
  partial-load ratio.
* ``power-02.rst``: three attempts at the partial-load ratio. Steering the macros' write data by slot owner takes it
  from 44.8% to 42.9%, smaller clock tree buffers do not help, the smallest cells raise it, and an RVT swap in the ECO
  stage brings the final run to 42.7%, against 40%.
* ``signoff-07.rst``: the new layout from a clean checkout, with ``scan_en`` timed in shift. Every check passes but
  the reset crossing in shift, which the configuration then lists, and the figures are recorded.
* ``checks-03.rst``: the own checks of the release build. All pass but the partial-load ratio, at 42.7%.
* ``signoff-08.rst``: ``make signoff`` from a clean checkout gives SIGNOFF PASS, and fails only on that own check.
* ``views-03.rst``: the release views all load, and 24 figures of 12 channel inputs are 5.1 to 18.8 ps pessimistic.
* ``release-01.rst``: the release run of the sign-off command gives SIGNOFF PASS on the release build.
* ``power-03-packing.rst``: page packing cuts loading from 720 to 288 macro accesses a codeword. Two layouts stop
  on the global routes, at the row gates' stop decision and at the load unit's banks, which become registers, and
  the third closes with partial load at 41.1%, against 40%.
* ``power-05-root-gates.rst``: unit clock gates at the end of the trunk cut idle power, but on the combined design
  they leave partial load where it was and raise the full-load clock, so they are not kept.
* ``power-06-drive-cells.rst``: the fractional-drive cells lower power at every load, close timing and route clean,
  so they are allowed, although they raise the ratio by 0.6 points.
* ``power-07.rst``: the changes together. Bank and address registers close the macro paths. Unit gates kept whole
  bring partial load to 40.2% of full load, but clock a far macro late, so release 1.1 keeps copies of the unit
  gates with smaller tree buffers, at 40.9%.
* ``power-08-leakage.rst``: the LVT cells, 26.1% of the release's, sit in the flip unit's loop stages at 30 to 100 ps
  of slack. The ECO stage judged its return to RVT on a timer without wires; it now reads them and lets each
  endpoint's worst path spend its slack, and synthesis maps to RVT alone, so 7.3% of the cells are LVT and cell
  leakage at idle falls from 271 to 187 uW.
* ``release-02.rst``: the release build of release 1.1 from a clean checkout (signoff-09, checks-04, views-04) and
  its release run, SIGNOFF PASS. The own power check fails at 40.9% and the view check on one figure.
* ``timing-01-tready.rst``: a skid register in the egress keeps ``bm_axis_tready`` out of the drain, and no scan
  chain ends on a port register. The port path reaches +33.6 ps on the first layout and +5.3 ps on the second, whose
  worst setup at sign-off is +4.1 ps on a macro read path.
* ``mutants-01.rst``: four runs of the mutant check on the release commit give 28 or 29 of 30, because one proof that
  sets aside an equivalent mutant needs nearly all of its CPU time limit. No survivor changes an output.
* ``power-09-clock-structure.rst``: the unit gates placed at their registers and kept whole, with the two widest
  copied and their own delay moved below them, take the clock at idle from 0.69 mW to 0.29 mW at an insertion delay
  near release 1.1's, and partial load from 40.9% to 40.1% of full load.
* ``power-10-breakdown.rst``: the power breakdown of release 1.1. Holding the write data of macros that are not
  written, or trimming the load and drain datapaths, would not lower the ratio, so neither was built.
* ``views-05.rst``: the channel inputs' buffers at their pins, in a gap of the macro row, make the first nets short
  but leave the view figure of ``ch_axis_tlast`` at 8.0 ps, so the change is reverted.
* ``release-03.rst``: the release build of release 1.2 from a clean checkout (signoff-10, checks-05, views-06), its
  power breakdown and release run, SIGNOFF PASS, and ``make ci`` on a clean clone. The own power check fails at 40.1%,
  and the view check passes.
* ``power-11-leakage.rst``: the cell leakage of release 1.2 at idle by class. The clock gates' return failed on the
  enables of the large gates and the later clock below the core's stage gates. Returning the other 350 gates saves
  14.3 uW but costs 0.02 ps of sign-off setup, smaller drives save 2.5 uW but cost 0.05 ps of hold, and the flops'
  own charge keeps more flops LVT, so none of the three is kept.
* ``power-12-init-sweep.rst``: the initializing sweep of release 1.2 takes 3.93 nJ above idle at partial load,
  mostly in the check-update loop. Registers whose results the sweep drops were held still in two tries, which
  saved 0.14 nJ a sweep but missed sign-off's setup, also with the ECO stage of release 1.3, so neither is kept.
* ``bench-02.rst``: a further run set of the vector writer (cut second soft pages, resets in mid page, 18 codewords
  back to back) and ``make bench-extra``, which runs the locked bench on it at 8 settings of gaps and stalls: 120
  of 120 runs pass on the release 1.2 RTL.
* ``power-13-clock-spine.rst``: a spine with taps and a delay chain for each unit gate takes the clock above the gates
  from 254 to 160 uW at idle and partial load under 40%, but no form kept sign-off's setup and the port register
  spread together, so release 1.3 keeps the tree of release 1.2.
* ``release-04.rst``: the release build of release 1.3 from a clean checkout (signoff-11, checks-06, views-07), its
  power breakdown, leakage by class and release run, SIGNOFF PASS, and ``make ci`` on a clean clone. Sign-off reads
  +11.5 ps of setup and +11.0 ps of hold, and the own power check fails at 40.04%.
* ``skew-01.rst``: the router's own extraction reads the spine's paths up to 17 ps away from sign-off's, either way.
  The spine comes back with a finer step for the reset synchronizer, and a skew stage on the routed wires, timed as
  sign-off times, swaps clock cells between RVT and LVT for the worst paths' ends: sign-off setup +19.1 ps, hold
  +9.55 ps, partial load under 40%.
* ``release-05.rst``: the release build of release 1.4 from a clean checkout (signoff-12, checks-07, views-08), its
  power breakdown, clock and leakage reports, release run, SIGNOFF PASS, and ``make ci`` on a clean clone. Every own
  check passes, partial load at 39.89%.
* ``eco-01.rst``: release 1.5's sequence restart as a functional ECO on release 1.4's routed layout: the plan, the
  review, the cones taken (32 gates, stopping at 23 nets that the layout already computes), the forms that failed,
  and before and after. SIGNOFF PASS for ``ldpc_decoder_eco`` with 41 cells added, 19 removed, none moved, setup
  +18.4 ps and hold +9.56 ps; the ECO stage takes 40 s.
* ``skew-02.rst``: the skew stage's hold check, given parasitics with 1 fF more at one clock gate's output for its
  second reading, stops the stage with exit status 1 (hold 9.42 ps after the swaps, 8.52 ps read again), and passes
  on the stage's own parasitics with the build's 6 of 9 moves kept.
* ``spares-01.rst``: release 1.6's base, the sequence restart in the RTL and 60 groups of 17 spare cells laid out
  from synthesis: the plan, the review (G1 to G6), a first grid of 32 groups, the reviewed one, and
  the same with release 1.5's pins, placement and global route against release 1.5, ``make spares`` and its bad
  inputs, and before and after. Sign-off setup +16.7 ps, hold +2.2 ps, partial load 39.5%.
* ``release-07.rst``: the release builds of release 1.6 from clean checkouts: the first, whose abstract moved 37
  channel pins, and the release (signoff-20, checks-11, views-12), its release run, power breakdown and ``make ci``.
  The view check fails on two Liberty figures (``views_liberty_match``).
* ``views-13.rst``: those two figures came from the view writer timing inputs that one signal reaches as switching
  together, which flat timing does not. Views written with that off pass the check on release 1.6's build, every
  figure within 1.3 ps.
* ``spares-02.rst``: ``make spares`` reads the list of spares in use of a metal-only change, and fails on a spare
  wired off its tie net with no take line and on a listed spare still tied. It passes on release 1.6's layout with
  no list, and on copies of it with four spares wired in it passes with their list and fails on six bad copies.
* ``eco-02-mutants.rst``: the bench of release 1.7's patched sources (12 runs, coverage 100% and 99.6%, mutants 29
  of 30 and 16 of 20) and 13 mutants made by hand on the dropped-write logic, each caught by the run ``dropped`` or
  an earlier one.
* ``eco-02.rst``: release 1.7's dropped-write flag as a metal-only ECO on release 1.6's spare cells: plan, review
  (H1 to H4), mapping of 15 spares, the stage with every other wire held, the first mapping's routing violations and
  tie cell, sign-off with no cell added, removed, resized or moved and 35 nets rerouted, the changed paths, and
  before and after against release 1.6.
* ``release-08.rst``: the release build of releases 1.6 and 1.7 from a clean checkout (signoff-21, signoff-22,
  checks-12, checks-13, views-14, views-15), both release runs, the power breakdown of the ECO's layout and
  ``make ci``.
* ``grade-01.rst``: release 1.6's layout at 769 ps, 2,247 endpoints short by up to 47.3 ps, sorted by path class
  with the cause of each, the 1.3 GHz grade's plan, and its review (J1 to J7).
* ``grade-02.rst``: the grade's first layout, synthesized at 769 ps with RVT and LVT, meets every target (setup
  +12.7 ps, hold +9.0 ps at FF, partial load 39.7%); the release takes its settings.
* ``grade-03.rst``: with the macro's checks derated (J1), a gate copy's enable stops the run at global routing.
* ``grade-04.rst``: gates whose enables arrive late start as LVT; loop stage B stops the run at global routing.
* ``grade-05.rst``: SLVT in every repair makes 6,297 cells SLVT, and one gate enable stops the run 0.3 ps over the
  start rule.
* ``grade-06.rst``: SLVT in the routing stage alone closes setup but misses hold by 1.1 ps at one macro input; the
  grade keeps grade-02's settings.
* ``release-09.rst``: the release build of releases 1.6, 1.7 and 1.8 from a clean checkout, end to end with exit
  status 0 (signoff-23 to signoff-25, checks-14 to checks-16, views-16 to views-18), the DEF sums, the grade's release
  run, power breakdown and hand mutants, the grade against release 1.7, and ``make ci``.
