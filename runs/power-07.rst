power-07: the changes of release 1.1 together
=============================================

Release 1.0 took 42.7% of full-load power at partial load, macros counted, against the specification's 40%. Three
attempts at causes that the breakdown of power-01 names were made one by one on the release commit, each measured
on a routed layout with ``make check-power`` and the same three bench runs, and recorded on its own: unit gates at
the root of the clock tree (power-05), an initializing sweep that leaves stage B's metric trees still (power-04) and
page packing during loading (power-03-packing). Beside them, the fractional-drive cells were decided on power,
timing and routing (power-06), and a skid register in the egress took ``bm_axis_tready`` out of the drain's paths
(timing-01). This record puts them together.

Each change alone
-----------------

Every run went from synthesis on the frozen outline through the ECO stage with four threads, from the release
commit with one change. Power counts the macros and their bus pins.

================================  ========  ========  ======  =======  ======  =========  =======
Run                               Full mW   Partial   Idle    Partial  Idle,   Setup,     Hold,
                                            mW        mW      /full    cells   ECO (ps)   ECO (ps)
================================  ========  ========  ======  =======  ======  =========  =======
release commit                    30.75     13.14     1.97    42.7%    3.6%    +14.8      +8.1
page packing (power-03-packing)   29.19     11.99     2.05    41.1%    3.9%    +14.6      +8.1
stage B operands (power-04)       30.38     12.88     2.13    42.4%    4.4%    +13.9      +8.1
root gates, run G (power-05)      31.04     13.13     1.72    42.3%    2.5%    +10.3      +8.1
fractional drives (power-06)      28.40     12.30     1.93    43.3%    3.9%    +12.6      +8.1
egress skid register (timing-01)  31.15     13.33     2.04    42.8%    3.9%    +9.1       +8.0
================================  ========  ========  ======  =======  ======  =========  =======

Page packing is the only change that moves partial load far by itself, by 1.15 mW. Stage B's operands save 0.91 nJ
in each initializing sweep. The fractional drives lower power most at full load, so they raise the ratio, and are
kept because they lower it at every load. The skid register adds 67 flops and moves power only within the spread
between placements.

Together
--------

The first combined layouts stopped on the global routes. The root gates' enables and the request paths into the
macros missed setup by up to 109 ps, because the changes together added logic and 30 to 80 ps of insertion delay,
and the macro paths divided the word by three after its register. Every unit now sends its bit-store requests as
bank and address registers (specification, bit store section), and the runs below closed. They went from synthesis
through the ECO stage with eight threads, the thread count of the release build.

==========================================  ========  ========  ======  =======  ======  ================  =========  =======
Combined layout                             Full mW   Partial   Idle    Partial  Idle,   Clock, full /     Setup,     Hold,
                                                      mW        mW      /full    cells   partial / idle    ECO (ps)   ECO (ps)
==========================================  ========  ========  ======  =======  ======  ================  =========  =======
A, tree as in release 1.0                   26.00     10.64     2.00    40.9%    4.3%    4.39/2.00/0.63    +14.9      +8.1
B, eleven unit gates at the root            26.31     10.65     1.78    40.5%    3.1%    4.71/1.99/0.40    +10.7      +8.1
C, tree as in release 1.0, smaller buffers  26.94     10.95     1.97    40.6%    3.9%    4.59/2.03/0.56    +8.0       +8.1
D, unit gates kept whole, smaller buffers   26.85     10.79     1.70    40.2%    2.7%    4.53/1.86/0.28    +14.9      +8.0
E, D with the two-entry egress buffer       26.00     10.47     1.73    40.3%    2.9%    4.40/1.83/0.34    +8.1       +8.1
F, C with the egress entries packed         27.11     11.08     2.11    40.9%    4.6%    5.03/2.26/0.69    +10.9      +8.1
G, D with copies of the slot gates          27.02     10.86     1.78    40.2%    3.0%    4.87/2.01/0.36    +4.8       +8.1
==========================================  ========  ========  ======  =======  ======  ================  =========  =======

