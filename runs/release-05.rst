release-05: the release build and runs of release 1.4
=====================================================

A clean clone of commit ``0069e7b``, with the locked limits copied in (which changed no file, ``LOCK PASS``), ran
``make -k signoff views`` with the default eight threads in 43 min 1 s. It rebuilt the block from synthesis to GDS,
ran the project's own checks, the whole sign-off command and the hand-off views, as the sections below record under
their run names, and ended without an error. The layout is the one of run S6 in skew-01, which the build repeated
move for move: the same tree stage, the same 9 moves searched and 6 kept, and the same sign-off slack. The layout
stages took 1 to 105 s each, except the skew stage (748 s). The commit after ``0069e7b`` that the release run used,
``61a2dd6``, brings ``runs/signoff.csv`` to signoff-12 and empties the pending list, and changes no input of a layout
stage. The clone was moved to it, and the release run of the sign-off command, ``make power-breakdown`` and the
reports below ran on the same layout.

signoff-12: the sign-off command
--------------------------------

::

    PASS  slack        33 of 33 items passed, 284 s
    PASS  ir           2 of 2 items passed, 708 s
    PASS  drc          3 of 3 items passed, 751 s
    PASS  mutants      2 of 2 items passed, 806 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_codeword_cycles=864 synth_cells=52062 die_area_um2=43668 core_area_um2=41450 cell_area_um2=9022.9 wire_length_um=1.0556e+06 power_mw=47.715 period_ns=0.833 setup_slack_ns=0.019144 hold_slack_ns=0.00955 timed_endpoints=62689 exceptions=7 excepted_endpoints=4 max_delays_ns=0.833
    SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed, the record as well. Setup slack is +19.1 ps at SS and hold slack +9.55 ps at FF (release 1.3:
+11.5 and +11.0 ps). The worst paths, from sign-off's reports and, for the macro pins, from OpenROAD's extraction and
timer at one corner as sign-off runs them:

==================  ==========  ============================================================  ==================
Check               Slack       Path                                                          At a macro pin
==================  ==========  ============================================================  ==================
Setup, SS           +19.1 ps    ``u_decode_core.u_flip_unit.r2_bits[65]`` to                  no
                                ``update_state[5]`` (flip unit, update stage)
Setup, SS, next     +20.0 ps    ``ch_axis_tvalid`` to the channel ingress's main gate          no
Setup, SS           +20.9 ps    ``r1_metric_state[15]`` to ``r2_metric[3][3]`` (loop stage B)  no
Setup, SS, macro    +25.2 ps    macro 8's ``rd_out[121]`` to ``u_bit_store.load_read_data``    yes, an estimate
out
Setup, SS, macro    +21.5 ps    ``u_decode_core.u_sequencer.read_bank[0]`` to macro 7's        yes, an estimate
in                              ``addr_in[1]``
Setup, TT and FF    +100.1,     macro 7's ``rd_out[145]`` to ``decode_read_data[145]``         yes, an estimate
                    +130.8 ps
Hold, FF            +9.55 ps    ``u_decode_core.u_flip_unit.update_bits[112]`` to the scan     no
                                input of ``odd_bits[112]``
Hold, FF, macro in  +12.3 ps    ``u_decode_core.odd_bits[125]`` to macro 3's ``wd_in[253]``    yes, an estimate
==================  ==========  ============================================================  ==================

Shift mode has +0.76 ns of setup and +9.55 ps of hold. The static drop is 0.56% (VSS; 0.55% on VDD), the die
43,668 um2, 68,063 placed cells with 9,023 um2 of cell area (55.8% with the macros), 52,062 cells after synthesis,
coverage 100% of lines and 99.6% of branches, and 28 of 30 mutants and 16 of 20 control mutants caught::

    pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    pass control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

The all draw gave 28 of 30 here, where release 1.3's gave 29: the proof that sets aside an equivalent mutant needs
nearly all of its CPU limit, so the machine's load decides it (U7 of the design review, mutants-01). The clock
arrives 418.5 ps after the edge at the registers on average at SS, and the port registers lie within 15.3 ps of
that mean as sign-off measures it. The largest slew at a register clock pin is 35.7 ps at TT.

checks-07: the own checks
-------------------------

=================================================  =======================  ============  ============
Check                                              Target                   checks-07     Limit
=================================================  =======================  ============  ============
Shift through every chain                          ``check-scan-shift``     40 pass       40
Chains intact, longest chain                       ``check-gating``         40, 295       40, 400
Flops behind clock gates                           ``check-gating``         99.98%        92%
Control outputs known after reset, RTL, netlist    ``check-outputs-known``  pass, pass    none unknown
Port registers' spread about the mean arrival      ``check-clock``          15.3 ps       41.7 ps
Partial over full load, macros counted             ``check-power``          39.89%        40%
Idle over full load, standard cells                ``check-power``          1.8%          15%
Floorplan, pins, keep-outs, chains, layers         ``check-layout``         0 failed      none
SLVT share of the cells                            ``threshold-mix``        0%            35%
=================================================  =======================  ============  ============

