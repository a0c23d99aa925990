views-03: the hand-off views of the release build
=================================================

In the clean clone of signoff-08, ``make views`` wrote every view from the release layout in 140 s, one corner a
session, and the view check read each back. Everything loads, and everything agrees but the timing of twelve channel
inputs::

    abstract ldpc_decoder.lef: 411.534 x 106.110 um, die of ldpc_decoder.def 411.534 x 106.110 um
    netlist ldpc_decoder.v linked: 58141 instances, 189 ports, 57542 nets
    supply pin VDD: 19 straps on M9
    abstract pins equal netlist ports: 189, with their directions
    GDS top cell ldpc_decoder: 411.534 x 106.110 um, 208 cells
    ldpc_decoder_slow.spef: every net matched and every driven net annotated
    ldpc_decoder_fast.spef: every net matched and every driven net annotated
    tolerance 5.0 ps
    VIEWS FAIL

========================  =================  ==========  ==========  ==================
Ports                     Figure             SS, flat    SS, view    Worst difference
========================  =================  ==========  ==========  ==================
``ch_axis_tdata[*]``      setup              -52.4 ps    -52.3 ps    17.9 ps SS, 7.5 ps FF
``ch_axis_tdata[*]``      hold               314.9 ps    314.8 ps    18.7 ps SS, 9.5 ps FF
``ch_axis_tuser[*]``      setup              -125.6 ps   -125.4 ps   14.3 ps SS, 5.7 ps FF
``ch_axis_tvalid``        setup              13.9 ps     13.9 ps     0.0 ps
``bm_axis_tready``        setup              -26.2 ps    -26.1 ps    0.1 ps
``bm_axis_tdata[*]``      clock to output    753.1 ps    753.7 ps    0.8 ps
``ch_axis_tready``        clock to output    812.0 ps    812.0 ps    0.1 ps
========================  =================  ==========  ==========  ==================

The worst figure of each group agrees within 1 ps. Of the single bits, 24 figures of 12 channel inputs differ by 5.1
to 18.8 ps, 17 at SS and 7 at FF, and in every one the view is the more pessimistic, asking more setup or more hold
than flat timing. As in views-01, the router's timer, which writes the views, reads the long first nets of these
inputs over the macro row slower than the reference timer. On the eco-02 layout three figures were beyond 5 ps. The
release layout has more, with its new placement and the cells that the ECO stage returned to RVT along those inputs.

The views are handed over as they are, and ``views_liberty_match`` stays in ``signoff/pending``. A chip that times
with them sees the channel inputs up to 18.8 ps worse than the block is, on the safe side.
