power-03-packing: page packing during loading
=============================================

Review case S1 found that loading a codeword costs 720 macro accesses: 144 writes for the hard page, a
read-modify-write of every word for the first soft page and another for the second. Each access pulses a macro clock,
and every write toggles the data pins of the slot's three macros. The load unit now collects the hard and first soft
pages eight beats to a word and writes them packed into words ``4p`` and ``4p + 1`` of the slot, reads both packed
words back at the first two beats of each group of the second soft page, and writes every final word once. A
codeword's loading takes 72 reads and 216 writes, 288 accesses, which a count in simulation confirmed on every
codeword of the workload run (72 reads and 216 writes between closes).

No write buffer was needed. A packed read can meet only the final write of word ``4p - 2`` or ``4p - 1``, whatever
the gaps between beats, and with the packed words at ``4p`` and ``4p + 1`` those writes always go to the two other
macros of the slot. The specification gives the argument under page packing. The load unit has a 256-bit hold
register that collects the first two pages and then holds the packed hard word of the group being merged, and the
bit store now returns the whole 256-bit word to the load unit.

Layout runs
-----------

Each run went from synthesis through the ECO stage with four threads, on the frozen outline. The first two stopped
before detailed routing, because the global routes missed setup by more than 2% of the period.

The first run missed by 59.5 ps at the copies of the check array's row gates, on the stop decision::

    u_decode_core.u_check_array.g_row[15].flag  clock 484.6 ps
    clone_1_u_decode_core_u_check_array_g_row_2__u_gate_icg/ENA  clock 314.3 ps, setup 121.3 ps   -59.5 (VIOLATED)

The decision ran from 32 flags spread over the array, through the squash, into every row gate enable in one cycle,
and the placement had put copies of the group 0 row gates near the north edge, early in the tree. The same path had
stopped the first form of attempt a1 (power-02) at -42.4 ps. The OR of the flags is now a register, loaded in every
cycle from the flags as that cycle's writes leave them, so the decision keeps its cycle and starts at one flop.

The second run then missed by 37.3 ps from the load unit's write word through the division by three into a macro
clock gate::

    u_load_unit.load_write_word[7]  clock 494.8 ps
    u_bit_store.g_macro[7].u_sram.u_gate.icg/ENA  clock 342.6 ps, setup 51.5 ps   -37.3 (VIOLATED)

This path was already the release layout's worst on the global routes (+5.1 ps from ``load_read_word``). The load
unit now sends the bank of each read and write as a register beside its word, and the bit store asserts that the two
agree. The third run routed with +7.0 ps on the global routes and closed after the ECO stage.

Results
-------

Power is that of ``make check-power`` at SS on the final layout, with the macros' bus pins counted. The release
figures are those of runs power-02 (final row) and checks-03, which a fresh run of the release commit on this
machine gave again to the last digit. Cells, cell area and utilization are those of the sign-off placement check
(``--only placement``), and timing is the flow's after the ECO stage.

===============================  ==============  ==============
Figure                           Release 1.0     Page packing
===============================  ==============  ==============
Full load                        30.75 mW        29.19 mW
Partial load                     13.14 mW        11.99 mW
Idle                             1.97 mW         2.05 mW
Partial over full, with macros   42.7%           41.1%
Idle over full, cells            3.6%            3.9%
Setup slack after the ECO stage  +14.8 ps        +14.6 ps
Hold slack after the ECO stage   +8.1 ps         +8.1 ps
Placed cells                     54,782          60,078
Standard cell area               8,684 um2       9,362 um2
Utilization                      55.0%           56.6%
===============================  ==============  ==============

::

    power workload standard cells  22.810 mW (clock 4.497), macros 6.376 mW (4.332 from the timer, 2.045 on the bus pins)
    power partial  standard cells   8.663 mW (clock 2.060), macros 3.326 mW (2.520 from the timer, 0.807 on the bus pins)
    power idle     standard cells   0.887 mW (clock 0.594), macros 1.160 mW
    FAIL power_partial_ratio 41.1% of workload with the macros (at most 40%), 38.0% in standard cells
    PASS power_idle_ratio 3.9% of workload in standard cells (at most 15%), 7.0% with the macros

The macros fell by 1.22 mW at partial load and 2.13 mW at full load, close to the estimate of power-02. The standard
cells rose by 0.07 mW at partial load and 0.56 mW at full load, 0.40 mW of it in the clock network, whose tree was
built anew on the new placement (114 copies of gates in the final layout). Idle rose by 0.08 mW, mostly the leakage
of the new cells. The load read path is now 256 bits wide, and the hold register, its multiplexers and the new
registers add 387 flops (11,059 against 10,672) and about 2,200 cells to synthesis (45,310 against 43,155). The ratio
fell by 1.6 points and is still 1.1 points above 40%, so the row ``power_partial_with_macros`` stays open. By the
algebra of power-01, the remaining 1.1 points need about 3.4 nJ less per codeword in loading, initializing or
draining, or about 0.6 mW less in the constant part.

The other checks on this layout pass. ``make check-gating`` finds 11,057 of 11,059 flops behind gates (99.98%) in 40
chains of at most 277 flops, ``make check-clock`` puts the port registers within 16.9 ps of the mean clock arrival,
``make check-scan-shift`` shifts through all 40 chains, ``make check-outputs-known`` finds no control output unknown
after reset on the RTL or the netlist, and ``make equiv`` proves the netlist equal to the RTL. ``make bench`` passes
with 864 cycles a codeword, 100% of lines and 99.6% of branches, and 28 of 30 mutants (16 of 20 in control logic)
against 27 of 30 and 15 of 20. One new survivor is the load unit's unit clock enable stuck at 1, which changes only
power.

The gate-level and timing checks of the sign-off command were run on this layout (``--only gatesim`` and ``--only
corners,parasitics,slack,clocks,electrical``), and all pass. Every bench run passes on the synthesized and the final
netlist from four starts. Setup slack is +11.7 ps at SS (release +3.4 ps), on the widened load read path, and hold
slack +5.4 ps at FF (release +7.3 ps), on a scan path::

    slack setup/func/SS | 0.011702 ns, u_bit_store.g_macro[8].u_sram.u_macro/rd_out[137] to u_bit_store.load_read_data[137]$_DFF_P_/D
    slack hold/func/FF  | 0.005369 ns, u_decode_core.shift_c[19]$_DFF_P_/QN to u_decode_core.shift_d[19]$_DFF_P_/SI

The setup path starts at a macro, whose timing view is typical only, so that figure is an estimate.

Not run or not checked
----------------------

* The whole sign-off was not run. Its IR drop, DRC, LVS, routing, power, equivalence and record checks and the hand-off
  views were not run on this layout, and ``runs/signoff.csv`` still holds the release figures.
* The bench has no run in which a hard or first soft page follows at once a second soft page that was cut within
  three beats after a beat ``8p``, where the load unit drops the capture of the packed hard word. That case was
  checked with further vectors from the model's writer (short and cut second soft pages followed at once by good
  codewords, with gaps of 0 to 40 beats), which pass with the drop and fail without it, but those vectors are not in
  the project, because the bench and its vectors are locked. A mutant that removes the drop would survive the bench.
  (bench-02 later found that this holds for one of the drop's three terms at a time: without all three, the locked
  ``reset_drain`` run fails, and the further runs of ``make bench-extra`` catch two of the three single terms.)
* The split of power by unit (``make power-breakdown``) was not run, so the figures above do not say how much of the
  rise in the standard cells is the new logic and how much the different placement and clock tree.
