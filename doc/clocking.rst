Clocking of ldpc_decoder
========================

``ldpc_decoder`` has one clock, ``clk``, at 1.2 GHz (833 ps) in the functional mode and 100 MHz in scan shift. It
enters on the west edge at mid-height of the logic band and reaches 11,767 scan flops and, behind clock gates, the
nine SRAM macros. The flow builds the tree in ``flow/cts.tcl`` after placement, and the skew stage
(``flow/skew.tcl``) sets the threshold voltage of some of its cells on the routed wires. The structure was designed
for the part of the tree that runs when no work is pending, because that part counts at every load (power-09,
power-13, skew-01).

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

Above the unit gates: the spine
-------------------------------

The tree builder balances the unit gates by chains of buffers above them, and those run in every cycle. In release
1.3 they were 42 buffers with 241.1 uW at idle, half of it the BUFx12f cells' own power on nets of 2 to 10 fF, and
most of them there to delay the small units by about 200 ps against the decode core (power-13). Once the builder is
done, the tree stage therefore takes out the 51 buffers above the gates and rebuilds that part, keeping the
builder's tree below the gates and its arrival at every register:

1. Each sink above the gates (the 36 unit gates, the copy of the decode core's gate, and the reset synchronizer's two
   flops, 39 in all) takes as its target the arrival that the tree builder gave the loads of its output, read on
   global routes.
2. A spine of three BUFx12f cells runs along the clock pin's line, 105 um apart, each net carrying only the next
   spine buffer. The unit gates move onto that line.
3. Sinks within 100 ps of the earliest target (260.6 ps) hang on the last spine net: the decode core's gate and its
   copy. The others hang on taps, BUFx6f or BUFx4f cells of at most 24 fF of pins and wire and 60 um along the
   spine, grouped by the delay that each sink still needs above its gate, in bands of 60 ps, so that a tap's sinks
   share a chain at its input for the delay that all of them need. The six taps west of the last spine buffer share
   a branch buffer, so that the last spine net carries the early sinks and two branches.
4. Each sink then gets a delay chain of its own: below its gate, in BUFx2 cells, as far as the gate's enable path
   keeps 60 ps of slack at SS, since cells there stop with the unit, and above it for the rest, in HB1xp67 cells,
   which give about 38 ps for a third of a BUFx2's power. The reset synchronizer's flops, which the clock check counts
   among the port registers and which follow no gate, may end their chain in BUFx2's LVT twin, a step of about
   18 ps.
5. The long new nets of the spine, branches and taps err on placement estimates by other amounts than the builder's
   nets did, up to 55 ps between sinks on the routes (power-13). So each target is corrected once by the error that
   the placement estimate shows along the sink's new path on global routes, and the chains are matched to the
   corrected targets.
6. The decode core's gate and its copy take the threshold voltages that bring them closest to each other on global
   routes, since loop stage B runs from the registers of one to those of the other.

In the release layout the part above the gates is 3 spine buffers, 7 taps, a branch buffer and 41 chain cells, 12
of them shared at the taps, and 66 chain cells lie below the gates. The chains put 0 to 143 ps below their gates and
left each sink within 14.6 ps of its corrected target on placement estimates (``build/cts/cts.log``). Its power at each load is in *Results* below.

The skew stage on the routed wires
----------------------------------

On the routed wires the slot 2 macros and the drain, and the two halves of loop stage B, share only the spine, and
each sink lies some picoseconds from its target. After the ECO stage, the skew stage times the routed layout as
sign-off times it: OpenROAD extracts the DEF with the platform's rules and via resistances (``flow/extract.tcl``),
and OpenROAD sessions search the moves (``flow/skew_search.tcl``), read hold again at FF alone
(``flow/skew_hold.tcl``) and report the last figures (``flow/skew_report.tcl``). The router's own extraction read
paths of the spine's layouts from 13.6 ps worse to 17.2 ps better than sign-off's, and its timer read a clock gate's
enable path 10 ps better on the same parasitics, so neither judges the moves (skew-01).

