route-01: first route to GDS
============================

The first whole run after placement took the netlist of that hour (43,812 cells, 10,633 flops) through the clock
tree, routing, fill and the GDS merge, and then through sign-off's timing checks alone (``--only
slack,electrical,clocks``). The clock tree stage took about 20 s, routing 81 s and the finish stage 7 s, on 8
threads.

Routing
-------

Global routing ended with no overflow. The tightest place, at 122% of what detailed routing fills with ease, was
again in a macro pin channel, with 22.4% of the die over 100%. On the global routes setup fell to -141.7 ps (TNS
-9,707 ps), from a positive slack on placement estimates, because those estimates underrate the long wires across
the decode core. Repair on the global routes brought it to -13.2 ps, within the 2% of the period at which the
flow lets detailed routing start. Detailed routing ended with no violation. On the extracted wires setup was
+9.9 ps and hold -1.9 ps, which the repair after routing mended with 8 buffers.

==================  ===========  ===========  ===========
Step                WNS (ps)     TNS (ps)     Hold (ps)
==================  ===========  ===========  ===========
Global route        -141.7       -9,707       -6.9
After its repair    -13.2        -78.8        4.2
Routed, extracted   +9.9         0            -1.9
Final               +5.9         0            +4.3
==================  ===========  ===========  ===========

Fill with one- and two-site fillers alone took 443,425 cells and a DEF of 126 MB. Decap cells as the widest fill
took 83,742, and the router's checker found no marker next to them, so the flow fills with decaps first.

Sign-off timing
---------------

Slack and clocks passed. Setup was +22.7 ps at SS and hold +4.9 ps at FF, both in function. The port registers lay
within 16.2 ps of the mean arrival at SS (limit 41.7 ps), and the clock slew at TT was 33.8 ps (limit 60 ps).
Electrical failed on two counts::

    fail slew/func/SS: 6 pins over; worst u_decode_core.u_sequencer.stage[5][8]$_DFFE_PP_/SE 0.3212 ns (at most 0.32)
    fail port_buffers: 4 ports meet logic with no buffer or pad between: ch_axis_tdata[20], ch_axis_tdata[30],
         ch_axis_tready, rst_n

``scan_en`` is held by case analysis in both modes, so design repair had left its net out, and six scan enables at
the end of its tree were 1 ps over the limit. Repairs at placement had also left four ports without a buffer. The
next run (``route-02.rst``) buffers every switching port ahead of the clock tree and lets design repair take in
the nets of ports under case analysis.
