signoff-08: make signoff views from a clean checkout, the release build
=======================================================================

A clean clone of commit ``a37afb4``, beside the locked limits, ran ``make signoff views`` with 8 threads. It built
the layout from synthesis to GDS (the same layout as signoff-07 and power-02's final run), ran the own checks
(checks-03) and then the sign-off command, in 1,606 s together::

    PASS  slack        33 of 33 items passed, 261 s
    PASS  ir           2 of 2 items passed, 720 s
    PASS  drc          3 of 3 items passed, 745 s
            note: the deck ran on 93 of the die's 462 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 798 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make: *** [Makefile:73: signoff] Error 1

Every check of the sign-off command passed, the record check against ``runs/signoff.csv`` included. ``make
signoff`` then failed, as it should, because the own check ``check-power`` failed on the partial-load ratio (42.7%
against 40%, checks-03), which stands in ``signoff/pending``. Make stopped there, so the views were made by ``make
views`` in the same clone right after (views-03). ``make -k signoff views`` runs both in one call.

========================================  ===============================================
Figure                                    signoff-08
========================================  ===============================================
Setup slack, func, SS                     +3.4 ps, ``bm_axis_tready`` to the drain's credit
Hold slack, func and shift, FF            +7.3 ps, inside the flip unit
Setup slack, shift, SS                    +0.74 ns
Clock latency, mean at SS                 394 ps
Clock skew, port register spread          42.3 ps, 17.8 ps
Clock slew at TT                          29.6 ps
IR drop, worst rail                       0.64% (4.06 mV)
Die, core, standard cell area             43,668 um2, 41,450 um2, 8,684 um2 (55.0%)
Synthesized cells, placed cells           43,155, 54,782 (taps and fill included)
Power of the workload run                 51.9 mW, 32.7 mW of it macros with 3 mW each added
Mutants caught, all and control           27 of 30, 15 of 20
Lines and branches covered                100%, 99.6%
Codeword interval at full load            864 cycles
========================================  ===============================================

What this run did not judge: the design rule deck ran on 93 of the 462 windows, as sign-off runs it, and 54,932
markers lie in 12 rules that stock blocks break as well. The macro is a black box with typical-only timing and
power, so paths through it, its power and the drop are estimates. The RTL check notes that 5 of 34,508 compare
points, in the sequencer's per-column flip counts, rest on 20,000 random cycles rather than a proof.
