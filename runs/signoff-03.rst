signoff-03: the scan-out buffers, and two near misses
=====================================================

This whole sign-off ran on route-05, whose scan outputs have a buffer after their ``scan_en`` gate. It passed the
design rule deck, routing, LVS, IR drop, the bench, gate simulation and equivalence, and failed on two items that
the router's own extraction had read as met.

::

    SIGNOFF FAIL ldpc_decoder (not signed off): 26 passed; failed: slack, electrical

    FAIL  electrical   11 of 13 items passed, 210 s
            fail slew/func/SS: 2 pins over; worst clone_2_u_decode_core_u_core_gate_icg/SE 0.3613 ns (at most 0.32),
              load_slew28391/A 0.3611 ns (at most 0.32)
    FAIL  slack        31 of 33 items passed, 216 s
            fail hold/func/FF: -0.000792 ns (at least 0), ch_axis_tdata[10] to u_ch_ingress.skid_data[10]$_DFF_P_/D;
              1 of 24108 endpoints miss, by 0.000792 ns in all

The slew miss is on the scan enable's tree, at the test enable of a copy of the decode core's unit clock gate that the
clock tree stage made. The router's repair held that net to the limit on its own extraction, and sign-off's reads 13%
more. The hold miss is on one channel input, which the flow's repair had left at +3 ps of margin against its own
extraction, and which sign-off reads 0.8 ps short at FF.

Both are the last violations of a layout that otherwise passes, so they are mended by an ECO stage on the routed
database (``flow/eco.tcl``), ahead of fill. It repairs once more on extracted wires with a slew margin of 15% and a
hold margin of 8 ps, and routes only the nets it changes. On the router's extraction it moved hold from +5.4 to +8.1
ps and left setup at +20.9 ps, with no router marker (eco-01).

=====================================  ============  ============
Figure                                 signoff-02    signoff-03
=====================================  ============  ============
Setup slack, func, SS                  +8.5 ps       +25.6 ps
Hold slack, FF                         +1.1 ps       -0.8 ps
Pins over their slew limit             0             2
Ports without a buffer                 40            0
DRC markers beyond the stock rules     0             0
Power, workload at SS                  53.5 mW       53.5 mW
=====================================  ============  ============
