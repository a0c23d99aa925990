release-04: the release build and runs of release 1.3
=====================================================

A clean clone of commit ``6bbb092``, with the locked limits copied in (which changed no file), ran ``make -k signoff
views`` with the default eight threads in 25 min 38 s. It rebuilt the block from synthesis to GDS, ran the project's
own checks, the whole sign-off command and the hand-off views, as the sections below record under their run names.
The layout is the one of run A in power-11 (the tree of release 1.2, the clock gate return and the ECO stage's
margins of 20 ps and 14 ps), which the build repeated to the last digit of power. The commits after ``6bbb092``
change no input of a layout stage: records, documents, the pending list and ``runs/signoff.csv``, which ``1f1c184``
brought to signoff-11. The clone was then moved to ``1f1c184``, and the release run of the sign-off command, ``make
power-breakdown`` and the clock reports ran on the same layout.

signoff-11: the sign-off command
--------------------------------

::

    PASS  slack        33 of 33 items passed, 238 s
    PASS  ir           2 of 2 items passed, 580 s
    PASS  drc          3 of 3 items passed, 626 s
    PASS  mutants      2 of 2 items passed, 676 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed, the record as well, since the figures of release 1.2 lie within its 2%. Setup slack is +11.5 ps
at SS, from ``u_decode_core.u_flip_unit.r1_metric_state[145]`` to ``r2_metric[29][2]`` in loop stage B, and hold
slack +11.0 ps at FF, on a scan hop into check-array row 31 (release 1.2: +9.7 ps and +9.8 ps). Shift mode has +0.76
ns of setup and +11.0 ps of hold. The static drop is 0.55%, the die 43,668 um2, 67,606 placed cells with 9,027 um2
of cell area (55.8% with the macros), 52,062 cells after synthesis, coverage 100% of lines and 99.6% of branches, and
29 of 30 mutants and 16 of 20 control mutants caught::

    pass all: 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
    pass control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

The clock arrives 430.8 ps after the edge at the registers on average at SS, and the port registers lie within 16.6
ps of that mean as sign-off measures it. The largest slew at a register clock pin is 36.0 ps at TT.

checks-06: the own checks
-------------------------

=================================================  =======================  ============  ============
Check                                              Target                   checks-06     Limit
=================================================  =======================  ============  ============
Shift through every chain                          ``check-scan-shift``     40 pass       40
Chains intact, longest chain                       ``check-gating``         40, 295       40, 400
Flops behind clock gates                           ``check-gating``         99.98%        92%
Control outputs known after reset, RTL, netlist    ``check-outputs-known``  pass, pass    none unknown
Port registers' spread about the mean arrival      ``check-clock``          14.4 ps       41.7 ps
Partial over full load, macros counted             ``check-power``          40.04%        40%
Idle over full load, standard cells                ``check-power``          2.2%          15%
Floorplan, pins, keep-outs, chains, layers         ``check-layout``         0 failed      none
SLVT share of the cells                            ``threshold-mix``        0%            35%
=================================================  =======================  ============  ============

========  ==============  ===============  =============  ============  ==================
Load      Standard cells  of it the clock  Macros, timer  Macros, pins  Whole block
========  ==============  ===============  =============  ============  ==================
Full      19.472 mW       4.393 mW         4.332 mW       2.045 mW      25.848 mW
Partial   7.024 mW        1.765 mW         2.520 mW       0.807 mW      10.350 mW (40.04%)
Idle      0.430 mW        0.263 mW         1.160 mW       0.000 mW      1.590 mW (6.2%)
========  ==============  ===============  =============  ============  ==================

Only the power check fails, on the open row ``power_partial_with_macros``::

    FAIL power_partial_ratio 40.0% of workload with the macros (at most 40%), 36.1% in standard cells, 70.7% with 27.0 mW added for the macros

Against release 1.2 (checks-05), full load fell by 0.062 mW and partial load by 0.032 mW, so the ratio moved from
40.07% to 40.04%. The threshold mix is 92.6% RVT and 7.4% LVT of 67,606 cells. The ECO stage returned 347 of the 371
LVT clock gates::

    Clock gate return: 347 of 371 gates to RVT, 0 of them off the endpoints' worst paths, 1 given back, 16.2 uW of LVT leakage, worst slack 20.0 ps
    Leakage recovery: 13013 cells to RVT in all, worst slack from 47.2 to 20.0 ps

