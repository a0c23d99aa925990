power-02: three attempts at the partial-load ratio
==================================================

Partial load must stay within 40% of full-load power, macros included. The breakdown of power-01 shows where the
ratio comes from. Per sweep, the decode core costs about the same in an initializing sweep as in a pass, so decoding
sits near one third. Loading and draining sit near one half, and the constant part (macro leakage, the always-on
clock and cell leakage) counts fully at both loads. A saving that scales with the work of both loads therefore leaves
the ratio as it is or raises it. What lowers it is energy spent per codeword loaded, initialized and drained, and the
constant part. Three attempts were made at causes that the breakdown names, each on a routed layout and measured with
the same three bench runs by ``check-power``.

Every run below starts from the same commit, which already has the frozen outline and the scan enable buffer, and goes
through synthesis, the whole layout flow and the ECO stage with four threads. The figures count the macros' address
and write-data pins, which the timer leaves out and the power check now adds from the activity and the macro view
(5.1 mW at full load on the base run). The base run is the reference for all three.

==========================  =========  ==========  =========  ========  ========  =========  =========
Run                         Full (mW)  Partial     Idle       Partial   Idle,     Setup,     Hold,
                                       (mW)        (mW)       /full     cells     ECO (ps)   ECO (ps)
==========================  =========  ==========  =========  ========  ========  =========  =========
base                        34.63      15.51       2.12       44.8%     4.0%      +11.4      +8.1
a1, write-data steering     31.02      13.29       2.07       42.9%     4.0%      +24.3      +8.1
a2, smaller tree buffers    34.84      15.62       2.16       44.8%     4.2%      +27.3      +8.1
a3, smallest cells and RVT  31.51      14.33       1.89       45.5%     3.6%      +8.0       +8.1
final, a1 and the RVT swap  30.75      13.14       1.97       42.7%     3.6%      +14.8      +8.1
==========================  =========  ==========  =========  ========  ========  =========  =========

Attempt 1: macro data pins that toggle with no work
---------------------------------------------------

power-01 found that ``bit_store`` fed each slot's write data from the load unit's write register unless the decode
core wrote that slot in that cycle. Every change of the load unit's write data reached all nine macros, and the slot
being decoded switched between the two sources in every cycle of a pass, about 31,000 toggles per macro and codeword.
Each slot's write data now come from the unit that owns the slot (the load unit while the slot is loading, the decode
core while it is loaded or decoding) and are zero otherwise. The macros' bus-pin power fell from 5.12 to 2.74 mW at
full load and from 2.75 to 1.21 mW at partial load, and the cells driving those nets saved about 1.2 mW at full load.
The ratio fell by 1.9 points, to 42.9%, and setup closed with more margin. The change is kept.

The first form of this attempt also held the pass bits and the stage-B metric registers through initializing sweeps,
under two new clock gates, since such a sweep forms no metric. Its global routes missed setup by 42.4 ps on the enable
of a check-array row gate that sat early in the tree (``g_row[22]``, clock at 308 ps against 490 ps at the launching
flag), so detailed routing was not started, and that part was dropped without a measurement. By the breakdown it would
have taken at most about 0.4 mW from partial load and 0.8 mW from full load, a few tenths of a point.

Attempt 2: the always-on clock
------------------------------

The tree above the clock gates switches in every cycle and takes 0.56 mW at idle, all in BUFx12f buffers. The tree
builder was given BUFx4f and BUFx6f as well. It used 434 buffers instead of 552, but the always-on part rose from 0.60
to 0.66 mW at idle and the clock network from 4.20 to 4.42 mW at full load, since the smaller buffers need more levels
to the 90 gates and their copies across the band. The ratio did not move. The change is not kept.

Attempt 3: leakage and the smallest cells
-----------------------------------------

Cell leakage is 0.37 mW at SS, 0.26 mW of it in LVT cells, and it counts fully at both loads. This attempt let
synthesis and the repairs use the fractional-drive cells (``*xp*``, ``*x1p*``), which the flow had barred as the kit's
flow does, and returned LVT cells with slack to their RVT twins in the ECO stage. The first version of the swap judged
its steps on a timer that had lost the swapped cells' parasitics: it read +15.2 ps after 21,003 swaps, and the ECO
repair then read -195.9 ps on extracted wires. The second reads the wires again before each judgement and gave 11,244
cells to RVT for a setup slack of +41.3 to +8.2 ps.

Full load fell by 3.1 mW and idle by 0.23 mW, but partial load only by 1.2 mW, because the smaller cells save most
where most logic switches. The ratio rose by 0.7 points, to 45.5%. The smallest cells therefore stay barred while the
partial-load target is open, which is the reason that ``flow/settings.tcl`` and the synthesis settings now give for
the list. The swap to RVT lowers only the constant part, so it is kept on its own. The final run has attempt 1 and
the swap without the smallest cells: 6,160 cells went to RVT for a setup slack of +24.4 to +15.0 ps on the router's
extraction, idle standard-cell power fell from 0.91 to 0.81 mW, and partial load came to 42.7% of full load. Sign-off's
timing on that layout passes in both modes, with +3.4 ps of setup at SS on the buffer-manager port's ``tready`` and
+7.3 ps of hold at FF.

What limits the ratio
---------------------

With attempt 1 and the swap, partial load is 42.7% of full load. By power-01, decoding alone would sit at about 33% and
loading, initializing and draining at about 50%, and the constant part of about 2.1 mW (1.16 mW of it macro leakage,
which no design change reaches) adds roughly two points. Reaching 40% would need the energy per codeword spent outside
the flip passes to fall by about half. Review case S1 (packing the hard and first soft pages eight beats to a word)
cuts loading from 720 to 288 macro accesses. Scaled from attempt 1's figures it would take about 1.4 mW from partial
and 2.8 mW from full load, about 42.1%, and it needs a write buffer, since its packed reads meet the write-back of all
three macros of the slot in turn. It was not built. The row ``power_partial_with_macros`` stays pending with the best
figure.
