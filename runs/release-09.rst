release-09: the release build of releases 1.6, 1.7 and 1.8
===========================================================

A clean clone of commit ``77efb38``, with the locked limits copied in (which changed no file, ``LOCK PASS``), ran
``make -k signoff views`` with the default eight threads, end to end in one call. It rebuilt release 1.6's layout
from synthesis to GDS with its own checks and sign-off, made release 1.7's metal-only change on it with its own checks
and sign-off, held both final DEFs to their released sums, built the 1.3 GHz grade from the synthesis of the patched
RTL at 769 ps through GDS with its own checks and sign-off, and wrote and read back the hand-off views of all three
layouts. The run ended with exit status 0 after 7,035 s (1 h 57 min).

Final DEFs
----------

``make release-defs`` (``runs/release-defs.txt``)::

   release 1.6: build/route/ldpc_decoder.def equal (833ce651)
   release 1.7: build/eco-metal/route/ldpc_decoder.def equal (96931d02)
   release-defs: 2 layouts, 0 differ

The grade's final DEF (sha256 daea6aa72d0055fa...) is byte for byte the one of the development build that grade-02
measured, and so are its synthesized netlist and its placed and clock tree DEFs.

=====================  ===========  ===============================================================
Stage                  Time         Note
=====================  ===========  ===============================================================
Release 1.6 stages     774 s        place 49, cts 102, route 120, eco 47, skew 448, finish 8 (after
                                    synthesis, 50,965 cells)
ECO stage              22 s         release 1.7's 15 spares and 35 nets
Grade stages           1,241 s      place 60, cts 110, route 125, eco 80, skew 857, finish 8 (after
                                    synthesis, 50,951 cells, met by 4 ps on its estimate)
=====================  ===========  ===============================================================

signoff-23 and signoff-24: releases 1.6 and 1.7
-----------------------------------------------

.. code-block:: text

   figures: bench_codeword_cycles=864 synth_cells=50956 ... wire_length_um=1.0783e+06 power_mw=48.393 period_ns=0.833
            setup_slack_ns=0.016714 hold_slack_ns=0.002223 timed_endpoints=62467 ...
   SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_codeword_cycles=864 synth_cells=51010 ... wire_length_um=1.0785e+06 power_mw=48.394 period_ns=0.833
            setup_slack_ns=0.016714 hold_slack_ns=0.002223 timed_endpoints=62487 ...
   PASS  frozen       9 of 9 items passed, 338 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ldpc_decoder_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures are release-08's. The sign-off configurations now list the functional mode ahead of the shift mode, in
an included file of their own, which changes no figure. Their own checks (checks-14 and checks-15) pass as in
release-08: partial load 39.5%, idle 1.8%, port registers' spread 20.7 ps, LVT share 12.6%, 40 chains shifted, the
four-state run, gating 99.98%, the layout check and the spare report.

signoff-25: the 1.3 GHz grade
-----------------------------

.. code-block:: text

   PASS  bench        15 of 15 items passed, 58 s
   PASS  equiv        6 of 6 items passed, 156 s
   PASS  coverage     3 of 3 items passed, 157 s
   PASS  slack        33 of 33 items passed, 314 s
   PASS  lvs          7 of 7 items passed, 400 s
   PASS  gatesim      24 of 24 items passed, 418 s
   PASS  power        3 of 3 items passed, 495 s
   PASS  ir           2 of 2 items passed, 689 s
   PASS  drc          3 of 3 items passed, 840 s
   PASS  mutants      2 of 2 items passed, 874 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_codeword_cycles=864 synth_cells=50942 die_area_um2=43668 core_area_um2=41450 cell_area_um2=9082.9
            wire_length_um=1.043e+06 power_mw=51.89 period_ns=0.769 setup_slack_ns=0.012746 hold_slack_ns=0.009031
            timed_endpoints=62652 exceptions=7 excepted_endpoints=4 max_delays_ns=1.602
   SIGNOFF PASS ldpc_decoder_1g3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup is +12.7 ps at SS on ``ch_axis_tvalid`` into the ingress gate's enable and hold +9.0 ps at FF on a scan hop,
the figures of grade-02, with the power runs signed off at the functional clock of 769 ps now that the functional
mode comes first. The bench's 12 runs pass on the patched RTL and in gate simulation of the grade's netlist,
coverage is 100% of lines and 99.6% of branches, mutants 29 of 30 and 16 of 20, the static drop 0.71% with 3.25 mW
added to each macro, and the record check holds the figures to the grade's rows of ``runs/signoff.csv``, written by
the ``--record`` run on grade-02's layout.