========  ==============  ===============  =============  ============  ==================
Load      Standard cells  of it the clock  Macros, timer  Macros, pins  Whole block
========  ==============  ===============  =============  ============  ==================
Full      19.319 mW       4.311 mW         4.332 mW       2.045 mW      25.695 mW
Partial   6.923 mW        1.681 mW         2.520 mW       0.807 mW      10.249 mW (39.89%)
Idle      0.350 mW        0.175 mW         1.160 mW       0.000 mW      1.510 mW (5.9%)
========  ==============  ===============  =============  ============  ==================

Every own check passes::

    PASS power_partial_ratio 39.9% of workload with the macros (at most 40%), 35.8% in standard cells, 70.7% with 27.0 mW added for the macros
    PASS clock_port_spread 15.3 ps at u_bm_egress.entry_valid[1]$_DFF_P_/CLK over 208 port registers, at most 41.7 ps (5% of the period)

Partial load takes 10.249 of 25.695 mW, 0.029 mW (0.11 points) under 40%. Against release 1.3 (checks-06), full
load fell by 0.153 mW and partial load by 0.101 mW. The threshold mix is 90.5% RVT and 9.5% LVT of 68,063 cells.
The ECO stage returned 348 of the 371 LVT clock gates and 9,039 cells in all, against 13,013 in release 1.3::

    Clock gate return: 348 of 371 gates to RVT, 0 of them off the endpoints' worst paths, 0 given back, 16.4 uW of LVT leakage, worst slack 20.0 ps
    Leakage recovery: 9039 cells to RVT in all, worst slack from 19.5 to 20.0 ps

views-08: the hand-off views
----------------------------

Every view was written and read back, and every figure of the Liberty views agrees with flat timing within the
check's 5 ps::

    bm_axis_tdata[*]       clock-to-output, late       791.9    792.8    1.0        1.4
    tolerance 5.0 ps
    VIEWS PASS

The largest difference is 1.4 ps, on one bit of ``bm_axis_tdata``'s late clock-to-output at SS.

Clock of the release layout
---------------------------

``make clock-report``, midway between early and late arrival at the register clock pins, on the flow's extracted
wires:

=========  ==========  ==========  ==========  ==========  =============  ==============  ===============
Corner     Min (ps)    Max (ps)    Mean (ps)   Skew (ps)   Slew (ps)      Port (ps)       Macros (ps)
=========  ==========  ==========  ==========  ==========  =============  ==============  ===============
SS         392.3       450.2       411.8       57.8        58.8           16.9            417.2 to 454.7
TT         282.2       315.2       294.7       33.0        38.1           11.0            293.3 to 316.8
FF         217.5       239.4       228.4       21.9        29.3           10.9            222.6 to 238.3
=========  ==========  ==========  ==========  ==========  =============  ==============  ===============

The tree holds 521 buffers and 443 clock gates, copies included. ``make clock-structure`` reads the worst unit gate
enable path at -44.2 ps at global route, before any repair (``u_bit_store.u_load_data_gate``), and +18.3 ps on the
final layout, and the macro clock pins at 540.5 to 572.2 ps late at SS on global routes and 452.3 to 493.0 ps on the
final layout.

Before and after
----------------

Release 1.3 is release-04's build. Its clock above the gates at partial and full load came from
``scripts/clock_trunk.tcl``, the script of ``make clock-trunk``, run on that build's layout with the partial and full
runs of its power check, since its Makefile had no ``CLOCK_TRUNK_LOAD``. The chains below the gates come from
``make clock-chains`` on this build's power breakdown; release 1.3 has no such chains.

==================================================  ====================  ====================
Figure                                              Release 1.3           Release 1.4
==================================================  ====================  ====================
Clock above the unit gates, idle (buffers and        254.1 uW (241.1 and   166.2 uW (152.8 and
gates on them, ``make clock-trunk``)                 13.0)                 13.4)
Clock above the unit gates, partial load             271.6 uW              185.5 uW
Clock above the unit gates, full load                291.6 uW              207.3 uW
Of it in the delay chains above the gates (41        none                  43.4 uW at every load
cells)
Delay chains below the gates (66 cells), idle,       none                  0.2, 5.6, 10.1 uW
partial, full
Insertion delay at SS: mean, earliest, latest        422.2, 399.7,         411.8, 392.3,
register                                             442.1 ps              450.2 ps
Skew at SS                                           42.4 ps               57.8 ps
Insertion delay at FF: mean, earliest, latest        232.4, 221.6,         228.4, 217.5,
register                                             242.1 ps              239.4 ps
Skew at FF                                           20.5 ps               21.9 ps
Macro clock pins at SS (clock report)                416.2 to 439.0 ps     417.2 to 454.7 ps
Macro clock pins, late at SS, global route and       529.2 to 557.0,       540.5 to 572.2,
final (``make clock-structure``)                     447.0 to 473.1 ps     452.3 to 493.0 ps
Port registers' spread (``check-clock``)             14.4 ps               15.3 ps
Worst unit gate enable, global route and final       -56.0, +19.4 ps       -44.2, +18.3 ps
Cell leakage at idle (``make leakage-classes``)      173.05 uW             180.85 uW
Partial over full load, and its margin under 40%     40.04%, -0.04 points  39.89%, +0.11 points
                                                                           (0.029 mW)
