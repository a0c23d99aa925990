Integration of ldpc_decoder
===========================

``ldpc_decoder`` is hardened as one flat block for one NAND channel of the controller, placed between the channel
sequencer on its south edge and the buffer manager on its north edge. It is handed over as GDS, an abstract LEF,
Liberty views at SS and FF, a netlist, SPEF at both corners and the functional SDC. Release 1.7's views are written
by ``make views`` into ``build/eco-metal/views/`` from the layout of release 1.7, which is release 1.6's layout with
a change in its metal layers, built from a clean checkout together with release 1.6's (signoff-22, checks-13 and
views-15, recorded in release-08). Release 1.6's views lie in ``build/views/`` (views-14). The abstract of release
1.7 equals release 1.6's in outline and all 191 pins, so a chip built on release 1.6 takes release 1.7 with no
change at its top. That layout passes every check of the sign-off command and every own check of the project, the
partial-load power target among them, with the figures listed under "Estimates" resting on the macro's typical-only
view. Each figure below names the run that made it. The records are in ``runs/``. Where a figure below names a run
of release 1.6, release 1.7 gives the same value, since its cells, places and all wires but 35 nets are release
1.6's (eco-02). Release 1.8 adds a 1.3 GHz grade of the block with release 1.7's function, outline and pins,
built in the same release build, whose own figures are in section "The 1.3 GHz grade" (release-09).

Configuration
-------------

Firmware programs the block with configuration packets on the channel stream, at the addresses that *Interface of
ldpc_decoder* lists in its section "Configuration registers". The write-only register at address 0x05,
``sequence_restart``, restarts the sequence number, so the first codeword opened after the write's beat gets 0.
Firmware that numbers codewords per command can write 0x05 ahead of a command's first page, in the same configuration
packet as its other registers. A write while earlier codewords decode or drain does not touch their status words. The
interface's section "Sequence restart" gives the outcome of every case.

From release 1.7, a write to an address outside the table (0x06 to 0xFF) sets ``DROPPED``, bit 53 of the status
word of the codeword that opens next. It is a notice for firmware that a configuration packet held a bad address,
and not an error flag: the codeword is decoded as usual. Release 1.6 reads the bit as zero. The interface's section
"Dropped configuration write" gives the outcome of every case.

Outline
-------

The block is a 4:1 rectangle whose origin is its lower left corner. The abstract obstructs M1 to M9 over the whole
outline, so chip wires cross the block only above M9.

=====================================  ==========================  ===========================
Item                                   Value                       Run
=====================================  ==========================  ===========================
Die, from the abstract and the DEF     411.534 x 106.110 um        views-12
Die area                               43,668 um2                  signoff-20
Core                                   407.214 x 101.790 um        signoff-20
Core margin on each side               2.16 um                     signoff-20
Macro class in the abstract            ``BLOCK``                   views-01
Obstructions in the abstract           M1 to M9, whole outline     views-01
=====================================  ==========================  ===========================

Pins
----

Signal pins are 0.024 um wide and reach 0.084 um into the outline from its edge. The table gives each group's edge,
layer and span, measured along the edge from the block's origin (views-01, from the abstract of eco-02). The abstract
of release 1.2 has the same spans (views-06), and that of release 1.6 has every pin's shape of release 1.5
(``make lef-compare``, release-07).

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
Rail                            Block (signoff-20)  Budget              Left for the chip
==============================  ==================  ==================  ====================
``VDD``, 0.63 V                 0.58% (3.67 mV)     3% (18.9 mV)        2.42% (15.2 mV)
``VSS``                         0.52% (3.31 mV)     3% (18.9 mV)        2.48% (15.6 mV)
==============================  ==================  ==================  ====================

Release 1.0 measured 0.64% (signoff-08). The block's share holds only when the chip feeds every strap. With fewer straps
fed, the drop inside the block grows, by an amount that no run has measured.

Clock
-----

