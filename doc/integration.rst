Integration of ldpc_decoder
===========================

``ldpc_decoder`` is hardened as one flat block for one NAND channel of the controller, placed between the channel
sequencer on its south edge and the buffer manager on its north edge. It is handed over as GDS, an abstract LEF,
Liberty views at SS and FF, a netlist, SPEF at both corners and the functional SDC, all written by ``make views``
into ``build/views/`` from the layout of release 1.3, built from a clean checkout (signoff-11, checks-06 and
views-07, recorded in release-04). That layout passes every check of the sign-off command, but it is not signed off on
the partial-load power target, as the open items below say. Each figure below names the run that made it. The records are in ``runs/``.

Outline
-------

The block is a 4:1 rectangle whose origin is its lower left corner. The abstract obstructs M1 to M9 over the whole
outline, so chip wires cross the block only above M9.

=====================================  ==========================  ===========================
Item                                   Value                       Run
=====================================  ==========================  ===========================
Die, from the abstract and the DEF     411.534 x 106.110 um        views-07
Die area                               43,668 um2                  signoff-11
Core                                   407.214 x 101.790 um        signoff-11
Core margin on each side               2.16 um                     signoff-11
Macro class in the abstract            ``BLOCK``                   views-01
Obstructions in the abstract           M1 to M9, whole outline     views-01
=====================================  ==========================  ===========================

Pins
----

Signal pins are 0.024 um wide and reach 0.084 um into the outline from its edge. The table gives each group's edge,
layer and span, measured along the edge from the block's origin (views-01, from the abstract of eco-02). The abstract
of release 1.2 has the same spans (views-06).

==================================  =====  =====  ====================  =================================================
Pins                                Edge   Layer  Span (um)             Order
==================================  =====  =====  ====================  =================================================
``bm_axis_tdata[63:0]``             north  M5     x 175.788 to 181.836  0.096 um apart, in name order: 0, 10 to 19, 1,
                                                                        20 to 29, 2 and so on
``bm_axis_tlast``, ``tready``,      north  M5     x 181.932 to 182.220  in this order, east of the data
``tuser``, ``tvalid``
``ch_axis_tdata[31:0]``             south  M5     x 185.772 to 188.748  0.096 um apart, not in bit order
``ch_axis_tlast``, ``tready``,      south  M5     x 188.844 to 189.228  in this order, east of the data
``tuser[0]``, ``tuser[1]``,
``tvalid``
``scan_in[19:0]``,                  west   M4     y 51.900 to 76.092    pairs from ``scan_in[0]`` upward, 0.624 um
``scan_out[19:0]``                                                      apart, ``scan_out[i]`` above ``scan_in[i]``
``clk``, ``rst_n``, ``test_mode``,  west   M4     y 76.716 to 78.540    in this order upward, ``clk`` at 76.716
``scan_en``
``scan_in[39:20]``,                 west   M4     y 79.164 to 103.308   pairs as below the control pins
``scan_out[39:20]``
==================================  =====  =====  ====================  =================================================

The exact place of every bit is in the abstract, ``build/views/ldpc_decoder.lef``. The pins of each bus lie in a
narrow span at the middle of their edge, so the chip's channel sequencer and buffer manager should place their port
registers across from x = 187 um and x = 179 um.

Supplies
--------

``VDD`` and ``VSS`` are pins on M9 straps that run north to south across the block. The chip grid connects to them
from above through V9 onto every strap, or with M9 straps of its own that land on the same x positions. The block's
own grid below them is M1 and M2 rails, M5 and M6 straps at 5.4 um and an M8 mesh at 21.6 um, as *Floorplan of
ldpc_decoder* describes in its section "Power grid".

================  =======================  ===========================================  ==========
Pin               Shapes                   Place                                        Run
================  =======================  ===========================================  ==========
``VDD``           19 straps on M9, 1.6 um  x = 10.16 to 398.96 um (centres), 21.6 um    views-01
                  wide                     apart, y = 2.151 to 103.959 um
``VSS``           19 straps on M9, 1.6 um  x = 7.56 to 396.36 um (centres), 21.6 um     views-01
                  wide                     apart, y = 2.151 to 103.959 um
================  =======================  ===========================================  ==========