Sign-off setup and hold                              +11.5, +11.0 ps       +19.1, +9.55 ps
==================================================  ====================  ====================

``make clock-chains`` is new. It failed, as it should, on a per-instance file cut to its first 100 lines.

The clock above the gates falls by 88, 86 and 84 uW at idle, partial and full load, and the chains below the gates
add up to 10 uW at full load. Skew at SS grew by 15 ps, the latest register 8 ps later and the earliest 7 ps earlier;
which sinks set the two ends was not analysed.

Leakage by class
----------------

``make leakage-classes``, in uW at idle, against release 1.3 (release-04):

=================  =========  ===========  ===========  ===========
Class              LVT cells  Leakage      Release 1.3  LVT cells,
                                                        release 1.3
=================  =========  ===========  ===========  ===========
Flops              478        62.17        63.33        491
Clock gates        23         4.48         4.63         24
Clock buffers      7          4.78         4.51         0
Hold buffers       1          5.02         4.86         0
Logic              5,950      104.40       95.74        4,473
All                6,459      180.85       173.05       4,988
=================  =========  ===========  ===========  ===========

Leakage rose by 7.8 uW, 8.7 uW of it in LVT logic. The ECO stage returned 9,039 cells to RVT against 13,013 in
release 1.3: it starts from less setup on this layout (+18.3 ps after its repair, where the leakage return stops at
20 ps), so fewer cells have room. The 6 skew moves and the finer step of the reset synchronizer are the 7 LVT clock
buffers (0.20 uW). The leakage counts at every load, so it raises partial and full load alike.

power-breakdown: the release layout
-----------------------------------

``make power-breakdown`` on the release layout, in mW::

    Part                              full mW  partial mW  idle mW
    tree buffers, not behind a gate     0.153       0.153    0.153
    unit gates on the always-on tree    0.054       0.033    0.013
    buffers below gates                 3.595       1.281    0.005
    macro leakage                       1.160       1.160    1.160

    Constant part                             mW  nJ per 1728 cycles
    macro leakage                          1.160               1.670
    always-on clock (tree and unit gates)  0.166               0.239
    other standard-cell leakage            0.181               0.260
    idle load, total                       1.510               2.173

    initializing sweep                                                                   3.901

The constant part is 1.510 mW, 80 uW under release 1.3's: the always-on clock fell by 88 uW and the cells' other
leakage rose by 8 uW. The breakdown's row "clock tree above the gates" in its table of energy by window reads 0.000
in every window, since that part runs alike in every cycle and so has no energy above idle.

Extraction
----------

``make extraction-compare`` on the release layout::

    extraction openroad: worst setup slack 17.2 ps
    extraction openroad: worst hold slack 9.5 ps
    extraction router: worst setup slack 9.6 ps
    extraction router: worst hold slack 10.5 ps
    compare setup: 300 endpoints, the router's own extraction reads -7.7 ps better on the median, -21.4 to 21.9 ps
    compare hold: 300 endpoints, the router's own extraction reads 0.9 ps better on the median, -2.1 to 4.1 ps

On this layout the router's own extraction reads the worst setup path 7.6 ps worse than OpenROAD's (+9.6 against
+17.2 ps), where on layout G of power-13 it read it 11.1 ps better: the two differ by net, in both directions, by up
to 22 ps over the 300 worst endpoints. Sign-off read +19.1 ps.

release-05: the release run
---------------------------

::

    PASS  mutants      2 of 2 items passed, 917 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/ldpc_decoder.toml --release --out build/signoff-release`` took 15 min 33 s on the layout of
signoff-12, with the record at its figures (``61a2dd6``), while the reports above ran beside it. The release bars
of the command hold, its mutant check caught 28 of 30 and 16 of 20, and every own check passes, so release 1.4 is
signed off on every target of the specification.

make ci
-------

``.ci/run`` ran on a clean clone of ``3d2d6d8``, the commit of ``make clock-chains``, in an environment with only
``PATH`` and an empty ``HOME``::

    check_layout: 0 failed
    make ci took 445 s
    real	7m29.910s

Its mutant check caught 29 of 30 (3 others proved equivalent) and 16 of 20, where the release build caught 28 of 30
with 1 proved equivalent; the figure moves between runs as finding U7 of the design review describes, and the
cause of this pair of runs was not analysed. The commits after ``3d2d6d8`` change only documents, records and the
pictures.

Not run or not checked
----------------------

* ``make bench-extra`` ran on the RTL of release 1.2 (bench-02), which is the RTL of releases 1.3 and 1.4, and not
  again on this build.
* The macro figures rest on the macro's typical-only view and are estimates.
* The partial-load margin is 0.029 mW. No run measured how it moves with the placement's draw.
