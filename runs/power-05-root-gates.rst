power-05: unit clock gates at the root of the tree
==================================================

With no work pending, the clock tree above the unit gates still switched in every cycle. On the release layout that
part was 44 BUFx12f buffers feeding 86 gates and gate copies spread over the whole band, among them the nine macro
gates along the macro row. It took 0.51 mW at every load, and the gates' own clock pins another 0.05 mW at idle and
0.14 mW at partial load. This run moves each unit's gate to the end of the trunk, near the clock entry, so that the
unit's whole branch stops with the unit.

What changed
------------

* ``bit_store`` gives each slot's three macro gates a gate of their own, enabled while a unit owns the slot
  (``slot_loading``, ``slot_loaded``, ``slot_decoding`` or ``slot_draining``). The bit store already asserts that every
  request meets its slot in one of these states, so the gate never holds back an access.
* ``flow/cts.tcl`` gathers every gate on the clock root at the end of the trunk, before the tree is built, and keeps
  them whole, so the tree builder makes no copies of them. Gates below them may still be copied.
* The tree builder evens out the root gates' branches with buffers above the shallow ones, which would run in every
  cycle. The tree stage moves each gate's chain below the gate, with the same cells, and removes the buffers that
  are left without loads. A smaller buffer list serves the lightly loaded branches.

The tree stage of these runs is that of commit ``9aab9c5``. Release 1.1 keeps the slot gates but not the root
gates (see the combined design below), so ``flow/cts.tcl`` builds the tree as in release 1.0.

Runs
----

Each run went from synthesis on the release commit through the ECO stage with four threads, and power is from
``make check-power`` with the same three bench runs. The clock columns are the clock network's share of the
standard cells, as the power check reports it. Always-on buffers are the tree buffers that no gate stands above.

========================================  ========  ========  ======  =======  ======  ================  =========  =======  =========
Run                                       Full mW   Partial   Idle    Partial  Idle,   Clock, full /     Setup,     Hold,    Design
                                                    mW        mW      /full    cells   partial / idle    ECO (ps)   ECO (ps)  area um2
========================================  ========  ========  ======  =======  ======  ================  =========  =======  =========
release commit                            30.75     13.14     1.97    42.7%    3.6%    4.09/1.91/0.57    +14.8      +8.1     22,787
A, six unit gates at the root             31.40     13.42     2.06    42.7%    3.9%    4.53/2.12/0.63    +8.6       +8.1     not kept
B, 30 gates at the root                   31.33     13.31     1.88    42.5%    3.2%    4.48/2.02/0.46    +15.0      +8.1     22,946
E, B without gate copies                  stopped at global route, -32.1 ps on macro gate enables
F, B with smaller tree buffers            30.83     13.04     1.74    42.3%    2.6%    3.99/1.75/0.32    +14.9      +8.1     22,886
G, F with the delay below the gates       31.04     13.13     1.72    42.3%    2.5%    4.06/1.76/0.27    +10.3      +8.1     23,074
========================================  ========  ========  ======  =======  ======  ================  =========  =======  =========

Run A put only the gates of the decode core, the load unit, the drain and the three slots at the root. The other
unit gates and their copies still spread over the band, and the tree builder made 280 gate copies instead of 105,
so the always-on part grew to 62 buffers and the clock rose at every load. Run B gathered every gate on the clock
root but those that the channel and buffer-manager ports enable in the same cycle, which missed setup by up to 70 ps
after the tree when placed at the root. Its always-on part still held 52 BUFx12f buffers, 0.42 mW. Most of them
stood in chains at the root, which delayed the gates of small units (slot control, configuration) so that their
shallow branches matched the decode core's deep one. Without gate copies (run E), the macro gates' enables, which
divide the word by three, missed setup by 32.1 ps on the global routes, so that run stopped there.