The specification allows a static drop of 3% per rail at SS, and the drops of the block and of the levels above it
add. Sign-off measures the block's own part with ideal supplies on all 19 straps of each net, the workload's activity
and 3 mW added to each macro. What remains is the budget of the package, the bumps and the chip grid down to the
block's M9 pins.

==============================  ==================  ==================  ====================
Rail                            Block (signoff-11)  Budget              Left for the chip
==============================  ==================  ==================  ====================
``VDD``, 0.63 V                 0.54% (3.40 mV)     3% (18.9 mV)        2.46% (15.5 mV)
``VSS``                         0.55% (3.46 mV)     3% (18.9 mV)        2.45% (15.4 mV)
==============================  ==================  ==================  ====================

Release 1.0 measured 0.64% (signoff-08). The block's share holds only when the chip feeds every strap. With fewer straps
fed, the drop inside the block grows, by an amount that no run has measured.

Clock
-----

``clk`` enters on the west edge on M4 at y = 76.716 um. A trunk takes it to the middle of the logic band, and a tree
below it reaches the 11,767 registers (signoff-11) through their clock gates, as *Clocking of ldpc_decoder*
describes. The chip's tree should deliver the clock to the pin early by
the block's insertion delay, so that the chip's port registers are clocked together with the block's own.

==================================================  ==========  ==========  ==========  ================
Figure                                              SS          TT          FF          Run
==================================================  ==========  ==========  ==========  ================
Mean clock arrival at the registers                 430.8 ps    308.6 ps    239.3 ps    signoff-11
Skew between registers                              39.0 ps                             checks-06
Port registers' spread about the mean arrival       16.6 ps     10.4 ps     10.0 ps     signoff-11
Largest slew at a register's clock pin                          36.0 ps                 signoff-11
Insertion delay in the Liberty view, rising clock,  375.1 to                210.0 to    views-07
0 ps slew at ``clk``, early to late                 445.9 ps                244.1 ps
Insertion delay in the Liberty view, 40 ps slew     389.4 to                219.2 to    views-07
at ``clk``                                          460.1 ps                253.2 ps
Macros' clock pins                                  416.2 to    293.5 to    224.0 to    clock report
                                                    439.0 ps    307.6 ps    234.1 ps    of release-04
Largest slew in the clock tree                      59.6 ps     38.6 ps     29.3 ps     clock report
                                                                                        of release-04
==================================================  ==========  ==========  ==========  ================

Sign-off drove ``clk`` from a ``BUFx4_ASAP7_75t_R``, the port driver of the specification. The slew at the pin moves
the insertion delay by about 3.5 ps for each 10 ps at SS (from the Liberty view), so a chip driver with a slower edge
should be allowed for in the chip's tree. The insertion delays of the Liberty view were read from the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the release views (views-07), at 0 and 40 ps of their
tables. The clock report (``make clock-report``) was made on the release layout in the clone of release-04.

Port budgets
------------

The specification leaves 330 ps outside the block on the channel port and 375 ps on the buffer-manager port, in both
directions, counted from the mean clock arrival at the registers, with 25 ps of setup uncertainty and 10 ps of hold
uncertainty. So the block has 833 - 25 - 330 = 478 ps inside for a channel path and 433 ps for a buffer-manager path.
Minimum delays outside are 0 ps. The slack below is sign-off's, against the mean arrival, at SS for setup and at FF
for hold (signoff-11, read again from its parasitics and constraints port by port with ``make port-slack``). What the block uses is its
inside time less the setup slack.

=====================  ====  ========  ==========  ==============  ===========
Port                   Dir   Outside   Used        Setup slack     Hold slack
=====================  ====  ========  ==========  ==============  ===========
``ch_axis_tdata``      in    330 ps    438.5 ps    +39.5 ps        +29.9 ps
``ch_axis_tuser``      in    330 ps    397.7 ps    +80.3 ps        +48.5 ps
``ch_axis_tlast``      in    330 ps    338.8 ps    +139.2 ps       +42.3 ps
``ch_axis_tvalid``     in    330 ps    447.5 ps    +30.5 ps        +47.4 ps
``ch_axis_tready``     out   330 ps    402.9 ps    +75.1 ps        +117.5 ps
``bm_axis_tready``     in    375 ps    343.9 ps    +89.1 ps        +28.8 ps
``bm_axis_tdata``      out   375 ps    366.2 ps    +66.8 ps        +90.7 ps
``bm_axis_tuser``      out   375 ps    363.4 ps    +69.6 ps        +108.4 ps
``bm_axis_tlast``      out   375 ps    358.9 ps    +74.1 ps        +104.4 ps
``bm_axis_tvalid``     out   375 ps    364.2 ps    +68.8 ps        +117.3 ps
=====================  ====  ========  ==========  ==============  ===========

