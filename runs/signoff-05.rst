signoff-05: SIGNOFF PASS on eco-02
==================================

The ECO stage of eco-01 fixed the hold miss of signoff-03 but not the slew miss: a sign-off run on eco-01 (signoff-04,
stopped once its electrical check had failed the same way) still found two pins of the scan enable's tree at
0.361 ns against 0.32 ns. Both pins hang on one net that a BUFx2 drives across 110 um of the core. Under the
functional case analysis that net carries a constant, so neither the router's repair nor the ECO round looked at its
slew, while sign-off still holds it to the limit. eco-02 lifts the case analysis of ``scan_en`` and ``test_mode`` for
the ECO round only. The round then found five slew misses, resized five cells and added five buffers, besides 59
hold buffers, and left no router marker. This whole run on that layout passed every check, and wrote
``runs/signoff.csv`` with ``--record``. It took 14 minutes.

::

    SIGNOFF PASS ldpc_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  slack        33 of 33 items passed, 264 s
    PASS  electrical   ...
    PASS  drc          3 of 3 items passed, 786 s
            note: the deck ran on 93 of the die's 462 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 836 s

===================================  ============  ============
Figure                               signoff-03    signoff-05
===================================  ============  ============
Setup slack, func, SS                +25.6 ps      +25.6 ps
Hold slack, func, FF                 -0.8 ps       +1.2 ps
Pins over their slew limit           2             0
Clock latency, mean at SS            not kept      402 ps
Clock skew                           not kept      28.9 ps
Port register skew                   not kept      17.7 ps
Clock slew at TT                     not kept      31.3 ps
IR drop                              not kept      0.61% (3.9 mV)
Power, workload at SS                53.5 mW       53.5 mW, 32.7 of it the macros with 3 mW each added
Utilization                          not kept      55.1%
Mutants caught, all and control      passed        27 of 30,
                                                   16 of 20
Lines and branches covered           passed        100%, 99.6%
===================================  ============  ============

What this run did not judge: the design rule deck ran on a draw of 93 of the 462 windows, as sign-off runs it, the
macro is a black box with typical-only timing, so paths through it and its power are estimates, and the project's own
checks ran on route-05 (checks-02), before the ECO added its 64 buffers and five resizes.