views-07: the hand-off views
----------------------------

Every view was written and read back, and every figure of the Liberty views agrees with flat timing within the
check's 5 ps::

    bm_axis_tready         setup                       -88.4    -88.0    0.4        0.4
    ch_axis_tvalid         setup                       -28.6    -28.6   -0.0        0.0
    tolerance 5.0 ps
    VIEWS PASS

The largest difference is 1.2 ps, on ``bm_axis_tready`` setup at SS (-134.1 against -132.9 ps).

Clock of the release layout
---------------------------

``make clock-report``, midway between early and late arrival at the register clock pins:

=========  ==========  ==========  ==========  ==========  =============  ==============  ===============
Corner     Min (ps)    Max (ps)    Mean (ps)   Skew (ps)   Slew (ps)      Port (ps)       Macros (ps)
=========  ==========  ==========  ==========  ==========  =============  ==============  ===============
SS         399.7       442.1       422.2       42.4        59.6           18.2            416.2 to 439.0
TT         286.1       314.1       301.0       28.0        38.6           11.4            293.5 to 307.6
FF         221.6       242.1       232.4       20.5        29.3           9.6             224.0 to 234.1
=========  ==========  ==========  ==========  ==========  =============  ==============  ===============

``make clock-structure`` reads the worst unit gate enable path at -56.0 ps at global route, before any repair, and
+19.4 ps on the final layout (release 1.2, with the same script: -56.0 and +16.8 ps). ``make clock-trunk`` finds the
tree above the unit gates as in release 1.2, 42 buffers with 241.1 uW at idle and 37 gates with 13.0 uW.

Leakage by class
----------------

``make leakage-classes``, in uW at idle, against release 1.2 (power-11):

=================  =========  ===========  ===========  ===========
Class              LVT cells  Leakage      Release 1.2  LVT cells,
                                                        release 1.2
=================  =========  ===========  ===========  ===========
Flops              491        63.33        62.25        451
Clock gates        24         4.63         18.81        371
Clock buffers      0          4.51         4.51         0
Hold buffers       0          4.86         3.61         0
Logic              4,473      95.74        93.88        4,198
All                4,988      173.05       183.06       5,020
=================  =========  ===========  ===========  ===========

The clock gates' return takes 14.2 uW off. With the 20 ps floor, 40 more flops and 275 more logic cells stay LVT
(3.0 uW), and the 14 ps hold margin makes the ECO stage's repair add 2,639 hold buffers (1.92 uW) instead of 932
(0.68 uW), of the 6,829 on the layout.

power-breakdown: the release layout
-----------------------------------

``make power-breakdown`` on the release layout, in mW::

    Part                              full mW  partial mW  idle mW
    tree buffers, not behind a gate     0.241       0.241    0.241
    unit gates on the always-on tree    0.051       0.031    0.013
    macro leakage                       1.160       1.160    1.160

    Constant part                             mW  nJ per 1728 cycles
    macro leakage                          1.160               1.670
    always-on clock (tree and unit gates)  0.254               0.366
    other standard-cell leakage            0.173               0.249
    idle load, total                       1.590               2.289

    initializing sweep                                                                   3.914

The constant part is 1.590 mW, 10 uW under release 1.2's, all of it in the cells' leakage. The initializing sweep
takes 3.914 nJ above the constant part at partial load (3.93 nJ on release 1.2, power-12), with 0.909 nJ in the
check-array rows and 0.797 nJ in R1's check state.

release-04: the release run
---------------------------

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/ldpc_decoder.toml --release --out build/signoff-release`` took 11 min 38 s on the layout of
signoff-11, with the record at its figures (``1f1c184``). The release bars of the command hold. The project's power
check still fails at 40.04%, so release 1.3 is not signed off on the partial-load target, as ``signoff/pending``
states.

make ci
-------

``.ci/run`` ran on a clean clone of ``1f1c184`` in an environment with only ``PATH`` and an empty ``HOME``::

    check_layout: 0 failed
    make ci took 347 s
    real	5m52.751s

Its mutant check caught 29 of 30 and 16 of 20. The commits after ``1f1c184`` change only documents, records, the
pending list and the pictures.

Not run or not checked
----------------------

* ``make bench-extra`` ran on the RTL of release 1.2 (bench-02), which is the RTL of release 1.3, and not again on
  this build. It runs on the RTL alone, never on the netlist.
* The macro figures rest on the macro's typical-only view and are estimates.