checks-16: the own checks on the grade's layout at 1.3 GHz
----------------------------------------------------------

.. code-block:: text

   scan chains: 40 of 40 chains intact, longest 295 flops, 11771 of 11771 flops chained, spare flops: 120, in no chain
   SCAN PASS 40 chains, longest 295 flops, 327 shift cycles
   rtl: KNOWN PASS 3035 cycles checked, 2 status beats
   netlist: KNOWN PASS 3035 cycles checked, 2 status beats
   clock gating: 11769 of 11771 flops behind 424 clock gates (99.98%), 2 on the clock port, spare flops: 120, not gated
   power workload standard cells  21.302 mW (... clock 4.836), macros 6.810 mW (4.596 from the timer, 2.215 on the bus pins)
   power partial  standard cells   7.653 mW (... clock 1.884), macros 3.507 mW (2.633 from the timer, 0.874 on the bus pins)
   power idle     standard cells   0.430 mW (... clock 0.186), macros 1.160 mW (1.160 from the timer, 0.000 on the bus pins)
   PASS power_partial_ratio 39.7% of workload with the macros (at most 40%), 35.9% in standard cells, ...
   PASS power_idle_ratio 2.0% of workload in standard cells (at most 15%), 5.7% with the macros, ...
   clock: 11771 registers, insertion delay 378.5 to 430.4 ps, mean 405.2 ps, skew 51.9 ps
   PASS clock_port_spread 26.8 ps at u_bm_egress.entry_data[36]$_DFF_P_/CLK over 208 port registers, at most 38.5 ps (5% of the period)
   threshold mix: RVT 51823 (74.6%), LVT 17640 (25.4%), SLVT 0 (0.0%) of 69463 cells
   check_layout: 0 failed
   spares: 1020 cells in 60 groups, plan 60 groups of 17 on a grid of 20 columns 20.36 um apart and 3 rows
   spares: 0 failed

The power runs took the bench's activity at 769 ps (``+period_ns=0.769``), the four-state run its clock at 769 ps,
and the clock check its limit from the grade's constraints. The spare report checks the grade's 1,020 spares as idle,
since the metal change of ``eco/`` belongs to release 1.7. Every own check passed.

Views
-----

``make views`` wrote and read back the views of the three layouts, each corner in a session of its own, and compared
the abstracts of releases 1.7 and 1.8 with release 1.6's::

   VIEWS PASS                                            (views-16, release 1.6, worst difference 1.3 ps)
   VIEWS PASS                                            (views-17, release 1.7, worst difference 1.3 ps)
   PASS outline: SIZE 411.534 BY 106.11, ORIGIN 0 0
   PASS pins: 191 of 191 equal, with 227 shapes
   VIEWS PASS                                            (views-18, the grade, worst difference 1.4 ps)
   PASS outline: SIZE 411.534 BY 106.11, ORIGIN 0 0
   PASS pins: 191 of 191 equal, with 227 shapes
   exit 0 after 7035 s

The grade's Liberty views agree with flat timing of its netlist and SPEF at 769 ps within 1.4 ps at every port
(``bm_axis_tdata``'s late clock-to-output at SS), against the check's 5 ps, and its GDS, abstract, netlist and
SPEF read back. Its views lie in ``build/1g3/views/``.

The grade's release run and reports
-----------------------------------

``signoff run signoff/ldpc_decoder_1g3.toml --release --out build/signoff-1g3-release`` ran in the same clone once
the build had ended, beside the view checks' last minutes, and passed in 14 min 48 s::

   PASS  coverage     3 of 3 items passed, 102 s
   PASS  slack        33 of 33 items passed, 295 s
   PASS  power        3 of 3 items passed, 461 s
   PASS  drc          3 of 3 items passed, 796 s
   PASS  mutants      2 of 2 items passed, 836 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ldpc_decoder_1g3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 13 mutants made by hand on release 1.7's dropped-write logic ran with the grade's design file and clock
(``MUTANT_DESIGN=grade/design.json MUTANT_PERIOD_NS=0.769 bash tests/eco_mutants/run.sh``) in 3 min 46 s::

   unchanged copy: every run passes
   address_bit_7_only: caught by 3 runs
   ...
   without_write_strobe: caught by 12 runs
   13 mutants, 0 not caught

``make grade-port-slack`` and ``make grade-path-classes`` on the grade's sign-off parasitics gave the port slacks of
the integration notes and grade-02's path classes, figure for figure. No endpoint fails, and the least margins are
the ingress gate's enable (+12.7 ps setup) and a scan hop (+9.0 ps hold).

``make grade-power-breakdown`` split the grade's power at 769 ps by unit, clock part and macro pin in 16 min 8 s,
and its totals equal the power check's (28.112, 11.160 and 1.590 mW with the macros' bus pins)::

   Part                              full mW  partial mW  idle mW  full %  partial %  idle %
   flip unit                           5.576       1.743    0.145    21.5       16.9     9.1
   check array                         1.898       0.640    0.033     7.3        6.2     2.1
   bit store                           1.912       0.749    0.026     7.4        7.3     1.7
   tree buffers, not behind a gate     0.161       0.161    0.161     0.6        1.6    10.1
   buffers below gates                 4.009       1.433    0.005    15.5       13.9     0.3
   flop clock pins                     4.923       1.704    0.003    19.0       16.6     0.2
   macro clock pin                     3.397       1.455    0.000    13.1       14.1     0.0
   macro leakage                       1.160       1.160    1.160     4.5       11.3    73.0
   total with these                   28.112      11.160    1.590