The worst hold slack at a port is +28.8 ps at FF on ``bm_axis_tready``, and the block's worst hold slack is +11.0 ps
inside the decode core, so the channel sequencer must not launch its data earlier than its own clock edge at the mean
arrival. The scan inputs are held to a fifth of the period in function, and ``rst_n`` to one period of wire from its
pin.

The Liberty views give the same port figures against the ``clk`` pin instead of the mean arrival. The view check
compares them with flat timing of the netlist and SPEF, both from the clock pin and with the SDC's port delays. On the
release views it found this (the worst figure of each group, views-07).

===========================  ==================  ==========  ==========  ==========  ==========
Ports                        Figure              SS, flat    SS, view    FF, flat    FF, view
===========================  ==================  ==========  ==========  ==========  ==========
``ch_axis_tdata``            setup               -37.7 ps    -37.6 ps    -46.4 ps    -46.5 ps
``ch_axis_tdata``            hold                333.5 ps    333.6 ps    176.9 ps    177.0 ps
``ch_axis_tlast``            setup               -131.9 ps   -131.6 ps   -65.5 ps    -65.6 ps
``ch_axis_tvalid``           setup               -33.0 ps    -33.0 ps    -28.6 ps    -28.6 ps
``bm_axis_tready``           setup               -134.1 ps   -132.9 ps   -88.4 ps    -88.0 ps
``bm_axis_tdata``            clock to output     809.4 ps    810.4 ps    428.8 ps    429.1 ps
``bm_axis_tvalid``           clock to output     809.2 ps    810.0 ps    424.0 ps    424.4 ps
``ch_axis_tready``           clock to output     846.9 ps    847.5 ps    442.8 ps    443.0 ps
===========================  ==================  ==========  ==========  ==========  ==========

Every figure, single bits included, agrees within 1.2 ps, inside the check's 5 ps. The view's output arcs carry no on-chip derate, so the chip's timer
must apply its derates to the block's cell as to any other cell. The setup and hold arcs already include the block's
own derates. The views' SDC sets no driving cell, so the chip sets its own drivers.

Reset
-----

``rst_n`` is asynchronous to ``clk`` and passes a two-flop synchronizer for both edges. It must stay low for at least
8 rising edges of a running clock, which covers the synchronizer, the two levels of clock gates and one reset edge.
The internal reset starts at the second rising edge after ``rst_n`` falls and ends at the second rising edge after it
rises (*Interface of ldpc_decoder*, section "Reset").

========================  ===========================================  =============================================
Port                      During the internal reset                    After its release
========================  ===========================================  =============================================
``ch_axis_tready``        0                                            1 from the first cycle, and a beat offered
                                                                       then is accepted
``bm_axis_tvalid``        0                                            0 until a codeword has been decoded
``bm_axis_tuser``,        0 from the first reset edge                  0 until the first output beat
``bm_axis_tlast``
``bm_axis_tdata``         not reset, any value                         any value until the first output beat
``scan_out``              0 while ``scan_en`` is 0                     0 while ``scan_en`` is 0
========================  ===========================================  =============================================

Between the fall of ``rst_n`` and the start of the internal reset the ports work as usual, and a beat accepted at the
edge where the internal reset starts is lost. A reset drops every codeword in flight, and a cut output packet ends
without its status beat. The buffer manager discards it when the next ``bm_axis_tuser`` comes.

Scan
----

Every flop is in one of 40 chains, from ``scan_in[i]`` to ``scan_out[i]``. The chains were stitched by location, and
the scan-out path passes a gate held by ``scan_en``, so ``scan_out`` is 0 whenever ``scan_en`` is 0.