``clk`` enters on the west edge on M4 at y = 76.716 um. A spine along that line feeds the unit gates, each through
a delay chain of its own, and the tree builder's tree below each gate reaches the 11,767 registers (signoff-20), as
*Clocking of ldpc_decoder* describes. The 120 spare flops have their clock pins tied and are on no clock net. The chip's tree should deliver the clock to the pin early by
the block's insertion delay, so that the chip's port registers are clocked together with the block's own.

==================================================  ==========  ==========  ==========  ================
Figure                                              SS          TT          FF          Run
==================================================  ==========  ==========  ==========  ================
Mean clock arrival at the registers                 414.2 ps    297.0 ps    230.6 ps    signoff-20
Skew between registers                              57.5 ps                             checks-11
Port registers' spread about the mean arrival       20.7 ps     13.5 ps     11.1 ps     signoff-20
Largest slew at a register's clock pin                          36.2 ps                 signoff-20
Insertion delay in the Liberty view, rising clock,  358.1 to                200.1 to    views-12
0 ps slew at ``clk``, early to late                 448.8 ps                237.3 ps
Insertion delay in the Liberty view, 40 ps slew     372.2 to                209.2 to    views-12
at ``clk``                                          462.9 ps                246.3 ps
Macros' clock pins                                  415.0 to    295.9 to    226.0 to    clock report
                                                    443.9 ps    308.7 ps    236.4 ps    of release-07
Largest slew in the clock tree                      58.8 ps     38.1 ps     28.0 ps     clock report
                                                                                        of release-07
==================================================  ==========  ==========  ==========  ================

Sign-off drove ``clk`` from a ``BUFx4_ASAP7_75t_R``, the port driver of the specification. The slew at the pin moves
the insertion delay by about 3.5 ps for each 10 ps at SS (from the Liberty view), so a chip driver with a slower edge
should be allowed for in the chip's tree. The insertion delays of the Liberty view were read from the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the release views (views-12), at 0 and 40 ps of their
tables. The clock report (``make clock-report``) was made on the release layout in the clone of release-07.

Port budgets
------------

The specification leaves 330 ps outside the block on the channel port and 375 ps on the buffer-manager port, in both
directions, counted from the mean clock arrival at the registers, with 25 ps of setup uncertainty and 10 ps of hold
uncertainty. So the block has 833 - 25 - 330 = 478 ps inside for a channel path and 433 ps for a buffer-manager path.
Minimum delays outside are 0 ps. The slack below is sign-off's, against the mean arrival, at SS for setup and at FF
for hold (signoff-20, read again from its parasitics and constraints port by port with ``make port-slack``). What the block uses is its
inside time less the setup slack.

=====================  ====  ========  ==========  ==============  ===========
Port                   Dir   Outside   Used        Setup slack     Hold slack
=====================  ====  ========  ==========  ==============  ===========
``ch_axis_tdata``      in    330 ps    446.2 ps    +31.8 ps        +29.0 ps
``ch_axis_tuser``      in    330 ps    367.4 ps    +110.6 ps       +52.7 ps
``ch_axis_tlast``      in    330 ps    303.0 ps    +175.0 ps       +19.0 ps
``ch_axis_tvalid``     in    330 ps    459.9 ps    +18.1 ps        +33.4 ps
``ch_axis_tready``     out   330 ps    347.3 ps    +130.7 ps       +136.1 ps
``bm_axis_tready``     in    375 ps    331.0 ps    +102.0 ps       +29.3 ps
``bm_axis_tdata``      out   375 ps    364.9 ps    +68.1 ps        +89.2 ps
``bm_axis_tuser``      out   375 ps    368.7 ps    +64.3 ps        +101.1 ps
``bm_axis_tlast``      out   375 ps    357.0 ps    +76.0 ps        +105.4 ps
``bm_axis_tvalid``     out   375 ps    363.7 ps    +69.3 ps        +126.9 ps
=====================  ====  ========  ==========  ==============  ===========

The worst hold slack at a port is +19.0 ps at FF on ``ch_axis_tlast``, and the block's worst hold slack is +2.2 ps
on a scan hop inside the check array, so the channel sequencer must not launch its data earlier than its own clock edge at the mean
arrival. The scan inputs are held to a fifth of the period in function, and ``rst_n`` to one period of wire from its
pin.

