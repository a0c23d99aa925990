power-11: the cell leakage left at idle on release 1.2
=====================================================

Of the 1.600 mW that the release 1.2 layout draws at idle, 0.183 mW is cell leakage outside the always-on clock
(release-03). power-08 left three parts of it with a reason beside them: the LVT clock gates and their copies, which
the ECO stage's threshold return leaves alone, the LVT flops, whose return charges a capturing flop's setup as its
clock-to-output, and the drive strengths that placement's repair chose for slack and area. This record measures the
leakage by class, finds why the return of the clock gates failed, and tries one change for each part on the routed
database of the release build. None of the three changes is kept.

Leakage by class
----------------

``make leakage-classes`` reads the final DEF at SS with the idle run's activity of ``make check-power``, as
``make threshold-paths`` does, and takes the power of every instance from ``scripts/power_breakdown.tcl``.
``scripts/leakage_classes.py`` then sorts the cells of the final netlist into classes. The clock network is traced
from ``clk`` through buffers, inverters and gates. A hold buffer is a buffer that the hold repairs named ``hold<N>``,
and the ECO stage now lists the cells that its repair added (``repair_cells.txt`` beside its database), so its own
hold buffers are counted apart. The cells must add up to the leakage of the power report less the macros, within
what the decap cells leak, which the instance table leaves out. The script was seen to fail on a copy of the idle
report without its ``Total`` row (``no Total or Macro row``) and on a missing instance table.

On the release build (checks-05), in uW at idle:

=================  =========  ===========  =========  ===========  ===========
Class              LVT cells  LVT leakage  RVT cells  RVT leakage  All
=================  =========  ===========  =========  ===========  ===========
Flops              451        14.82        11,316     47.44        62.25
Clock gates        371        18.32        72         0.49         18.81
Clock buffers      0          0.00         486        4.51         4.51
Hold buffers       0          0.00         5,122      3.61         3.61
Logic              4,198      38.72        43,883     55.16        93.88
All                5,020      71.86        60,879     111.20       183.06
=================  =========  ===========  =========  ===========  ===========

The power report gives 183.27 uW with the decap cells, and no cell is SLVT. Every hold buffer is an RVT ``HB``
cell, 4,517 of them ``HB1xp67``. The ECO stage's repair with its 12 ps margin adds 932 of the 5,122 (931
``HB1xp67`` and one ``HB2xp67``), which leak 0.68 uW at idle::

    Inserted 724 hold buffers.
    Inserted 171 hold buffers.
    Inserted 37 hold buffers.

The release build predates the list of the ECO's cells, so for it the ECO's hold buffers were taken as those of the
final layout that the routed database before the ECO stage did not hold.

Clock gates
-----------

The gate return of runs a to e comes after the logic in the ECO stage, with the clock propagated and the wires read
again before each judgement. A gate changes the clock of every register below it, so it is charged with the latest
change of clock arrival among the sinks right below it, which costs the paths launched there and gives to those
captured there, and with its twin's enable setup on its own enable path. Both are read with every LVT gate swapped
once, which also shows why the try of power-08 failed. The port budgets count from the clock of one register near
the mean arrival, so a port's path is judged as launched or captured below that register's gates. On the release's
routed database (run e)::

    Clock gate return, every LVT gate to RVT: 371 gates, worst slack -39.3 ps, clock below a gate a median of 13.2 ps later, enable setup 27.4 ps more
    Clock gate return, endpoints under the floor by enable: 10 endpoints, 10 gates, worst slack -39.3 ps
    Clock gate return, enable: u_bit_store.g_macro[0].u_sram.u_gate.icg (ICGx8DC_ASAP7_75t_L), clock below it 13.0 ps later, enable setup 56.4 ps more
    Clock gate return, endpoints under the floor by launch clock: 316 endpoints, 16 gates, worst slack -9.5 ps
    Clock gate return, launch clock: u_decode_core.u_core_gate.icg (ICGx5_ASAP7_75t_L), clock below it 19.0 ps later, enable setup 18.5 ps more
    Clock gate return: 350 of 371 gates to RVT, 0 of them off the endpoints' worst paths, 0 given back, 16.3 uW of LVT leakage, worst slack 15.1 ps

The -39.3 ps of power-08 is an enable path. The gates that miss, eight of them ``ICGx8DC``, need 27 to 56 ps more
enable setup as RVT, and the enables of the bit store's macro gates and of the decode core's stage gates arrive late
in the cycle. The launch misses are the registers below the core's stage gates and the macro gates, whose clock
comes 10 to 19 ps later. The 21 gates that the return leaves LVT are these: the decode core's gate, its stage gates
``b``, ``c``, ``issue`` and ``metric_a`` and their copies with the copies of ``d`` and ``hold``, six of the nine macro
gates, two copies of the load unit's merge gate and its read gate. The other 350, among them the check array's row
gates and their copies, go to RVT.

