signoff-01: first whole sign-off
================================

The whole sign-off ran once on the layout of route-02, with the command of the ``signoff`` make target (``signoff
run signoff/ldpc_decoder.toml --out build/signoff-run``). The project's own checks, which that target also runs,
were not part of this run. It took 12 minutes on the machine's 15 cores.

Verdict
-------

::

    SIGNOFF FAIL ldpc_decoder (not signed off): 26 passed; failed: mutants, drc, record;
      not applicable: frozen, antenna, rebuilt, levels, faults

    FAIL  drc          3 of 4 items passed, 668 s
            fail rule/M6.W.2: 148 of 'Max. vertical width of M6 : 640nm' at (267.06, 90.66) in ldpc_decoder,
              (272.46, 90.66) in ldpc_decoder, (267.35, 93.26) in ldpc_decoder and 145 more; stock blocks have none
            note: the deck ran on 93 of the die's 462 windows; --seed draws others
            note: 70634 markers lie in 12 rules that stock blocks break too, and are not judged
    FAIL  mutants      2 of 3 items passed, 708 s
            fail pending/all: nothing fails under the pending row ldpc_decoder:mutants:all: remove the row
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ldpc_decoder: run once with --record, and commit it

Slack, clocks, electrical, routing, placement, grid, IR drop, LVS, equivalence and the bench all passed.

========================================  ==================
Figure                                    Value
========================================  ==================
Setup slack, func, SS                     +18.6 ps
Hold slack, func, FF                      +3.7 ps
Clock latency, SS (mean)                  399 ps
Clock skew                                49.2 ps
Port register skew                        17.5 ps
Clock slew at TT                          28.3 ps
Router violations                         0
DRC markers beyond the stock rules        148 (M6.W.2)
Cell area (no fill, decap or tap)         8,831 um2
Utilization                               55.3%
Wire length                               1,042 mm
IR drop                                   0.57% (3.6 mV)
Power, workload at SS                     53.6 mW, 32.7 of it the macros
========================================  ==================

Causes
------

Every M6.W.2 marker is an M6 pad 0.21 um wide and 1.54 um tall, on an M5 strap under an M8 strap, for example
at x = 267.0 um, y = 89.9 to 91.4 um. These are the stacked vias by which the grid feeds the M8 mesh from the M5
straps: the pads on M6 take the full height of the 1.6 um M8 strap, against the deck's limit of 0.64 um across
an M6 wire. The fix belongs to the grid stage. A test of the grid with the M5 to M8 connection limited to six rows
of cuts gave M6 pads 0.44 um tall (``route-03.rst``).

The mutants check failed only because a pending row now covers nothing, since the bench catches enough mutants.
The record check needs ``runs/signoff.csv``, which a run with ``--record`` writes.