The Liberty views give the same port figures against the ``clk`` pin instead of the mean arrival. The view check
compares them with flat timing of the netlist and SPEF, both from the clock pin and with the SDC's port delays. On the
views of release 1.6's layout it found this (the worst figure of each group, the late clock-to-output, views-13).

===========================  ==================  ==========  ==========  ==========  ==========
Ports                        Figure              SS, flat    SS, view    FF, flat    FF, view
===========================  ==================  ==========  ==========  ==========  ==========
``ch_axis_tdata``            setup               -10.8 ps    -10.9 ps    -30.2 ps    -30.3 ps
``ch_axis_tdata``            hold                331.5 ps    331.7 ps    175.4 ps    175.5 ps
``ch_axis_tlast``            setup               -149.5 ps   -149.6 ps   -90.0 ps    -90.1 ps
``ch_axis_tvalid``           setup               -7.9 ps     -8.2 ps     -10.8 ps    -10.9 ps
``bm_axis_tready``           setup               -122.1 ps   -122.2 ps   -80.1 ps    -80.1 ps
``bm_axis_tdata``            clock to output     794.3 ps    795.5 ps    427.4 ps    427.7 ps
``bm_axis_tvalid``           clock to output     790.4 ps    791.6 ps    410.2 ps    410.6 ps
``bm_axis_tvalid``           early output        617.5 ps    617.1 ps    337.7 ps    337.6 ps
``ch_axis_tready``           clock to output     789.2 ps    789.7 ps    430.9 ps    431.2 ps
===========================  ==================  ==========  ==========  ==========  ==========

Every figure, single bits included, agrees within 1.3 ps, inside the check's 5 ps. The views are written with the
inputs of a gate that one signal reaches timed one by one, as the chip's timer and sign-off time them. Timed as
switching together, ``bm_axis_tvalid``'s earliest output at SS comes 5.3 ps sooner, so a chip that wants that
reading keeps this much more hold margin on it (views-13). The view's output arcs carry no on-chip derate, so the
chip's timer must apply its derates to the block's cell as to any other cell. The setup and hold arcs already
include the block's own derates. The views' SDC sets no driving cell, so the chip sets its own drivers.

Reset
-----

``rst_n`` is asynchronous to ``clk`` and passes a two-flop synchronizer for both edges. It must stay low for at least
8 rising edges of a running clock, which covers the synchronizer, the two levels of clock gates and one reset edge.
The internal reset starts at the second rising edge after ``rst_n`` falls and ends at the second rising edge after it
rises (*Interface of ldpc_decoder*, section "Reset").

=====================================  ====================================  ===========================================
Port                                   During the internal reset             After its release
=====================================  ====================================  ===========================================
``ch_axis_tready``                     0                                     1 from the first cycle, and a beat offered
                                                                             then is accepted
``bm_axis_tvalid``                     0                                     0 until a codeword has been decoded
``bm_axis_tuser``, ``bm_axis_tlast``   0 from the first rising edge after    0 until the first output beat
                                       the internal reset starts, one cycle
                                       after ``bm_axis_tvalid`` falls
``bm_axis_tdata``                      not reset, any value                  any value until the first output beat
``scan_out``                           0 while ``scan_en`` is 0              0 while ``scan_en`` is 0
=====================================  ====================================  ===========================================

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
Chains                                      40, every working flop in a chain    checks-11
Longest chain                               295 flops                            checks-11
Spare flops, in no chain                    120                                  checks-11
Shift clock                                 100 MHz (10 ns)                      specification
Setup slack in shift at SS                  +0.75 ns                             signoff-20
Hold slack in shift at FF                   +2.2 ps                              signoff-20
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
macros apart (checks-11). Full load is codewords back to back at two passes, partial load one codeword every 1,728
cycles converging in one pass, and idle no traffic with the clock running. The macro columns give the timer's figure
(clock pin, enables and leakage) and the internal power that the macro view gives on the address and write-data
pins, which the timer leaves out and the power check adds from the activity.