The macros' leakage, which counts at every load, is the largest part that raises the partial-load ratio (36.9%
without it), and the flip unit the largest that lowers it (42.0% without it).

Before and after
----------------

The grade against release 1.7, both from this build (the grade's paths by class are in grade-02).

=========================================  ==========================================================  ===========================================================
Figure                                     Release 1.7 (833 ps)                                        Release 1.8 grade (769 ps)
=========================================  ==========================================================  ===========================================================
Setup at SS, sign-off                      +16.7 ps, macro 8's read data into the drain (an estimate)  +12.7 ps, ``ch_axis_tvalid`` into the ingress gate's enable
Hold at FF, sign-off                       +2.2 ps, a scan hop in the check array                      +9.0 ps, a scan hop in the flip unit
Channel port, worst setup and hold         +18.1 ps (``tvalid``), +19.0 ps (``tlast``)                 +12.7 ps (``tvalid``), +18.3 ps (``tdata``)
Buffer-manager port, worst setup and hold  +64.3 ps (``tuser``), +29.3 ps (``tready``)                 +68.3 ps (``tuser``), +20.3 ps (``tready``)
Full load, cells and macros                26.525 mW                                                   28.112 mW
Partial load                               10.489 mW, 39.5%                                            11.160 mW, 39.7%
Idle, standard cells                       0.359 mW, 1.8%                                              0.430 mW, 2.0%
Cell leakage at SS, full / partial / idle  163 / 177 / 200 uW                                          202 / 220 / 251 uW
Threshold mix                              87.4% RVT, 12.6% LVT, no SLVT                               74.6% RVT, 25.4% LVT, no SLVT
Cells synthesized, placed                  51,010, 68,132                                              50,942, 69,463
Wire                                       1,078,511 um                                                1,043,035 um
Clock at the registers, SS                 387.0 to 444.6 ps, skew 57.5 ps                             378.5 to 430.4 ps, skew 51.9 ps
Port registers' spread                     20.7 ps of 41.7                                             26.8 ps of 38.5
Hold cells of the ECO stage                740                                                         2,764
Static IR drop                             0.58%                                                       0.71%
=========================================  ==========================================================  ===========================================================

The grade gives up 4.0 ps of the 1.2 GHz part's setup margin and gains 6.8 ps of hold. Its synthesis at 769 ps with
LVT offered placed twice as many LVT cells, which, with 2,024 more hold cells of the ECO stage, add 39 to 51 uW of
leakage. Full and partial load rise with the clock and the leakage, and partial load keeps 0.085 mW under 40%
(release 1.7: 0.121 mW). The port slacks come from ``make port-slack`` on release 1.7's sign-off parasitics
(integration notes, release-08's figures) and from ``make grade-port-slack`` on the grade's.

``make ci``
-----------

A clean clone of ``77efb38`` ran ``.ci/run`` with only ``PATH`` and an empty ``HOME``, beside the release build. It
passed in 12 min 38 s (``make ci took 753 s``), the equivalence proof of the placed netlist against the RTL among
its steps::

   PASS  mutants      2 of 2 items passed, 174 s
   PASS  placement    2 of 2 items passed, 9 s
   wrap: BENCH PASS, exit 0 (48 s)     (the patched bench)
   wrap: BENCH PASS, exit 0 (52 s)
   make ci took 753 s

Not run or not checked
----------------------

* The macro's setup and hold checks are not derated in either grade's constraints (finding J1); the grade's margins
  to the derated checks come from the project's path report on grade-02, not from sign-off.
* Release 1.5's ECO release run stays not run (release-06).
