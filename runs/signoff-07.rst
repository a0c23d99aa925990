signoff-07: the new layout from a clean checkout, with scan_en timed in shift
==========================================================================

A clean clone of commit ``dea25c0`` built the layout to GDS with ``make build/gds/ldpc_decoder.gds`` (synthesis to
finish in about 5 minutes on 8 threads) and ran ``signoff run signoff/ldpc_decoder.toml --record``, which wrote the
run's figures to ``runs/signoff.csv``. The layout is the final run of power-02: the frozen outline, a buffer at the
``scan_en`` port, the write data steered by slot owner and 6,160 cells returned to RVT in the ECO stage.

Every check passed but one::

    FAIL  crossings    4 of 5 items passed, 143 s
            fail unlisted/shift: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync.first_n (clk).
    SIGNOFF FAIL ldpc_decoder (not signed off): 27 passed; failed: crossings

Shift mode now leaves ``scan_en`` free (review finding L1), so the synchronizer's functional input is a path in
shift too, and the crossing entry of ``rst_n`` named the functional mode only. The entry now names both modes. A run
of the lock and crossing checks alone on the same layout then passed (5 of 5).

With ``scan_en`` timed in shift, the hold miss that signoff-05's layout showed into the synchronizer's scan enable
(-61 ps at SS) is gone, and the port now drives a buffer. The setup margin at SS is small, and lies on the
path from the buffer-manager port's ``tready`` input, which has 375 ps outside the block, to the drain's credit
counter.

==================================  ==============  ==============
Figure                              signoff-05      signoff-07
==================================  ==============  ==============
Setup slack, func, SS               +25.6 ps        +3.4 ps
Hold slack, func and shift, FF      +1.2 ps         +7.3 ps
Setup slack, shift, SS              +0.77 ns        +0.74 ns
Timed endpoints                     46,009          56,470
Clock latency, mean at SS           402 ps          394 ps
Clock skew                          28.9 ps         42.3 ps
Port register spread                17.7 ps         17.8 ps
Clock slew at TT                    31.3 ps         29.6 ps
IR drop, worst rail                 0.61%           0.64% (4.06 mV)
Standard cell area                  8,739 um2       8,684 um2
Power of the workload run           53.5 mW         51.9 mW
Mutants caught, all and control     27 of 30,       27 of 30,
                                    16 of 20        15 of 20
Lines and branches covered          100%, 99.6%     100%, 99.6%
==================================  ==============  ==============

The control mutants now count mutant 91 (the load unit's enable held high), which signoff-05 set aside, so the
figure is 15 of 20 against the bar of 70%. Sign-off's power figure adds 3 mW for each macro and, like the timer,
leaves out the macros' bus pins.

What this run did not judge: the design rule deck ran on its draw of windows, as sign-off runs it, the macro is a
black box with typical-only timing and power, so paths through it and its power are estimates, and the project's own
checks were not run here (see signoff-08).
