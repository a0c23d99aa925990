Clocking of ldpc_decoder
========================

``ldpc_decoder`` has one clock, ``clk``, at 1.2 GHz (833 ps) in the functional mode and 100 MHz in scan shift. It
enters on the west edge at mid-height of the logic band and reaches about 10,700 scan flops and, behind clock
gates, the nine SRAM macros. The flow builds the tree in ``flow/cts.tcl`` after placement, and the figures here
are those of run route-02 and of the sign-off run on its layout, signoff-01, whose records are in ``runs/``.

Gates in the tree
-----------------

The RTL gates almost every register, so the tree is mostly a tree of clock gates. They come in two levels.

==================================================  ======  ======================================================
Gates                                               Count   Drive
==================================================  ======  ======================================================
Unit gates on ``clk``                               36      Ports, configuration, slot control, load unit, drain,
                                                            bit-store data, the three slots' macros, the egress
                                                            and the decode core
Macro gates in ``sram_64x256``                      9       One macro clock pin each, below its slot's gate
Below the decode core's unit gate                   41      One gate per block row of the check array (32), the
                                                            pipeline stages A to D, code table, issue, hold and
                                                            the two gates of stage B's metric operands
Below the load unit's and the drain's unit gates    19      Their data, packing and entry registers
==================================================  ======  ======================================================

Only the two flops of the reset synchronizer hang on ``clk`` directly.

Trunk and tree
--------------

The clock pin sits at y = 76.7 um, level with the middle of the band. A trunk of three BUFx12f buffers carries
the clock east along that line, from the core edge through x = 104 um to the centre of the core at x = 206 um, at
about 100 um of wire a stage. The tree builder then makes a balanced tree of BUFx12f buffers below the trunk, with
leaves that aim at a slew of 37.5 ps at the registers at SS and drive at most 64 pins. The trunk buffers are held
while the tree is built, so the builder adds to the trunk but does not take it apart. In run route-02 the tree
holds 558 buffers, 510 of them leaves, and 193 gates, the copies included. Since release 1.1 the builder may also
use BUFx6f, BUFx4f and BUFx2, which it picks for lightly loaded branches, where a BUFx12f burns power for nothing
(power-07).

Clock nets are estimated as M5 wire (19 ohm/um) where the platform assumes 51 ohm/um for clocks, and the upper
clock nets are routed on M4 to M7 to match. Fewer trunk buffers cost less insertion delay: with five, 60 um
apart, the tree's latency at placement was 495 to 516 ps, and with three, 426 to 446 ps.

Clock gates and their enables
-----------------------------

A unit gate sits where placement put it, near its enable logic, and the whole subtree of its registers lies
below it. On the first tree (run cts-01) the decode core's gates received the clock about 200 ps before their
registers, and their enable paths, which start at registers, lost that time: the issue gate's enable missed
setup by 179 ps and five other gates by 44 to 56 ps. The tree builder therefore copies a gate that drives a
spread-out group of registers, and places each copy near its cluster. In run route-02 it made 103 copies, which brought the worst
enable path to -73 ps before repair, and setup repair closed the rest. The macros' chip enables, which the gates
in their wrappers also take, were the other late ends before repair. The copies share the enable net of their
gate and are proved equal to the RTL by the equivalence check of sign-off.

A copied gate sits lower in the tree, so more of the tree above the gates runs while a unit is idle. This costs
idle power, which the power check of the project measures.

SRAM clocks
-----------

Each macro's clock pin is driven by the gate in its ``sram_64x256`` wrapper. The tree builder takes the macro pin
as a sink behind that gate and balances it with the registers, so no separate macro tree is needed. At SS the
macro pins receive the clock 397 to 413 ps after the edge, against a mean of 389 ps at the registers.

Timing after the tree
---------------------

The functional constraints are read again once the tree is built (``::clock_tree_built`` at 1), so that the
port budgets count from the register nearest the mean clock arrival. Setup is then repaired at SS and hold at FF
with the 10 ps hold uncertainty of the constraints. Hold repair adds about 4,500 buffers over the clock tree and
routing stages, nearly all on scan paths, where a flop's inverted output drives the next flop's scan input over a
few microns of wire.

Results
-------

These are the arrivals of the rising edge at the register clock pins of run route-02, midway between their early
and late arrival, from ``make clock-report`` on the final layout and its extracted wires. The port column is the
largest distance of a register on a port path from the mean, against the limit of 5% of the period (41.7 ps).

=========  ==========  ==========  ==========  ==========  =============  ==============
Corner     Min (ps)    Max (ps)    Mean (ps)   Skew (ps)   Slew (ps)      Port (ps)
=========  ==========  ==========  ==========  ==========  =============  ==============
SS         371.5       422.0       389.0       50.5        42.8           18.4
TT         269.0       302.0       280.0       33.1        29.6           11.6
FF         209.8       234.4       218.4       24.6        25.5           7.9
=========  ==========  ==========  ==========  ==========  =============  ==============

The tree was built with 25.8 ps of skew on placement estimates. On the routed layout after repair, the latest
registers, ``upper_bits`` flops of the decode core, arrive 33 ps after the mean, and the port registers stay
within 18.4 ps of it. The clock slew at TT is well under the limit of 60 ps.