Layout A came from the RTL before the load unit kept only the odd-word bit of its read register (review case M3).
That change leaves the function as it was, yet layouts C and D, which carry it, spend 0.7 mW more in combinational
logic at full load than A. Layouts of the same design here differ by that much from one placement to the next, so
figures within 0.3 points of each other cannot be told apart. Within one RTL, C and D differ only in the tree.

Layout B gathered the gates of the decode core, the load unit, the three slots, the egress and the bit store's read
data at the end of the trunk (power-05). It cut idle by 0.22 mW against A but left partial load where it was, and the
full-load clock rose by 0.33 mW, so its lower ratio came from full load alone. Layout D keeps every gate on the clock
root whole, where it was placed, so the tree builder makes no copies of them and the tree above them no longer
reaches across the band. Against C, its clock is 0.17 mW lower at partial load and 0.28 mW lower at idle, with the
full-load clock 0.07 mW lower as well, and the insertion delay at SS rose from 422 to 629 ps (mean, ``check-clock``),
with 52.6 ps of skew and 21.5 ps of port register spread.

Sign-off of layout D failed on setup by 9.0 ps at SS, from ``bm_axis_tready`` to ``bm_axis_tdata[50]`` (13 endpoints),
through a hold buffer on the pin and the hold select of the 66 port data registers behind the skid register. The
longer insertion delay gives the on-chip derates more clock path to act on, and the flow's own timing had read
+14.9 ps. The egress now holds two entries and shows the older one through a multiplexer (timing-01, later form), so
the pin reaches three flops. Layout E is that RTL with the tree of D. Sign-off's timing on it gives +4.5 ps of setup
at SS and +4.8 ps of hold at FF, with an insertion delay of 599 to 637 ps at SS, 37.8 ps of skew and 20.8 ps of port
register spread. Its whole sign-off run failed the RTL check, because the reader inferred a memory from the egress
entries, an unpacked array read through the read pointer.

With the entries as a packed array, which gives the same logic under other register names, the tree of D missed
setup by 20.8 ps on the global routes, from macro 8 at the east end to the decode core's read data registers. The
macro's clock came 150 ps after those registers', because its slot gate, kept whole, drove the three macros of its
slot across 90 um of the macro row. A useful-skew allowance of 5% for the tree builder left that figure as it was.
Layout G let the tree builder copy the slot gates alone, and closed at +4.8 ps after the ECO stage, which has read 3
to 11 ps more than sign-off on these layouts. Layout F goes back to copies of every unit gate, with the smaller
buffers, and closes at +10.9 ps. With the time left for the release, layout F is the form of release 1.1, and the
0.7 points between F and G stay unused, since G's margin would need a sign-off run of its own before a release.

One more form moved the buffers that fed one unit gate alone, just above it, below the gate, as run G of power-05
did at the root. Its global routes missed setup by 198.1 ps on the bit store's read data registers, so it stopped
there and is not kept.

What limits the ratio
---------------------

On layout E, as an example of the kept-whole tree, the constant part is 1.73 mW, of which 1.16 mW is macro leakage, 0.34 mW
the clock up to the unit gates and about 0.23 mW cell leakage (on layout D, 0.17 mW of it in LVT cells). One
codeword at one pass costs 12.6 nJ above it, and one at two passes 17.5 nJ. Reaching 40% from 40.3% would take
about 0.5 nJ less per codeword in loading, the initializing sweep or the drain, or about 0.12 mW less constant
power, which is within the spread between placements above. The macro leakage alone is two thirds of the constant
part, and no design change reaches it. On layout F, the form of release 1.1, the constant part is 2.11 mW, 0.69 mW
of it the clock above the unit gates, and 40% would take about 0.4 mW less of it.

Not run or not checked
----------------------

* Layouts A to C and G were not signed off, of D only its failing timing is recorded here, and of E its timing and
  the failed RTL check. The release build of release 1.1, from the same commit as F, and its sign-off runs are
  recorded in signoff-09, checks-04, views-04 and release-02.
* Layouts B, C, D and G come from experimental edits of the tree stage, not from commits of their own. D's edit is
  commit ``a7ab0f1``, E is built from commits alone, and F's tree is commit ``67b42c7``.
