release-08: the release build and runs of releases 1.6 and 1.7
===============================================================

A clean clone of commit ``1b6df39``, with the locked limits copied in (which changed no file, ``LOCK PASS``), ran
``make -k signoff views`` with the default eight threads. It rebuilt release 1.6's layout from synthesis to GDS, ran
the project's own checks and the whole sign-off of ``ldpc_decoder`` on it, applied the patches of ``eco/``,
synthesized the patched RTL, ran the metal-only ECO stage on release 1.6's final database, ran the own checks and the
whole sign-off of ``ldpc_decoder_eco`` on the ECO's layout, and wrote and read back the hand-off views of both
layouts. Release 1.6's final DEF is byte for byte the release build's of release 1.6, and the ECO's DEF byte for byte
the development build's from which eco-02 was measured::

   833ce651d932a736e0e57630d780f6bd897b6a3f061b51b765904249882a800d  build/route/ldpc_decoder.def
   96931d02b442ccefab63ba97df41e499c6b90e03855d5a1dd4944ac567c64160  build/eco-metal/route/ldpc_decoder.def

Both sign-offs passed and both layouts' views passed their check after 68 min 43 s, and then the run ended with exit
status 2. The ECO's sub-make that writes its views took the rule that adds the ECO's views to ``make views`` once
more, and so started a second ECO stage on the ECO's own layout, which stopped because its spares were no longer
free. Commit ``701bbb0`` limits that rule to the top make (a change of ``tools/eco.mk`` alone, which no layout stage
reads). After ``git pull`` to it in the same clone, ``make views`` ran the two view checks again and the comparison
of the abstracts, in 5 min 20 s with exit status 0. The commits after ``701bbb0`` change only documents and records.

Layout stages
-------------

=====================  ===========  ===============================================================
Stage                  Time         Note
=====================  ===========  ===============================================================
Release 1.6 stages     959 s        floorplan 1, scan 1, grid 0, place 67, cts 136, route 186, eco 66,
                                    skew 495, finish 7 (after synthesis, 50,965 cells)
Patched copy           under 1 s
Patched synthesis      about 45 s   51,019 cells, 11,771 registers
ECO stage              19 s         15 spares taken, 59 pins moved, 35 nets routed again
ECO's GDS              about 10 s
=====================  ===========  ===============================================================

signoff-21: ``ldpc_decoder`` on the rebuilt release 1.6 layout
--------------------------------------------------------------

.. code-block:: text

   figures: bench_codeword_cycles=864 synth_cells=50956 die_area_um2=43668 core_area_um2=41450 cell_area_um2=9106
            wire_length_um=1.0783e+06 power_mw=48.393 period_ns=0.833 setup_slack_ns=0.016714 hold_slack_ns=0.002223
            timed_endpoints=62467 exceptions=7 excepted_endpoints=4 max_delays_ns=0.833
   SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are release-07's: setup +16.7 ps at SS (macro 8's read data, an estimate), hold +2.2 ps at FF, mutants 29
of 30 and 16 of 20, the record within its bars. The own checks (checks-12) pass as in release-07: partial load 39.5%,
idle 1.8%, port registers' spread 20.7 ps, LVT share 12.6%, 40 chains of at most 295 flops shifted, the layout check
and the spare report (1,020 idle spares, reach 21.17 um, 1.0585 uW).

signoff-22: ``ldpc_decoder_eco`` on the ECO's layout
----------------------------------------------------

.. code-block:: text

   figures: bench_codeword_cycles=864 synth_cells=51010 die_area_um2=43668 core_area_um2=41450 cell_area_um2=9106
            wire_length_um=1.0785e+06 power_mw=48.394 period_ns=0.833 setup_slack_ns=0.016714 hold_slack_ns=0.002223
            timed_endpoints=62487 exceptions=7 excepted_endpoints=4 max_delays_ns=0.833
   PASS  frozen       9 of 9 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS ldpc_decoder_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``[frozen]`` found no change in ``base_layers``, ports, pins, pin order, outline, M8 or M9, and the clock tree's only
changes are the four spare flops of its exception. Its figures are ``cells_added 0``, ``cells_removed 0``,
``cells_resized 0``, ``cells_moved 0`` and ``nets_rerouted 35``. Equivalence proved 11,783 of 11,783 registers'
next states against the patched RTL's synthesis, and the ``rtl`` check the netlist against the patched RTL. DRC and
LVS passed, the static drop is 0.58%, and the bench's 12 runs pass on the patched RTL and in gate simulation of the
ECO's netlist (24 of 24 items). Coverage is 100% of lines (765 of 765) and 99.6% of branches (237 of 238), and
mutants 29 of 30 and 16 of 20. Setup and hold are those of release 1.6 (+16.7 and +2.2 ps); the ECO's own paths are
in eco-02.

checks-13: the own checks on the ECO's layout
---------------------------------------------

