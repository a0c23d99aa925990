Clocking of ldpc_decoder
========================

``ldpc_decoder`` has one clock, ``clk``, at 1.2 GHz (833 ps) in the functional mode and 100 MHz in scan shift. It
enters on the west edge at mid-height of the logic band and reaches 11,767 scan flops and, behind clock gates, the
nine SRAM macros. The flow builds the tree in ``flow/cts.tcl`` after placement. The structure was designed for the
part of the tree that runs when no work is pending, because that part counts at every load (power-09).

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
about 100 um of wire a stage. The trunk buffers are held while the tree is built, so the builder adds to the trunk
but does not take it apart.

Each unit gate on the trunk's last net is then placed at the centroid of the registers and macro gates that it
clocks (macro gates count at their own place, so a slot gate sits above its three macros), and is kept whole while
the tree builder runs. The tree above the unit gates is therefore only the trunk and the branches that lead to the
gates, and each unit's own tree starts where its registers lie. Two unit gates are exceptions. The decode core's
registers spread over 322 um of the band and the load unit's over 174 um, and a single gate there needs a tree that
crosses the band, which added about 40 ps of insertion delay (layout H3 of power-09). Gates whose registers span
more than 150 um are placed the same way but left to the tree builder, which copies them near each cluster (two
copies of the decode core's gate in power-09).

The tree builder then makes a balanced tree of BUFx12f, BUFx6f, BUFx4f and BUFx2 buffers below the trunk, with
leaves that aim at a slew of 37.5 ps at the registers at SS and drive at most 64 pins. A small unit needs as much
delay up to its registers as the decode core, and the builder puts that delay in a chain of buffers above the unit's
gate, which would run in every cycle. After the tree, each kept gate takes the buffers that fed it alone below it,
next to the gate, as far as its enable path keeps 60 ps of slack at SS. The registers keep their arrival, and those
buffers stop with the unit.

Clock nets are estimated as M5 wire (19 ohm/um) where the platform assumes 51 ohm/um for clocks, and the upper
clock nets are routed on M4 to M7 to match. Fewer trunk buffers cost less insertion delay: with five, 60 um
apart, the tree's latency at placement was 495 to 516 ps, and with three, 426 to 446 ps.

Above the unit gates the tree is the trunk and 39 buffers of the tree builder, which take 0.241 mW in every cycle
(``make clock-trunk`` lists each of them with its load, wires, slew and power at idle). About half of that is the
cells' own power, since the builder uses BUFx12f cells for nets of 2 to 10 fF, and most of the cells are there to
delay the small units by about 200 ps against the decode core. A spine with taps and a delay chain for each gate,
built after the tree builder, took that part to 0.160 mW, but no form of it kept sign-off's setup and the port
register spread together (power-13), so this release keeps the tree above.

Clock gates and their enables
-----------------------------

A unit gate's enable path starts at a register clocked at the leaves and ends at the gate, which receives the clock
earlier, so the path loses the difference. The enables come from the sweep sequencer, the slot control and the
units' own control registers, not from the decode loop. At global route, before any repair, the worst enable path is
-56 ps, and after the ECO stage every unit gate has 19.4 ps or more at SS (``make clock-structure``, release-04;
power-09 lists each gate of release 1.2). The gates below the decode core's gate (one per check-array row and pipeline stage) are copied by
the tree builder near their clusters, as before, because they sit deep below the trunk and their enables would
otherwise lose about 200 ps. The copies share the enable net of their gate and are proved equal to the RTL by the
equivalence check of sign-off.

No unit gate takes its enable from a register clocked ahead on the trunk. Such a register would gain on the enable
the delay that it loses on its own input, whose logic starts at registers clocked at the leaves, and every enable
closes as it is.

SRAM clocks
-----------

Each macro's clock pin is driven by the gate in its ``sram_64x256`` wrapper, below its slot's unit gate. The tree
builder takes the macro pin as a sink behind that gate and balances it with the registers, so no separate macro tree
is needed. Because a slot gate sits at the centroid of its three macros' gates, on the band's lower edge above them,
it reaches each macro with a short branch. At SS the macro pins receive the clock 416.2 to 439.0 ps after the edge,
against a mean of 422.2 ps at the registers (release-04).

Timing after the tree
---------------------

The functional constraints are read again once the tree is built (``::clock_tree_built`` at 1), so that the
port budgets count from the register nearest the mean clock arrival. Setup is then repaired at SS and hold at FF
with the 10 ps hold uncertainty of the constraints. Most hold buffers sit on scan paths, where a flop's inverted
output drives the next flop's scan input over a few microns of wire. The ECO stage repairs hold with a margin of 14 ps,
because sign-off read up to 4 ps less hold than the flow on the scan hops between check-array rows (power-09) and
on loop stages of the decode core (power-13). For the same reason the ECO stage gives LVT cells back to RVT only
down to 20 ps of setup, and it returns the LVT clock gates too, judging each by the later clock below it and its
own enable setup (power-11).

Results
-------

These are the arrivals of the rising edge at the register clock pins of the release 1.3 layout, midway between their
early and late arrival, from ``make clock-report`` on the final layout and its extracted wires (release-04). The port
column is the largest distance of a register on a port path from the mean, against the limit of 5% of the period
(41.7 ps).

=========  ==========  ==========  ==========  ==========  =============  ==============
Corner     Min (ps)    Max (ps)    Mean (ps)   Skew (ps)   Slew (ps)      Port (ps)
=========  ==========  ==========  ==========  ==========  =============  ==============
SS         399.7       442.1       422.2       42.4        59.6           18.2
TT         286.1       314.1       301.0       28.0        38.6           11.4
FF         221.6       242.1       232.4       20.5        29.3           9.6
=========  ==========  ==========  ==========  ==========  =============  ==============

The tree holds 486 buffers and 443 clock gates, copies included. With no work pending, the clock above the unit gates
takes 0.254 mW, as in release 1.2 (``make power-breakdown``, release-04). The largest slew at a register clock pin is
36.0 ps at TT (signoff-11), well under the limit of 60 ps.
