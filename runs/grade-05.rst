grade-05: SLVT in every repair, stopped at global routing
==========================================================

grade-04 left loop stage B and a gate copy's enable about 7 ps over the start rule of detailed routing, with LVT as
the repairs' fastest cells. This run let every stage of the grade take SLVT cells (the grade's settings cleared
``DONT_USE_CELLS``), with synthesis unchanged.

The repairs closed the loop and the gate copies: the clock tree stage ended at +1.9 ps, and on the global routes the
second worst path had +2.5 ps. One endpoint was left, the ingress gate's enable from the channel input, 0.3 ps over
the 15.4 ps from which detailed routing starts::

   Error: route.tcl, 55 setup misses by 15.7 ps on the global routes, so detailed routing is not started

=================================================================  ==========
Worst paths on the global routes                                   Setup (ps)
=================================================================  ==========
``ch_axis_tvalid`` to ``u_ch_ingress.u_main_gate``                 -15.7 (TNS -15.7)
Loop stage C, ``threshold[19]`` to ``update_state[256]``           +2.5
Slot 0's macro to ``load_read_data[229]``                          +2.5
=================================================================  ==========

The cost was in the threshold mix. By the clock tree stage 6,297 cells were SLVT (9.6% of 65,773), most of them from
the placement stage's repairs of slew and capacitance, which took the fastest buffers for nets that had slack. The
kit's SS libraries give those cells 197.8 uW more leakage than as RVT, counted from each SLVT master in the stage's
DEF against its RVT twin with the leakage averaged over the cell's states. The first layout kept 0.141 mW of leakage under
the partial-load limit (finding J2), so this layout was not taken further.

grade-06 takes SLVT back out of every stage but the routing stage, whose repairs on the global routes and after
detailed routing are the ones that fell short (``ROUTE_DONT_USE_CELLS`` in the grade's settings). The placement and
the clock tree are then grade-04's.