==========  ==============  ===============  =============  ============  ==================  =========
Load        Standard cells  of it the clock  Macros, timer  Macros, pins  Whole block         Run
==========  ==============  ===============  =============  ============  ==================  =========
Full        20.15 mW        4.53 mW          4.33 mW        2.05 mW       26.53 mW            checks-11
Partial     7.16 mW         1.75 mW          2.52 mW        0.81 mW       10.49 mW (39.5%)    checks-11
Idle        0.36 mW         0.17 mW          1.16 mW        0.00 mW       1.52 mW (5.7%)      checks-11
==========  ==============  ===============  =============  ============  ==================  =========

Idle takes 1.8% of full load in standard cells, against the specification's 15%, and partial load 39.5% of full
load with the macros, against 40%, with 0.12 mW to spare. The 1,020 spare cells leak 1.06 uW at SS and never
switch (``make spares``). Sign-off's own power figure for the workload is 48.39 mW, which adds 3 mW to each macro for
the grid and leaves out the macros' bus pins (signoff-20). ``make power-breakdown`` splits the power of the release
layout by unit, clock part, macro pin and sweep (release-07).

Estimates
---------

The SRAM macro ``fakeram7_64x256`` has a typical-only Liberty view and no layout. Everything that rests on that view
is an estimate:

* timing of paths from and to the macros' pins, which sign-off derates by 10% instead of 5%. The channel inputs end
  at the ingress registers and the buffer-manager outputs start at the egress registers, so the port figures above
  do not rest on it. Inside the block, the worst setup path at a macro pin, +16.7 ps at SS from macro 8's read data into
  the drain's read register, is the block's worst setup path (+21.8 ps into a macro's pins), and the worst hold path
  at a macro pin has +16.4 ps at FF (into a macro's write data). The worst paths that touch no macro have +17.9 ps of
  setup, in the flip unit, and +2.2 ps of hold (``make macro-paths``, signoff-20, release-07).
* the macros' power in every table above, and so the ratios with the macros.
* the static drop, which takes the macros' power from that view with 3 mW added to each.

The GDS holds each macro as an empty cell, which the chip's GDS merge must fill with the memory's own layout.

Open items
----------

* Partial load takes 39.5% of full-load power with the macros, 0.12 mW under the 40% of the specification
  (checks-11), and the macros' share of it is an estimate. Of the constant part of 1.52 mW, 1.16 mW is macro leakage.
* The bound on ``rst_n`` ignores the clock's latency, which a Liberty arc cannot express, so the view's setup figure
  for ``rst_n`` counts from the clock pin. At the chip, ``rst_n`` needs its own bound from its source to the block's
  pin (views-01).
* The design rule deck ran on a draw of the die's windows, as sign-off runs it (signoff-20).
* The SRAM macro's typical-only view makes the figures listed under "Estimates" estimates.

Spare cells
-----------

The layout carries 60 groups of 17 spare cells, one every 20 um across the logic band in three rows, for a later
change of function in the metal layers alone (*Floorplan of ldpc_decoder*, section "Spare cells"). They are in the
netlist, the SPEF and the GDS like any cell, with their inputs on a tie-low net of their group and their outputs
open, and they add no arc, pin or port to the views. A later metal-only release keeps the outline, pins, cells and
places, and changes the views' timing only where it wires spares in.

The 1.3 GHz grade
-----------------

Release 1.8 adds a grade of the block for a 1.3 GHz clock (769 ps), for controllers whose channel PHY runs a
5,200 MT/s bus at 1:4. It has release 1.7's function, outline, pins and pin shapes, so it takes the same place in the
chip as the 1.2 GHz part, and only its views and the figures of this section differ. ``make views`` writes its views
into ``build/1g3/views/`` beside the 1.2 GHz part's, from the grade's layout in the release build (views-18), and
``make grade-lef-compare`` finds its abstract's outline and all 191 pins equal to release 1.6's. Its constraints are
``constraints/func_1g3.sdc`` and its sign-off configuration ``signoff/ldpc_decoder_1g3.toml``.

The port budgets keep their share of the period: 305 ps outside the block on the channel port and 347 ps on the
buffer-manager port, with the same uncertainty, so a channel path has 769 - 25 - 305 = 439 ps inside the block and a
buffer-manager path 397 ps. The scan ports get 153.8 ps in function. The slacks are sign-off's, at SS for setup and FF
for hold against the mean arrival, read port by port from its parasitics (signoff-25, ``make grade-port-slack``).

==================  ===  =======  ========  ===========  ==========
Port                Dir  Outside  Used      Setup slack  Hold slack
==================  ===  =======  ========  ===========  ==========
``ch_axis_tdata``   in   305 ps   395.0 ps  +44.0 ps     +18.3 ps
``ch_axis_tuser``   in   305 ps   331.5 ps  +107.5 ps    +42.6 ps
``ch_axis_tlast``   in   305 ps   377.5 ps  +61.5 ps     +43.0 ps
``ch_axis_tvalid``  in   305 ps   426.3 ps  +12.7 ps     +26.3 ps
``ch_axis_tready``  out  305 ps   343.3 ps  +95.7 ps     +142.1 ps
``bm_axis_tready``  in   347 ps   327.3 ps  +69.7 ps     +20.3 ps
``bm_axis_tdata``   out  347 ps   326.8 ps  +70.2 ps     +86.5 ps
``bm_axis_tuser``   out  347 ps   328.7 ps  +68.3 ps     +105.5 ps
``bm_axis_tlast``   out  347 ps   318.4 ps  +78.6 ps     +101.3 ps
``bm_axis_tvalid``  out  347 ps   317.1 ps  +79.9 ps     +100.9 ps
==================  ===  =======  ========  ===========  ==========

The grade's worst setup path is ``ch_axis_tvalid`` into the ingress clock gate's enable (+12.7 ps), and its worst hold
path a scan hop at FF (+9.0 ps, against +2.2 ps in the 1.2 GHz part). Its clock reaches the registers between 378.5
and 430.4 ps at SS, 405.2 ps on average, with the port registers within 26.8 ps of the mean, against the grade's
38.5 ps (checks-16).

=======  ==============  ===============  =======  ================  =========
Load     Standard cells  of it the clock  Macros   Whole block       Run
=======  ==============  ===============  =======  ================  =========
Full     21.30 mW        4.84 mW          6.81 mW  28.11 mW          checks-16
Partial  7.65 mW         1.88 mW          3.51 mW  11.16 mW (39.7%)  checks-16
Idle     0.43 mW         0.19 mW          1.16 mW  1.59 mW (5.7%)    checks-16
=======  ==============  ===============  =======  ================  =========

The macro column adds the timer's figure and the bus pins' power, as in section "Power". Idle takes 2.0% of full load
in standard cells, and partial load 39.7% of full load with the macros, 0.085 mW under 40%. A quarter of the grade's
cells are LVT (25.4%, against 12.6% in the 1.2 GHz part) and none is SLVT, so its cells leak 202 to 251 uW at SS
against 163 to 200 uW. The static drop is figured with 3.25 mW added to each macro.

Release history
---------------

Release 1.5 brought ``sequence_restart`` as a functional ECO on release 1.4's layout (eco-01), and its hand-off views
were written from the ECO's layout (release-06). Both releases build from tag ``v1.5``. Release 1.4 and earlier drop
a write to 0x05, as they drop every write to an address that no register uses.

Release 1.6 takes the register into the RTL, bench and model and is laid out again from synthesis with the spare
cells, on release 1.5's outline, pins, macros, power grid and clock structure (spares-01, release-07). Its abstract
has release 1.5's outline and every pin with its shapes, so the chip's floorplan and wiring stay as they were. Its
timing and power figures in these notes differ from release 1.5's: worst setup +16.7 ps against +18.4 ps, hold
+2.2 ps against +9.56 ps, port registers' spread 20.7 ps against 15.5 ps in the clock check, full load 26.53 mW
against 25.70 mW, and the port slacks of the table above, so the chip's timing is read again from release 1.6's views.
