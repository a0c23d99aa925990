release-06: the release build and runs of release 1.5
=====================================================

A clean clone of commit ``2123176``, with the locked limits copied in (which changed no file, ``LOCK PASS``), ran
``make -k signoff views`` with the default eight threads in 69 min 35 s and ended without an error. It rebuilt release
1.4's layout from synthesis to GDS, ran the project's own checks and the whole sign-off of ``ldpc_decoder`` on it,
then applied the patches of ``eco/``, synthesized the patched RTL, ran the ECO stage on release 1.4's final database,
ran the own checks and the whole sign-off of ``ldpc_decoder_eco`` on the ECO's layout, and wrote and read back the
hand-off views of both layouts. The commits after ``2123176`` change only documents and records. Release 1.4's
final DEF and the ECO's DEF are byte for byte those of the main checkout's build from which eco-01 was measured.

Layout stages
-------------

=====================  ===========  ===============================================================
Stage                  Time         Note
=====================  ===========  ===============================================================
Release 1.4 stages     1,045 s      floorplan 1, scan 1, grid 0, place 36, cts 92, route 91, eco 51,
                                    skew 764, finish 9 (after synthesis)
Patched copy           under 1 s
Patched synthesis      48 s         50,956 cells (release 1.4: 52,062)
Cones of the change    10 s         17 pins, 32 gates, 23 nets of the layout taken
ECO stage              44 s         41 cells added, 19 removed, 0 moved
ECO's GDS              9 s
=====================  ===========  ===============================================================

So the ECO takes under two minutes from the patches to the GDS, against 43 min 1 s for release 1.4's clean build
(release-05).

signoff-13: ``ldpc_decoder`` on the rebuilt release 1.4 layout
----------------------------------------------------------------

::

    figures: bench_codeword_cycles=864 synth_cells=52062 die_area_um2=43668 core_area_um2=41450 cell_area_um2=9022.9 wire_length_um=1.0556e+06 power_mw=47.715 period_ns=0.833 setup_slack_ns=0.019144 hold_slack_ns=0.00955 timed_endpoints=62689 exceptions=7 excepted_endpoints=4 max_delays_ns=0.833
    SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are release-05's: setup +19.1 ps, hold +9.55 ps, mutants 28 of 30 and 16 of 20, the record within its
bars. The own checks (checks-08) pass as in release-05: partial load 39.9%, idle 1.8%, port registers' spread 15.3 ps,
LVT share 9.5%, 40 chains shifted.

signoff-14: ``ldpc_decoder_eco`` on the ECO's layout
----------------------------------------------------

::

    PASS  frozen       7 of 7 items passed
    PASS  goals        7 of 7 items passed: cells_moved 0, cells_resized 0, cells_removed 19 (at most 19),
                       cells_added 41 (at most 42), nets_rerouted 141 (at most 146)
    figures: bench_codeword_cycles=864 synth_cells=50956 die_area_um2=43668 core_area_um2=41450 cell_area_um2=9024.4 wire_length_um=1.0562e+06 power_mw=47.717 period_ns=0.833 setup_slack_ns=0.018423 hold_slack_ns=0.009563 timed_endpoints=62689 exceptions=7 excepted_endpoints=4 max_delays_ns=0.833
    SIGNOFF PASS ldpc_decoder_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Equivalence proves the ECO's netlist against the patched synthesis and the RTL check against the patched RTL.
Coverage is 757 of 757 lines and 233 of 234 branches, and mutants 29 of 30 and 16 of 20. The own checks on the ECO's
layout (checks-09) pass: partial load 39.9% and idle 1.8%, port registers' spread 15.5 ps, LVT share 9.5%, clock
gating 99.98% with 40 chains of at most 295 flops, all 40 shifted, outputs known after reset on the RTL and the
netlist.

views-09 and views-10: the hand-off views
-----------------------------------------

``make views`` wrote release 1.4's views under ``build/views/`` (views-09) and the ECO's under
``build/eco-layout/views/`` (views-10), and the view check read each back: VIEWS PASS for both, every Liberty figure
within the check's 5 ps of flat timing.

Release runs of the sign-off command
------------------------------------

``signoff run signoff/ldpc_decoder.toml --release`` on the same build: SIGNOFF PASS, 29 passed, in 13 min 18 s::

    SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/ldpc_decoder_eco.toml --release`` was started on the same build after it and had not finished
when the session that ran it ended, so it gave no verdict. It was not run again: the locked files now hold release
1.6's base, so the lock check can no longer pass on release 1.5's checkout, and the release run of
``ldpc_decoder_eco`` stays not run. The whole run of ``ldpc_decoder_eco`` above (signoff-14) gave SIGNOFF PASS,
every check passed, the record among them.

Power breakdown of the ECO's layout
-----------------------------------

``make eco-power-breakdown`` (884 s)::

    C = idle power x 1728 cycles = 2.174 nJ
    E1 = energy of one codeword at one pass above C = 11.420 nJ
    E2 = energy of one codeword at two passes above C = 15.937 nJ
    ratio = (C + E1) / (C + 2 x E2) = 39.9%
    -0.03 mW reach 40%

make ci on a clean clone
------------------------

``.ci/run`` with only ``PATH`` and an empty ``HOME`` on a clean clone of ``2123176`` passed in 637 s (``make ci``
633 s): the base bench checks (mutants 29 of 30 and 16 of 20), placement, equivalence and the early checks, the ECO
configuration's lock, design, bench, coverage and mutant checks (29 of 30 and 16 of 20), and the wrap test (BENCH
PASS, 51 s).