==========================================  ===================================  ================
Item                                        Value                                Run
==========================================  ===================================  ================
Chains                                      40, every flop in a chain            checks-06
Longest chain                               295 flops                            checks-06
Shift clock                                 100 MHz (10 ns)                      specification
Setup slack in shift at SS                  +0.76 ns                             signoff-11
Hold slack in shift at FF                   +11.0 ps                             signoff-11
==========================================  ===================================  ================

The scan flop has only an inverted output, so whether a chain inverts depends on its count of flops and clock-cell
inverters. The tester takes each chain's polarity from the chain table that ``make check-scan-shift`` writes
(``build/checks/scan/chains.hex``), not from this document.

The protocol has two settings. In shift, ``scan_en`` and ``test_mode`` are both 1 and the clock runs at up to
100 MHz. ``scan_en`` is also the test enable of every clock gate, so all registers shift. In capture, ``scan_en`` is
0 and ``test_mode`` stays 1. ``test_mode`` holds the chip enables of the nine macros low, so a capture cycle neither
reads nor writes them. The macros are in no chain and have no test of their own in this block, and their read data
registers capture whatever the macros last returned. Sign-off times the functional mode (both at 0) and the shift
mode, in which ``test_mode`` is 1 and ``scan_en`` is a tester input with 2 ns on the tester side, so its switching
before and after a capture edge is timed at 100 MHz. A capture at the functional clock rate is not timed.

Power
-----

The power figures come from the bench's activity on the routed netlist of the release, at SS, with standard cells and
macros apart (checks-06). Full load is codewords back to back at two passes, partial load one codeword every 1,728
cycles converging in one pass, and idle no traffic with the clock running. The macro columns give the timer's figure
(clock pin, enables and leakage) and the internal power that the macro view gives on the address and write-data
pins, which the timer leaves out and the power check adds from the activity.

==========  ==============  ===============  =============  ============  ==================  =========
Load        Standard cells  of it the clock  Macros, timer  Macros, pins  Whole block         Run
==========  ==============  ===============  =============  ============  ==================  =========
Full        19.47 mW        4.39 mW          4.33 mW        2.05 mW       25.85 mW            checks-06
Partial     7.02 mW         1.77 mW          2.52 mW        0.81 mW       10.35 mW (40.04%)   checks-06
Idle        0.43 mW         0.26 mW          1.16 mW        0.00 mW       1.59 mW (6.2%)      checks-06
==========  ==============  ===============  =============  ============  ==================  =========

Idle takes 2.2% of full load in standard cells, against the specification's 15%, and partial load 40.04% of full
load with the macros, against 40%. Sign-off's own power figure for the workload is 47.85 mW, which adds 3 mW to each
macro for the grid and leaves out the macros' bus pins (signoff-11). ``make power-breakdown`` splits the power of the
release layout by unit, clock part, macro pin and sweep (release-04).

Estimates
---------

The SRAM macro ``fakeram7_64x256`` has a typical-only Liberty view and no layout. Everything that rests on that view
is an estimate:

* timing of paths from and to the macros' pins, which sign-off derates by 10% instead of 5%. No port path starts or
  ends at a macro in sign-off's worst port paths (signoff-11), so the port figures above do not rest on it.
* the macros' power in every table above, and so the ratios with the macros.
* the static drop, which takes the macros' power from that view with 3 mW added to each.

The GDS holds each macro as an empty cell, which the chip's GDS merge must fill with the memory's own layout.

Open items
----------

* Partial load takes 40.04% of full-load power with the macros, against the 40% of the specification
  (``signoff/pending``, checks-06). Standard cells alone take 36.1%. The block is not signed off on this target.
  Of the constant part of 1.59 mW, 1.16 mW is macro leakage, which no design change reaches.
* The bound on ``rst_n`` ignores the clock's latency, which a Liberty arc cannot express, so the view's setup figure
  for ``rst_n`` counts from the clock pin. At the chip, ``rst_n`` needs its own bound from its source to the block's
  pin (views-01).
* The design rule deck ran on a draw of the die's windows, as sign-off runs it (signoff-11).
* The SRAM macro's typical-only view makes the figures listed under "Estimates" estimates.
