release-03: the release build and runs of release 1.2
=====================================================

A clean clone of commit ``cdec84f``, with the locked limits copied in (which changed no file), ran ``make -k signoff
views`` with the default eight threads in 34 min 51 s. It rebuilt the block from synthesis to GDS, ran the project's
own checks, the whole sign-off command and the hand-off views, as the sections below record under their run names.
The commits after ``cdec84f`` change no input of a layout stage: records and documents, the platform's default
location in the Makefile (``540cc1c``, which the build took from the environment), a ``threshold-paths`` target
(``eb56eb2``) and the view check's rule for unloaded nets (``ba8689a``). The record of ``runs/signoff.csv`` was then
brought to signoff-10 (``e085af1``), the clone was updated to that commit, the view check ran again, and the release
run of the sign-off command and ``make power-breakdown`` ran on the same layout.

signoff-10: the sign-off command
--------------------------------

::

    PASS  slack        33 of 33 items passed, 271 s
    PASS  drc          3 of 3 items passed, 1154 s
    PASS  mutants      2 of 2 items passed, 1218 s
    FAIL  record       14 of 16 items passed, 0 s
            fail power_mw: 47.905, recorded as 48.974 (within 0.979)
            fail synth_cells: 52062, recorded as 49636 (within 993)
    SIGNOFF FAIL ldpc_decoder (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed but the record, which still held release 1.1's figures. Setup slack is +9.7 ps at SS, from
``u_flip_unit.r1_metric_state[67]`` to ``r2_metric_step[13][4]`` in loop stage B, and hold slack +9.8 ps at FF, on a
scan hop in the flip unit (release 1.1: +3.5 ps and +6.9 ps). Shift mode has +0.76 ns of setup. The static drop is
0.55%, the die 43,668 um2, 65,899 placed cells with 8,928 um2 of cell area (55.6% with the macros), 52,062 cells after
synthesis, coverage 100% of lines and 99.6% of branches, and 29 of 30 mutants and 16 of 20 control mutants caught::

    pass all: 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
    pass control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

The clock arrives 425.4 ps after the edge at the registers on average at SS, with 38.9 ps of skew and 14.3 ps of port
register skew in the functional mode as sign-off measures it.

checks-05: the own checks
-------------------------

=================================================  =======================  ============  ============
Check                                              Target                   checks-05     Limit
=================================================  =======================  ============  ============
Shift through every chain                          ``check-scan-shift``     40 pass       40
Chains intact, longest chain                       ``check-gating``         40, 295       40, 400
Flops behind clock gates                           ``check-gating``         99.98%        92%
Control outputs known after reset, RTL, netlist    ``check-outputs-known``  pass, pass    none unknown
Port registers' spread about the mean arrival      ``check-clock``          14.3 ps       41.7 ps
Partial over full load, macros counted             ``check-power``          40.1%         40%
Idle over full load, standard cells                ``check-power``          2.3%          15%
Floorplan, pins, keep-outs, chains, layers         ``check-layout``         0 failed      none
SLVT share of the cells                            ``threshold-mix``        0%            35%
=================================================  =======================  ============  ============

========  ==============  ===============  =============  ============  ==================
Load      Standard cells  of it the clock  Macros, timer  Macros, pins  Whole block
========  ==============  ===============  =============  ============  ==================
Full      19.53 mW        4.48 mW          4.33 mW        2.05 mW       25.91 mW
Partial   7.06 mW         1.81 mW          2.52 mW        0.81 mW       10.38 mW (40.1%)
Idle      0.44 mW         0.28 mW          1.16 mW        0.00 mW       1.60 mW (6.2%)
========  ==============  ===============  =============  ============  ==================

Only the power check fails, on the open row ``power_partial_with_macros``, at 40.07% (10.382 of 25.910 mW)::

    FAIL power_partial_ratio 40.1% of workload with the macros (at most 40%), 36.1% in standard cells, 70.7% with 27.0 mW added for the macros

The macro columns rest on the macro's typical-only view and are estimates. The threshold mix is 92.4% RVT and 7.6%
LVT of the 65,899 placed cells. The clock tree has 486 buffers and 443 clock gates, copies included (``make
clock-report``).

views-06: the hand-off views
----------------------------

Every view was written and read back: the abstract (411.534 x 106.110 um, 189 pins equal to the netlist's ports, with
the spans of release 1.1, 19 straps of each supply on M9), the netlist (69,258 instances), the SPEF of both corners and
the GDS (297 cells). Every figure of the Liberty views agrees with flat timing within 1.5 ps, ``ch_axis_tlast`` within
0.3 ps at SS. In the release build the check failed on its SPEF rule::

    FAIL ldpc_decoder_slow.spef: 0 warnings of the reader, 14 drivers unannotated, 0 partly
    FAIL ldpc_decoder_fast.spef: 0 warnings of the reader, 14 drivers unannotated, 0 partly

The 14 drivers are ``CON`` outputs of full adders whose carry synthesis left unused, on nets without a load, which
have no wire and no SPEF entry. The rule now counts only drivers whose net has a load (``ba8689a``). It was seen to
fail on a copy of the slow SPEF with one loaded net taken out (``1 drivers unannotated``, ``VIEWS FAIL``), and on the
release views it gives::

    ldpc_decoder_slow.spef: every net matched and every driven net annotated
    tolerance 5.0 ps
    VIEWS PASS

The cause of release 1.1's 6.3 ps at ``ch_axis_tlast`` was not found (views-05). On this layout the input's first
cell is a BUFx3 that drives three loads with a 150 ps edge, and the two timers agree.

Clock of the release layout
---------------------------

``make clock-report``, midway between early and late arrival at the register clock pins:

=========  ==========  ==========  ==========  ==========  =============  ==============  ===============
Corner     Min (ps)    Max (ps)    Mean (ps)   Skew (ps)   Slew (ps)      Port (ps)       Macros (ps)
=========  ==========  ==========  ==========  ==========  =============  ==============  ===============
SS         399.8       441.4       416.6       41.6        48.8           15.8            409.9 to 434.9
TT         286.2       310.5       297.8       24.3        33.9           8.0             293.5 to 304.2
FF         221.7       238.9       230.5       17.2        29.2           7.6             223.9 to 234.1
=========  ==========  ==========  ==========  ==========  =============  ==============  ===============

``make clock-structure`` reads the worst unit gate enable path at -39.8 ps at global route, before any repair, and
+16.8 ps on the final layout, with the macro clock pins at 514.1 to 560.2 ps at global route against a register mean
of 520.9 ps.

power-breakdown: the release layout
-----------------------------------

``make power-breakdown`` on the release layout, in mW::

    Part                              full mW  partial mW  idle mW
    tree buffers, not behind a gate     0.241       0.241    0.241
    unit gates on the always-on tree    0.051       0.031    0.013
    macro clock pin                     3.136       1.343    0.000
    macro leakage                       1.160       1.160    1.160
    macro write data, not in total      1.969       0.775    0.000

    Constant part                             mW  nJ per 1728 cycles
    macro leakage                          1.160               1.670
    always-on clock (tree and unit gates)  0.254               0.366
    other standard-cell leakage            0.183               0.263
    idle load, total                       1.600               2.303

    ratio = (C + E1) / (C + 2 x E2) = 40.1%
    a constant saving of 1 mW changes it by -2.51 points; 0.05 mW reach 40%

Against release 1.1 (power-10), the clock above the unit gates fell from 0.874, 0.780 and 0.675 mW at full, partial
and idle load to 0.292, 0.272 and 0.254 mW, and the other cell leakage from 0.266 to 0.183 mW. The constant part is
1.600 mW, 72.5% of it the macros' leakage. The ratio would reach 40% with 0.05 mW less of it, or 0.21 nJ less per
codeword in a phase that both loads run.

release-03: the release run
---------------------------

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/ldpc_decoder.toml --release --out build/signoff-release`` took 11 min 39 s on the layout of
signoff-10, with the record at its figures. The release bars of the command hold. The project's power check still
fails at 40.1%, so release 1.2 is not signed off on the partial-load target, as ``signoff/pending`` states. The view
check passes, and ``views_liberty_match`` is closed.

make ci
-------

``.ci/run`` ran on a clean clone of ``e085af1``, the last commit that changes a file that a build or check reads, in an
environment with only ``PATH`` and an empty ``HOME``, on eleven cores::

    check_layout: 0 failed
    make ci took 376 s
    real	6m18.376s

Its mutant check caught 29 of 30 and 16 of 20. An earlier run on ``90b8eb5`` took 8 min 6 s on seven cores (``make
ci`` 483 s). A first try on ``cdec84f`` in that environment stopped at the floorplan, which found no platform
(``/platforms/asap7/lef/asap7_tech_1x_201209.lef does not exist``): the layout rules took ``FLOW_HOME`` before the
synthesis include set its default, so they worked only where the environment named it. ``540cc1c`` sets the default
first. The commits after ``e085af1`` change only documents, records, the pending list and the pictures.
