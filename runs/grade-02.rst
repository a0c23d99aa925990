grade-02: the 1.3 GHz grade's first layout
===========================================

The first layout of the grade changed one thing against release 1.6's flow: the patched RTL was synthesized for
769 ps with RVT and LVT cells offered (runs/grade-01, "Synthesis at the grade's clock"). Floorplan, pins, grid,
spares, placement, clock tree, routing, the ECO stage and the skew stage ran with release 1.6's settings, on the
grade's constraints as they were before finding J1 (no derate on the macro's checks). ``make grade-layout`` took
21 min 44 s, and ``make grade-signoff`` 23 min 21 s.

Timing by stage
---------------

===================================  ============  ================  =====================
Stage (slack in ps)                  Setup SS      Hold              Extraction
===================================  ============  ================  =====================
Synthesis, its layout estimate       +4            none              estimate
Placement                            +33.0         +11.9             placement
Clock tree, after repair             -16.2         +4.3              placement
Routing, after the repair hook       -11.6         +3.0              router's own
ECO stage                            +6.0          +14.0             router's own
Skew stage, start and end (9 moves)  +11.9, +18.9  +6.7, +9.0 at FF  OpenROAD, as sign-off
Sign-off                             +12.7         +9.0 at FF        sign-off's
===================================  ============  ================  =====================

The clock tree stage left two gate enables short, the decode core's gate copy from slot 2's state (-16.2 ps) and
``ch_axis_tvalid`` into the ingress gate (-15.5 ps). The route hook and the ECO stage closed them. The ECO stage
returned 8,883 LVT cells to RVT and 300 of 350 LVT clock gates, and its hold repair added 2,764 delay cells (740 in
release 1.6). The skew stage kept 9 moves, seven of them clock buffers swapped to LVT on the decode core's branches.

Sign-off (``signoff run signoff/ldpc_decoder_1g3.toml``) passed 26 checks, timing among them::

   PASS  slack        33 of 33 items passed, 279 s
   ERROR ir           0 of 1 items passed, 457 s
           error run: the workload's power is not known (period/clk: the workload ... runs clk at 0.769 ns, and
           the mode shift signs it off at 10 ns; pass the bench that period in power.workload)
   FAIL  power        2 of 3 items passed, 457 s
   SIGNOFF FAIL ldpc_decoder_1g3 (not signed off): 26 passed; failed: power, ir, record

The configuration listed the shift mode first, and sign-off takes the first mode's clock for the power runs. The
functional mode now comes first in each configuration (its own included file). The record check fails until the
grade's rows are written with ``--record``.

Paths by class
--------------

``scripts/path_classes.tcl`` on the sign-off parasitics, setup at SS and hold at FF. No endpoint fails.

=========================  ==========  =====================================================  =========
Class                      Setup (ps)  Worst setup path                                       Hold (ps)
=========================  ==========  =====================================================  =========
Loop stage A               +22.1       ``row_select[11]`` to ``r1_metric_state[228]``         +12.7
Loop stage B               +19.8       ``r1_metric_state[250]`` to ``r2_metric_step[18][4]``  +16.4
Loop stage C               +21.2       ``threshold[23]`` to ``update_state[241]``             +16.6
Loop stage D               +22.7       ``shift_d[17]`` to ``g_row[27].state[103]``            +54.4
Gate enables, decode core  +20.6       ``u_reset_sync.second_n`` to a gate copy's enable      +95.6
Gate enables, other        +12.7       ``ch_axis_tvalid`` to ``u_ch_ingress.u_main_gate``     +70.0
Macro inputs               +22.0       slot 0's ``state[2]`` to ``g_macro[0]/wd_in[99]``      +14.9
Macro read data            +18.9       ``g_macro[0]/rd_out[222]`` to ``load_read_data[222]``  none
Input ports                +44.0       ``ch_axis_tdata[14]`` to ``main_data[14]``             +16.3
Output ports               +68.3       ``read_pointer`` to ``bm_axis_tuser``                  +86.5
Scan hops                  +151.2      a code-table shift register into the drain's chain     +9.0
Reset                      +40.3       ``second_n`` to ``decode_flips[8]``                    +59.1
Other                      +24.7       ``converged`` to ``read_address[0]``                   +9.6
=========================  ==========  =====================================================  =========

With the macro's checks derated as J1 asks, the macro inputs read +17.0 ps of setup and +9.9 ps of hold on this
layout, and no other class changes.

Power, cells and clock
----------------------

=====================================  =======================  =============================
Figure                                 Release 1.7 (833 ps)     grade-02 (769 ps)
=====================================  =======================  =============================
Full load, cells and macros            26.525 mW                28.112 mW
Partial load                           10.489 mW (39.5%)        11.160 mW (39.7%)
Idle, standard cells                   0.359 mW (1.8%)          0.430 mW (2.0%)
Cell leakage at full / partial / idle  163 / 177 / 200 uW       202 / 220 / 251 uW
Threshold mix                          87.4% RVT, 12.6% LVT     74.6% RVT, 25.4% LVT, no SLVT
Placed cells                           68,132                   69,463
Synthesized cells                      51,010                   50,942
Wire                                   1,078,511 um             1,043,035 um
Clock insertion at SS, skew            387.0 to 444.6 ps, 57.5  378.5 to 430.4 ps, 51.9
Port registers' spread                 20.7 ps (of 41.7)        26.8 ps (of 38.5)
Hold cells of the ECO stage            740                      2,764
Setup, hold at FF (sign-off)           +16.7, +2.2 ps           +12.7, +9.0 ps
=====================================  =======================  =============================

Partial load kept 0.085 mW under 40% (finding J2). The leakage rose by 39 to 51 uW, the LVT cells and the hold
cells together. Every own check passed: scan (40 chains, longest 295), scan shift, four-state, gating 99.98%, clock
(spread 26.8 ps), power, threshold mix, layout check and spares.

.. image:: grade-02.png
   :width: 100%

Next
----

The layout met every target, but its constraints did not derate the macro's checks (J1) and its skew stage bounded
the port spread for 833 ps (J7). Both changes went into grade-03, which reran every stage from synthesis. Neither
grade-03 nor the two runs after it closed, so the release is built from this run's settings (grade-06, "Decision"),
and the release build made this layout again (release-09).
