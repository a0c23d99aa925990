grade-06: SLVT in the routing stage alone, hold missed at a macro input
=======================================================================

This run kept grade-04's placement and clock tree (LVT gates, no SLVT) and let only the routing stage's repairs take
SLVT (``ROUTE_DONT_USE_CELLS``), on the constraints that derate the macro's checks (J1). It was the third layout
after J1, and the first that reached the end.

===================================  ========  ==========  =============
Stage (slack in ps)                  Setup SS  Hold        Extraction
===================================  ========  ==========  =============
Routing, global routes after repair  +12.4     -3.5        global routes
ECO stage                            +18.3     +0.4        router's own
Skew stage (no move kept)            +12.4     -1.1 at FF  OpenROAD
===================================  ========  ==========  =============

The routing stage met its start rule, and setup held to the end. Hold did not. The ECO stage's repair, which aims at
14 ps of hold on the router's own extraction, reached +0.43 ps in its first round with 743 delay cells, reported that
it could not repair every hold check within its margin, and undid its second round of 1,487 more because it gained
next to nothing (ECO stage log).

On OpenROAD's extraction, as sign-off reads it, one endpoint misses hold at FF (``make path-classes`` on the skew
stage's parasitics)::

   class macro_in   min endpoints 2376 failing 1 worst -1.1 tns -1.1 from u_decode_core.even_bits[53]$_DFFE_PP_/QN
     to u_bit_store.g_macro[3].u_sram.u_macro/wd_in[53]

That endpoint's hold check is the macro's, 10% larger under J1's derate. Every other class keeps at least +2.0 ps
(scan hops). The run used 12,900 LVT-to-RVT returns in the ECO stage and 719 hold cells in all.

Decision
--------

Three layouts on the derated macro checks ended short: grade-03 and grade-04 at the start rule of detailed routing
(a gate enable, then loop stage B), and grade-06 at hold on one macro input, which is finding E1's gap between the
ECO stage's extraction and sign-off's. grade-02 met every target on constraints without that derate, and on its own
sign-off parasitics the macro inputs keep +17.0 ps of setup and +9.9 ps of hold with the checks derated by 10%
(``scripts/path_classes.tcl`` with the derate added, grade-02). The grade therefore keeps grade-02's settings and
constraints, and the release is built from them. J1 stays open for both grades, with the grade's margins held by the
path report, and E1 stays open.