Run F let the tree builder use BUFx6f, BUFx4f and BUFx2 beside BUFx12f, and the chains at the root came out in the
small cells. Run G moved the chains below their gates. Its always-on part is 50 buffers, nearly all small cells
on the port gates' branch, and the idle clock fell from 0.57 to 0.27 mW. The full-load clock is 4.06 mW against
4.09 mW, so the gain does not come from a larger tree at full load. At partial load the clock fell by 0.15 mW,
but the logic rose by about as much: the new tree led the repairs to other cells, and the standard cells as a whole
came out equal at partial load and 0.28 mW higher at full load. Such differences between placements are about
0.1 to 0.3 mW here, so the ratio figures of F and G are within that spread of each other.

::

    CTS-0901  Latency 462.9 - 483.6 ps, skew 20.8 ps, largest slew at a register 43.0 ps
    CTS-0908  Made 91 copies of gates in the clock network.
    Root gate delay: 107 buffers below the gates, 19 left above them removed

The tree's insertion delay rose from 425-446 ps to 463-484 ps, since every branch now starts below a gate at the
trunk's end. Skew stayed at 21 ps. The root gates' enables lost the trunk's whole delay; the worst of them after
the ECO stage had +10.3 ps, and the worst setup path of G is a macro gate enable.

On the combined design
----------------------

Run G was first taken into the combined design of release 1.1, with page packing (power-03-packing), stage B's
own metric operands (power-04), the egress skid register (timing-01) and the fractional-drive cells (power-06).
There more root gates missed setup on the global routes, when the other changes had added logic and 30 to 50 ps
of insertion delay: the channel port's gates by 48 ps, the bit store's read select (whose enable ORs the read flags
of three units) by 36 ps, the drain's gate by 25 ps, and later the slot control's gates by 31 ps from the drain's
pointer. The request paths into the macros missed as well, by up to 109 ps, which led to the bank and address
registers of every request (specification, bit store section). The last form kept at the root only the gates of
the decode core, the load unit, the three slots, the egress and the bit store's read data, eleven in all, and left
the rest beside their registers. Both combined layouts below went from synthesis through the ECO stage with eight
threads, from the same RTL.

=====================================  ========  ========  ======  =======  ======  ================  =========  =======
Combined layout                        Full mW   Partial   Idle    Partial  Idle,   Clock, full /     Setup,     Hold,
                                                 mW        mW      /full    cells   partial / idle    ECO (ps)   ECO (ps)
=====================================  ========  ========  ======  =======  ======  ================  =========  =======
Tree as in release 1.0                 26.00     10.64     2.00    40.9%    4.3%    4.39/2.00/0.63    +14.9      +8.1
Eleven gates at the root               26.31     10.65     1.78    40.5%    3.1%    4.71/1.99/0.40    +10.7      +8.1
=====================================  ========  ========  ======  =======  ======  ================  =========  =======

The root gates cut idle by 0.22 mW, all of it clock, but left partial load where it was, and the full-load clock
rose by 0.33 mW. The ratio fell by 0.4 points only because full load rose, which is no gain, and setup margin fell
by 4 ps. So the root gates are not kept. The slot gates stay in the RTL, since they hold the clock wires of an idle
slot's macros still whatever the tree.

What the root gates showed is that the always-on part came from copies of the unit gates spread over the band, and
from the chains that evened out branches above the gates. Keeping every unit gate whole where placement put it took
the clock at partial load from 2.03 to 1.86 mW and at idle from 0.56 to 0.28 mW on the combined design (power-07,
layouts C and D), but a slot gate kept whole then clocked a far macro 150 ps late, and the release build's RTL missed
setup on that path. Release 1.1 therefore keeps the tree of release 1.0 with the smaller buffers (power-07, layout F).

Not run or not checked
----------------------

* Sign-off was not run on these layouts, only the flow's own timing and ``make check-power``.
* A power breakdown by unit was not run, so the logic's rise in run G is not split by unit.
* Registering each root gate's enable a cycle ahead, next to the gate, was not tried. It would let the gates with
  late enables join the root, but each needs its unit's control to know its work a cycle earlier, and on these
  layouts the gated branches below the root cost as much at partial load as the always-on tree that they replace.
