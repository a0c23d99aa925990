route-02: port buffers and the scan enable tree
===============================================

After route-01, the clock tree stage buffers every switching port before the tree is built, and design repair
takes in the nets of ports under case analysis, so that ``scan_en`` gets a buffer tree like any other net. The
netlist was that of this hour (43,152 cells, 10,672 flops, 90 clock gates). The layout then went through the
whole sign-off (``signoff-01.rst``).

Clock tree
----------

``buffer_ports`` put a buffer on the 71 inputs that had none. The trunk's three buffers stand at x = 2.2, 104.0
and 205.8 um on y = 76.7 um. The tree builder made 103 copies of clock gates and built a tree with a latency of
432 to 458 ps and 25.8 ps of skew at SS on placement estimates. Setup was -73.2 ps before repair, at clock
gate enables and the macros' chip enables, and +19.4 ps after it. Hold repair added 2,828 buffers.

Routing
-------

=====================================  ==========  ==========  ==========
Step                                   WNS (ps)    TNS (ps)    Hold (ps)
=====================================  ==========  ==========  ==========
Clock tree, after repair (estimate)    +19.4       0           +3.6
Global route, before repair            -77.5       -2,134      -11.6
Global route, after repair             -1.3        -1.3        +4.7
Detailed route, extracted              +8.0        0           +3.2
Final, after fill                      +7.8        0           +3.2
Sign-off (SS setup, FF hold)           +18.6       0           +3.7
=====================================  ==========  ==========  ==========

Global routing ended with no overflow. 22.8% of the die is over what detailed routing fills with ease, the
tightest place at 122% over the macro row at x = 185 um, where the channel port's wires come in from the
south edge. Repair on the global routes added 1,674 hold buffers. Detailed routing ended with no violation. On the
extracted wires setup and hold met their margins (+8.0 and +3.2 ps), so the repair after routing changed nothing.
Fill took 83,843 cells.

The stages took 18 s (clock tree), 121 s (routing, 90 s of it detailed routing) and 6 s (finish) on 8 threads,
the GDS merge 8 s and the views 28 s.

Clock tree on the final layout
------------------------------

``make clock-report`` on the final layout and its extracted wires:

=========  ==================  ==========  ==========  ==================
Corner     Arrival (ps)        Skew (ps)   Slew (ps)   Port registers (ps)
=========  ==================  ==========  ==========  ==================
SS         371.5 - 422.0       50.5        42.8        18.4
TT         269.0 - 302.0       33.1        29.6        11.6
FF         209.8 - 234.4       24.6        25.5        7.9
=========  ==================  ==========  ==========  ==================

The skew grew from the tree's 25.8 ps on placement estimates to 50.5 ps on the routed layout, the latest
registers being ``upper_bits`` flops of the decode core at 422 ps. Whether repair or routing moved them was not
traced. The port registers, which sign-off holds to 5% of the period
(41.7 ps) from the mean, stay within 18.4 ps.

What was not checked
--------------------

The fill with decap cells was checked by the router's checker (no marker) and by sign-off's routing and DRC
checks, not by a full run of the deck on every window.
