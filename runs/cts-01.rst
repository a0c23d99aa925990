cts-01: the shape of the clock tree
===================================

The first trees were built on the placed design of place-04 (10,603 flops, 89 clock gates), each from the same
placement, with BUFx12f buffers, clock wires estimated as M5, and the slow and fast corners loaded. Timing below is
at SS on placement estimates, before any repair, unless the row says otherwise.

Gate enables
------------

The stock tree from the clock pin had 707 buffers in 8 to 9 levels, a latency of 407 to 439 ps and 32 ps of skew,
but setup fell from +34.5 ps with ideal clocks to -179.0 ps. Every late path ended at a clock gate::

    u_decode_core.u_issue_gate.icg/ENA      -179.04
    u_bit_store.g_macro[8].u_sram.u_gate    -56.24
    u_ch_ingress.u_skid_gate.icg/ENA        -53.12
    u_load_unit.u_even_gate.icg/ENA         -46.65

The decode core's gate received the clock at 133 ps and its registers at about 440 ps, so each enable path lost
the depth of the tree below its gate. With the tree builder allowed to copy gates near their register clusters,
it made 132 copies, the gates moved down the tree, and the worst path came to -94.4 ps (TNS -304.8 ps) with 655
buffers and 26 ps of skew. The flow keeps the copies.

Trunk
-----

A trunk of buffers from the west pin to the centre of the core, held while the tree is built, stays in place,
and the builder adds buffers where a stage is long. Listing only the trunk's last net to the builder, which
builds no tree behind the gates then, left gated registers with slews of 10 ns, and was dropped.

=======================================  ==================  ==========  =============
Trunk and limits                         Latency (ps)        Skew (ps)   Tree buffers
=======================================  ==================  ==========  =============
5 buffers, 60 um apart, skew limit 30    495 - 516           20.7        509
4 buffers, skew limit 30                 480 - 501           20.7        509
3 buffers, skew limit 30                 469 - 488           19.2        509
3 buffers, no skew limit                 426 - 446           20.4        377
3 buffers in LVT, skew limit 30          389 - 406           17.4        443
=======================================  ==================  ==========  =============

The skew limit added latency and buffers without a smaller skew, so the flow sets none. LVT buffers were 40 ps
faster, but the flow keeps the tree in RVT for leakage, since the ports are timed from the mean arrival and the
latency itself costs only the derate on the port paths. It keeps three trunk buffers, about 100 um apart.

Hold
----

With the tree, 2,197 ends missed hold at FF or came within 5 ps of it, nearly all scan inputs (SI), where a
flop drives the next one in its chain over a few microns::

    SI:  1,067 below 0 ps, 1,043 from 0 to 5 ps
    D:   95 below 0 ps

Hold repair with a margin of 5 ps added 4,586 buffers, 3,460 of them before SI pins. The flow repairs hold
without a margin at the clock tree and global route, and with 3 ps on the extracted wires after routing.