A move takes a clock cell on the worst path's launching branch, off the capturing branch, from RVT to its LVT twin
(to launch earlier), or a cell on the capturing branch alone from LVT to RVT (to capture later). The twins have the
same footprint and pins, so no wire moves. The six cells nearest each end are tried; a move is kept when it gains at
least 0.3 ps at the path's endpoint, keeps the design's worst setup, keeps hold at FF at 12 ps or at the layout's
own hold where that is lower, and keeps the port registers within 36 ps of the mean. The cells above the register
that the port budgets count from are not moved. On the release layout the stage kept 6 of 9 moves (three cells of
the decode core's tree below its gate, the slot 2 gate's two chain cells above it and the load unit's chain cell),
and took setup from +10.8 to +17.4 ps, loop stage B from +10.8 to +20.9 ps and the slot 2 macros'
read data into the drain from +15.8 to +29.5 ps (release-05, skew-01).

Clock gates and their enables
-----------------------------

A unit gate's enable path starts at a register clocked at the leaves and ends at the gate, which receives the clock
earlier, so the path loses the difference. The enables come from the sweep sequencer, the slot control and the
units' own control registers, not from the decode loop. A gate's chain puts delay below the gate only as far as its
enable keeps 60 ps of slack at SS on placement estimates. At global route, before any repair, the worst enable path
is -44.2 ps (the bit store's load data gate; -56.0 ps in release 1.3), and on the final layout every unit gate has
18.3 ps or more at SS (19.4 ps in release 1.3; ``make clock-structure``, release-05, which lists each gate). The gates below the decode core's gate (one per check-array row and pipeline stage) are copied by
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
is needed. The slot gates sit on the spine's line, each at the centroid of its three macros' gates in x, and reach
the macros through the tree builder's branch below them. At SS the macro pins receive the clock 417.2 to 454.7 ps
after the edge, against a mean of 411.8 ps at the registers (clock report, release-05; 416.2 to 439.0 ps against
422.2 ps in release 1.3). The skew stage moved the slot 2 gate's two chain cells to LVT, so that the slot 2 macros'
read data reaches the drain with +29.5 ps of setup instead of +15.8 ps.

Timing after the tree
---------------------

The functional constraints are read again once the tree is built (``::clock_tree_built`` at 1), so that the
port budgets count from the register nearest the mean clock arrival. Setup is then repaired at SS and hold at FF
with the 10 ps hold uncertainty of the constraints. Most hold buffers sit on scan paths, where a flop's inverted
output drives the next flop's scan input over a few microns of wire. The ECO stage repairs hold with a margin of 14 ps,
because sign-off read up to 4 ps less hold than the flow on the scan hops between check-array rows (power-09) and
on loop stages of the decode core (power-13). For the same reason the ECO stage gives LVT cells back to RVT only
down to 20 ps of setup, and it returns the LVT clock gates too, judging each by the later clock below it and its
own enable setup (power-11). The skew stage then moves clock cells for the worst paths on the routed wires, as
described above; on the release layout sign-off reads +19.1 ps of setup and +9.55 ps of hold (signoff-12). The
worst setup path runs in the flip unit's update stage (``r2_bits[65]`` to ``update_state[5]``) and the worst hold
path is a scan hop into ``odd_bits[112]``; neither touches a macro. The worst paths at a macro pin have +21.5 ps of
setup at SS (into macro 7's address) and +12.3 ps of hold at FF (into macro 3's write data), and rest on the macro's
typical-only view, so they are estimates (release-05).

Results
-------

These are the arrivals of the rising edge at the register clock pins of the release 1.4 layout, midway between their
early and late arrival, from ``make clock-report`` on the final layout and its extracted wires (release-05). The port
column is the largest distance of a register on a port path from the mean, against the limit of 5% of the period
(41.7 ps); the clock check, on sign-off's extraction, reads 15.3 ps at SS (checks-07).

=========  ==========  ==========  ==========  ==========  =============  ==============
Corner     Min (ps)    Max (ps)    Mean (ps)   Skew (ps)   Slew (ps)      Port (ps)
=========  ==========  ==========  ==========  ==========  =============  ==============
SS         392.3       450.2       411.8       57.8        58.8           16.9
TT         282.2       315.2       294.7       33.0        38.1           11.0
FF         217.5       239.4       228.4       21.9        29.3           10.9
=========  ==========  ==========  ==========  ==========  =============  ==============

The tree holds 521 buffers and 443 clock gates, copies included. Skew at SS is 15 ps more than release 1.3's
(42.4 ps), the latest register 8 ps later and the earliest 7 ps earlier. The clock above the unit gates, which runs in
every cycle, and the chains below the gates take, in uW (``make clock-trunk`` at each load and ``make clock-chains``,
release-05):

===============================================  ===========  ===========  ===========
Part                                             Idle         Partial      Full
===============================================  ===========  ===========  ===========
Spine, taps, branch and chains above the gates   152.8        152.8        152.8
(52 cells; 43.4 of it in the 41 chain cells)
The 37 unit gates on them                        13.4         32.7         54.5
Above the gates, release 1.4                     166.2        185.5        207.3
Above the gates, release 1.3 (42 buffers and     254.1        271.6        291.6
37 gates)
Chains below the gates (66 cells), release 1.4   0.2          5.6          10.1
===============================================  ===========  ===========  ===========

The largest slew at a register clock pin is 35.7 ps at TT (signoff-12), well under the limit of 60 ps.