.. code-block:: text

   scan chains: 40 of 40 chains intact, longest 297 flops, 11771 of 11771 flops chained, spare flops: 116, in no chain
   SCAN PASS 40 chains, longest 297 flops, 329 shift cycles
   rtl: KNOWN PASS 3035 cycles checked, 2 status beats
   netlist: KNOWN PASS 3035 cycles checked, 2 status beats
   clock gating: 11769 of 11771 flops behind 369 clock gates (99.98%), 2 on the clock port, spare flops: 116, not gated
   PASS power_partial_ratio 39.5% of workload with the macros (at most 40%), 35.6% in standard cells
   PASS power_idle_ratio 1.8% of workload in standard cells (at most 15%), 5.7% with the macros
   PASS clock_port_spread 20.7 ps at u_bm_egress.entry_data[39]$_DFF_P_/CLK over 208 port registers, at most 41.7 ps
   threshold mix: RVT 59578 (87.4%), LVT 8554 (12.6%), SLVT 0 (0.0%) of 68132 cells
   check_layout: 0 failed
   spares in use: 15 of 1020, by kind aoi21 1, flop 4, inv 3, mux2 1, nand2 1, nor2 1, oai21 2, oai22 1, xnor2 1
   PASS spares/unlisted: 0 of 1005 spares with no take line have a pin off their group's tie net
   PASS spares/taken: 15 of 15 listed spares in use, 0 still tied
   spares leakage: 1.0380 uW at SS in 1005 idle spares
   spares leakage in use: 0.0273 uW at SS in 15 spares taken or wired
   spares: 0 failed

The four spare flops in use are chained and gated among the working flops. Power at full load is 20.150 mW in the
standard cells and 6.376 mW in the macros, at partial load 7.164 and 3.326 mW, and at idle 0.359 and 1.160 mW, each
within 0.001 mW of release 1.6, so partial load keeps 0.12 mW under 40%. The layout check holds the ECO's final DEF
to the placement's targets with its fill and decap cells left out (56.0% utilization). The spare report's reach rose
from 21.17 to 35.29 um, since groups x02_y0 and x03_y0 are no longer whole.

views-14 and views-15: the hand-off views
-----------------------------------------

``make views`` wrote release 1.6's views under ``build/views/`` (views-14) and the ECO's under
``build/eco-metal/views/`` (views-15), with the view writer of views-13, and the view check read each back: VIEWS
PASS for both, every Liberty figure within 1.2 ps of flat timing at SS and 0.5 ps at FF. For the ECO's view the two
figures that failed in release 1.6 read::

   bm_axis_tvalid         clock-to-output, early      617.5    617.1   -0.4        0.4
   ch_axis_tlast          setup                      -149.5   -149.6   -0.1        0.1

``make lef-compare`` of the ECO's abstract against release 1.6's, which ``eco-views`` runs::

   PASS outline: SIZE 411.534 BY 106.11, ORIGIN 0 0
   PASS pins: 191 of 191 equal, with 227 shapes

Release runs of the sign-off command
------------------------------------

``signoff run signoff/ldpc_decoder_eco.toml --release`` on the release build, at ``701bbb0``, ran first, while the
power breakdown and ``make ci`` below ran beside it: SIGNOFF PASS, 30 passed, in 18 min 51 s::

    SIGNOFF PASS ldpc_decoder_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff run signoff/ldpc_decoder.toml --release`` then ran on release 1.6's layout of the same build: SIGNOFF
PASS, 29 passed, in 13 min 58 s::

    SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` is empty, so neither release run leaves an item open.

Power breakdown of the ECO's layout
-----------------------------------

``make eco-power-breakdown`` in the release clone (1,304 s for its last step, beside the release run), with each
spare in use counted in the unit of its RTL signal (design review H4)::

    C = idle power x 1728 cycles = 2.187 nJ
    E1 = energy of one codeword at one pass above C = 11.752 nJ
    E2 = energy of one codeword at two passes above C = 16.527 nJ
    ratio = (C + E1) / (C + 2 x E2) = 39.6%
    -0.18 mW reach 40%

The channel ingress, which now holds the flag register, takes 0.218, 0.126 and 0.001 mW at full, partial and idle
load, slot control 0.002, 0.001 and 0.001 mW, the configuration 0.001 mW at each load, and the drain 0.045, 0.023
and 0.002 mW. The idle spares round to 0.000 mW. Release 1.6's breakdown (release-07) gave the same ratio, and
E1 and E2 differ from it by 0.001 and 0.002 nJ.

make ci on a clean clone
------------------------

``.ci/run`` with only ``PATH`` and an empty ``HOME`` on a clean clone of ``3cb1892`` (the records so far, with no
input of a stage changed after ``701bbb0``) passed in 19 min 32 s (``make ci`` 1,167 s), beside the ECO's release
run and the power breakdown. It ran the model's tests (31 passed), the bench checks, synthesis and placement,
equivalence of the placed netlist (``EQUIVALENT``), the early checks, the layout check (``check_layout: 0 failed``)
and the wrap test (BENCH PASS, 51 s), and with the change in ``eco/`` the patched model's tests (38 passed), the
bench checks on the patched copy and the patched wrap test (BENCH PASS, 66 s).

Not run or not checked
----------------------

* ``make -k signoff views`` ended with exit status 2 on a rule of ``tools/eco.mk``, after both sign-offs and both
  views had passed; the view step was run again after the fix, as above.
* The release run of release 1.5's ECO configuration stays not run (release-06).
* Hold at FF has +2.2 ps, release 1.6's. No repair was tried, since the target is met and the change may not touch
  other cells.
* The 13 mutants made by hand run outside sign-off and ``make ci`` (eco-02-mutants).
