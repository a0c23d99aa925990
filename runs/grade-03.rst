grade-03: macro checks derated, stopped at global routing
==========================================================

The second layout of the grade took the two layout fixes of the design review: the grade's constraints derate the
macro's setup and hold checks by 10% (J1), and the skew stage bounds the port registers' spread at 32.7 ps, 5.7 ps
inside the clock check's 38.5 ps (J7). The constraints are an input of synthesis, so every stage ran again.

Synthesis gave 50,543 cells (50,942 in grade-02), met by 3 ps on its layout estimate. Placement read +33.9 ps of
setup, and the clock tree stage -11.3 ps after its repair. On the global routes the repairs left -36.2 ps of setup
(TNS -343.8 ps), and the flow's rule of starting detailed routing only within 2% of the period (15.4 ps) stopped the
run::

   Error: route.tcl, 55 setup misses by 36.2 ps on the global routes, so detailed routing is not started

=============================================================================  ==========
Worst paths on the global routes                                               Setup (ps)
=============================================================================  ==========
``u_sequencer.ring_slot[1]`` to the decode core's gate copy ``clone_1_...``    -36.2
Loop stage B, ``r1_metric_state[22]`` to ``r2_metric[4][3]``                   -18.7
Loop stage B, ``r1_metric_state[75]`` to ``r2_metric_step[15][3]``             -18.2
Slot 2's macro to ``load_read_data[70]``                                       -16.6
=============================================================================  ==========

The worst path is the enable of the decode core's gate copy. Its launching register is clocked at 491.4 ps and the
gate at 187.3 ps, so the enable has 304 ps less than a period before the gate's own setup, which is 137.3 ps for the
RVT ICGx8DC that the tree stage sized it to. The enable crosses the band through a NAND5 and four inverters of
x11 to x13 drive. In grade-02 the same path closed only after the route hook had taken the gate to LVT. Here the
repairs on the global routes could not size the gate, which the tree holds, and the next worst paths are the loop's
stage B and the macro read data within 19 ps, which the later stages closed in grade-02.

The kit's ICGx8DC takes 75 to 147 ps of enable setup at SS as LVT and 108 to 163 ps as RVT (SLVT 59 to 140 ps),
about 30 ps less as LVT at the slews of these enables. The next run, grade-04, starts the three gates whose enables
missed by the most as LVT at the clock tree stage: the decode core's gate (and so its copies), the bit store's
decode data gate and the ingress gate (``CLOCK_GATES_LVT`` in the grade's settings). The ECO stage's clock-gate
return still judges each of them, and returns to RVT any whose enable keeps the floor without it.