Run e takes the clock gates' leakage at idle from 18.81 to 4.50 uW. The later capture clocks below the RVT gates
cost 321 more hold buffers (1,253 from the ECO's repair, 0.91 uW, against 932 and 0.68 uW), and the RVT gates switch
less, so full load falls from 25.910 to 25.826 mW. Sign-off's slack check gave +9.64 ps of setup at SS
(``setup_slack_ns=0.009636``) and +9.81 ps of hold at FF, against +9.66 ps and +9.81 ps on the release build
(signoff-10), on the same worst path from ``r1_metric_state[67]`` to ``r2_metric_step[13][4]``. That path has the
same cells, the same loads on each of its nets and the same clock cells as in the release, with no gate changed
above either register. The 0.02 ps most likely come from the coupling of wires that the repair rerouted near it,
which was not measured. Setup falls under the release's, so the return was committed and then taken back
(``4ba5ceb``, ``d9a74bb``).

Flops
-----

Runs a to d charged each LVT flop with its own twin's difference, read with every LVT flop swapped once: the
clock-to-output at the flop's load, and the setup of the data pin that ends the path. On the routed database::

    Leakage recovery: 720 LVT flops, twins add a median of 32.8 ps to the clock-to-output and 9.9 ps to the setup of D

The former charge, 0.4 of the LVT clock-to-output, overstates a capturing flop's setup, as power-08 said, but
understates the launch, since the twin's clock-to-output is a median of 32.8 ps longer. With each flop's own charge
the return kept 464 LVT flops (15.32 uW at idle, run d) instead of 451 (14.82 uW), so the flops leak more and the
charge was not kept.

Drive strengths
---------------

Runs d, f and g return logic cells with room to the next smaller drive of the same function and flavour, after the
threshold return. Each candidate is charged with a share of its delay on a path, the share by which its stage slowed
with every candidate downsized once, and the endpoints' worst paths judge the candidates as they judge the threshold
return. A cell that would break a slew or capacitance limit, or save no leakage, stays. A smaller cell is narrower
and its pins move, so the nets at its pins were routed again within an incremental global route and a detailed
route, which left no wiring fault and no marker after the repair. Runs f and g leave out the smaller drives that load
their inputs more (``XOR2x1`` against ``XOR2x2``).

Runs d and f ended under the floor of 15 ps before the route (10.1 and 10.3 ps), although every cell on a path under
the floor, and in f every cell whose drivers were under it, had been given back. The paths left under the floor, from
the code table's ``row_select`` registers into ``r1_state``, hold no downsized cell and no downsized load: the
selection had taken the worst slack to -114.7 ps, and the timer carries the worst slew of any input to a cell's
output, so a slower cell on a side input slows the paths through the cells that it drives. Run g, on the release's
ECO stage without the gate return, gives a cell back also where a cell that it drives falls under the floor::

    Drive recovery: 7403 candidates, median stage delay 33% more when downsized, 55 break a slew or capacitance limit, 272 save no leakage
    Drive recovery: 2789 cells to a smaller drive, 714 of them off the endpoints' worst paths, 510 given back, 1.72 uW of leakage less, worst slack 15.1 ps before the route, 0 wiring faults after it

Most of the saving is in buffers and inverters (in run f ``BUFx3`` went from 1,699 to 446 cells and ``BUFx12f`` from
82 to 10). Run g keeps the floor and takes logic leakage at idle from 93.88 to 91.36 uW (2.5 uW) and full load to
25.832 mW. Sign-off gave +9.70 ps of setup, above the release's +9.66 ps, but +9.76 ps of hold at FF, under its
+9.81 ps, on the release's worst hold path from ``r1_state[19]`` to ``update_state[117]``. So the drive return was
committed and then taken back (``eb972e5``, ``00fc765``). Runs d and f were not committed.

Runs
----

Every run is the ECO stage on the routed database of the release build, then the finish stage and ``make
check-power`` with the same three bench runs, at eight threads. Setup and hold after the ECO stage are the finish
stage's. Runs a and b are first forms of the gate return, with the flops' own charge. Run a matched no register below
a gate, because the database escapes the brackets of the names, and b judged port paths without the register that
the port budgets count from, so it ended at 9.6 ps in the ECO stage. Run c is the flops' own charge with the gate
return, d adds the first form of the drive return to c, e is the gate return alone, f adds the second form of the
drive return to e, and g is the third form of the drive return alone. Leakage is from ``make leakage-classes`` and
power from ``make check-power``.

================================  ========  ========  ========  ========  ========  ========  ========
Figure                            Release   a         c, flops  d, c and  e, gates  f, e and  g,
                                  (checks-            and       drives              drives    drives
                                  05)                 gates
================================  ========  ========  ========  ========  ========  ========  ========
LVT share of the cells            7.6%      not run   not run   7.1%      7.1%      7.1%      7.6%
Cell leakage at idle, uW          183.06    not run   not run   165.33    168.98    164.98    180.54
Of it flops                       62.25     not run   not run   62.67     62.25     62.25     62.25
Of it clock gates                 18.81     not run   not run   4.50      4.50      4.50      18.81
Of it clock buffers               4.51      not run   not run   4.51      4.51      4.51      4.51
Of it hold buffers                3.61      not run   not run   3.85      3.84      3.85      3.61
Of it logic                       93.88     not run   not run   89.80     93.88     89.88     91.36
Idle, whole block, mW             1.600     1.588     1.586     1.582     1.586     1.582     1.597
Partial load, mW                  10.382    10.345    10.342    10.296    10.340    10.301    10.353
Full load, mW                     25.910    25.838    25.828    25.710    25.826    25.723    25.832
Partial over full                 40.07%    40.04%    40.04%    40.05%    40.04%    40.05%    40.08%
Setup after the ECO stage         +12.8 ps  +0.9 ps   +10.4 ps  +8.8 ps   +10.6 ps  +10.0 ps  +11.5 ps
Hold after the ECO stage          +12.0 ps  +12.0 ps  +12.0 ps  +12.0 ps  +12.0 ps  +12.0 ps  +12.0 ps
Setup at SS, sign-off's timer     +9.66 ps  not run   not run   not run   +9.64 ps  +9.15 ps  +9.70 ps
Hold at FF, sign-off's timer      +9.81 ps  not run   not run   not run   +9.81 ps  +9.78 ps  +9.76 ps
================================  ========  ========  ========  ========  ========  ========  ========

Run b gave 1.586, 10.341 and 25.828 mW, and +10.4 ps and +12.0 ps after the ECO stage. The setup after the ECO stage
of run e is set by a port path to ``bm_axis_tdata``, which the finish stage times from another register than the ECO
stage, and sign-off's worst setup path in runs e to g is the loop stage B path of the release. Every run
keeps full load under 25.91 mW, and none brings the partial ratio to 40%: the gate return (e) would take it from
40.07% to 40.04%.

The branch keeps the release's ECO stage, with the list of the repair's cells added. Run again on the routed database
after the returns were taken back, it gave the release's netlist byte for byte, with the same 183.06 uW at idle in
the same classes, 1.600, 10.382 and 25.910 mW, +12.8 ps and +12.0 ps after the ECO stage, and +9.66 ps and +9.81 ps
from sign-off's slack check (``setup_slack_ns=0.009657``, ``hold_slack_ns=0.009812``), whose electrical check
passed as well.

Not run or not checked
----------------------

* Of sign-off, only the slack and electrical checks ran, on runs e, f and g and on the branch's layout. The scan
  shift, gating, known-output and layout checks, the equivalence proof and the hand-off views were not run on any of
  these layouts.
* Runs a to d have no sign-off figure, and a to c no leakage by class: their layouts were replaced before it was
  read. The flops' figures of run c are those of run d, whose flop return is the same.
* The cause of the 0.02 ps of sign-off setup that the gate return loses was narrowed to the wires around the path
  but not measured. A return that keeps them was not tried.
* The margins of sign-off that the gate return (0.02 ps of setup) and the drive return (0.05 ps of hold) give up
  are far inside the difference between the ECO stage's timer and sign-off's, which read 3.1 ps less setup and 2.2 ps
  less hold on the release build. A return of
  either kind that keeps the release's sign-off figures exactly was not found, and the two were not tried together
  with a larger hold margin.
* Each change was judged on one placement, the release build's.

In release 1.3
--------------

Sign-off read less than the ECO stage by more than these margins on every layout of power-13, so release 1.3 gives
the ECO stage margins of its own: LVT cells go back to RVT only down to 20 ps of setup (``VT_RECOVERY_FLOOR``) and
the repair keeps 14 ps of hold. With those margins the clock gate return is kept (``04f5023`` brings it back). On the
release 1.2 placement it returned 347 of 371 LVT gates, those whose enables and the paths below them keep 20 ps::

    Clock gate return, endpoints under the floor by enable: 10 endpoints, 10 gates, worst slack -28.6 ps
    Clock gate return: 347 of 371 gates to RVT, 0 of them off the endpoints' worst paths, 1 given back, 16.2 uW of LVT leakage, worst slack 20.0 ps

The ECO stage closed at +19.7 ps and +14.0 ps, and sign-off's slack check read +11.5 ps of setup and +11.0 ps of
hold (run A in the table of ``runs/README.rst``). Full load is 25.848 mW, partial load 10.350 mW (40.04%) and the
standard cells take 0.430 mW at idle, against 25.910, 10.382 and 0.440 mW. The release build repeated that layout
(release-04). The smaller drives and the flops' own charge stay out, for the reasons above.
