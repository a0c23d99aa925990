power-04: an initializing sweep that leaves the metric trees still
==================================================================

By power-01 the decode core spent as much on an initializing sweep as on a flip pass, although that sweep forms no
metric. Stage B's metric trees read R1's check state and the pass bits, and both took a new column in every cycle
of every sweep, so the trees and the metric registers of R2 switched through the whole sweep for results that
stage C masks. This run gives the trees operands of their own. ``flip_unit`` keeps a copy of the rotated check
state (``r1_metric_state``) beside ``r1_state``, and the copy, the pass bits and the table of stepped terms load on
a clock that a new gate opens only for pass columns. R2's ``r2_metric`` and ``r2_metric_step`` have a second gate
one stage later. The enables are two flags, ``pass_a`` and ``pass_b``, that ``sweep_sequencer`` registers beside its
column records, so each is a flop ORed with the reset and is fixed for the whole sweep. ``entry_state`` and R2's
check state still take ``r1_state``, so the loop gains no logic. The specification (Decode pipeline) describes the
operands.

The first form of this idea (power-02, attempt 1) missed setup by 42.4 ps at global route on the enable of a
check-array row gate. Here the new gates have registered enables, and the global-route report was read as soon as it
was written, while detailed routing ran. After the repair on global routes the worst setup path was -0.4 ps, from
``flips`` to the sequencer's flip count, outside the loop, and within the 2% of the period at which the flow stops.
The ten worst endpoints held stage B at +2.9 ps and two macro gates at +4.8 and +5.9 ps. No gate of the decode core
and no stage-A register was among them, so all of those had more than +8.9 ps there.

::

    global route, after its repair:  worst slack max -0.4   (release 1.0: +11.3)
    u_decode_core.u_flip_unit.r1_metric_state[123]  ->  r2_metric[24][3]       2.9 slack (MET)
    u_load_unit.load_read_word[7]  ->  u_bit_store.g_macro[6].u_sram.u_gate.icg  4.8 slack (MET)
    after the ECO stage:  Loop stage A  row_select[0] -> r1_state[11]  15.0 slack (MET)

On the final layout, timed again with its extracted wires at SS, the worst enable of a check-array row gate has
+28.3 ps (release 1.0: +10.2 ps on ``g_row[25]``), the new gates +27.7 ps (``u_metric_b_gate``) and +42.5 ps (a copy
of ``u_metric_a_gate``), and the worst gate enable of all +24.1 ps, on a copy of the decode core's unit gate.

Results
-------

Power is from ``make check-power`` and counts the macros' bus pins. The release figures are those of checks-03 and
power-02, which a fresh build of the same commit on this machine with four threads repeated to the last digit. This
run went from synthesis through the ECO stage with four threads as well.

===============================  ===========  =========
Figure                           Release 1.0  power-04
===============================  ===========  =========
Full load                        30.75 mW     30.38 mW
Partial load                     13.14 mW     12.88 mW
Idle                             1.97 mW      2.13 mW
Partial over full, macros        42.7%        42.4%
Idle over full, standard cells   3.6%         4.4%
Setup after the ECO stage        +14.8 ps     +13.9 ps
Hold after the ECO stage         +8.1 ps      +8.1 ps
Placed cells                     54,782       51,725
Flops                            10,672       11,314
Clock gates, copies included     195          467
Utilization (design area)        55% (22,787  55% (22,755
                                 um2)         um2)
===============================  ===========  =========

``make power-breakdown`` ran on both layouts, as in power-01. The decode core spends 0.91 nJ less on an
initializing sweep and 0.20 to 0.26 nJ more on a pass, where the copy clocks 640 more flops.

========================  ===========  ==============  ==========  ==============
Window                    Release 1.0  Release 1.0     power-04    power-04
                          core nJ      block above     core nJ     block above
                                       idle nJ                     idle nJ
========================  ===========  ==============  ==========  ==============
Full, initializing        4.612        6.651           3.691       5.720
Full, pass 1              4.446        6.727           4.644       6.885
Full, pass 2              4.074        6.210           4.335       6.437
Partial, initializing     4.535        5.199           3.628       4.300
Partial, pass 1           4.069        4.958           4.313       5.233
========================  ===========  ==============  ==========  ==============

The saving is smaller in the ratio than the sweep alone promises, because the clock tree changed. The tree builder
made 375 copies of gates instead of 105, 269 of them of the check array's row gates, and the tree above the gates
grew from 44 to 71 BUFx12f buffers. That tree switches at every load, so idle rose by 0.16 mW (0.509 to 0.669 mW in
the always-on buffers), and the gates below gates took 0.61 mW at full load instead of 0.32 mW. By the breakdown's
algebra the ratio went from 42.6% to 42.2%, and without the larger always-on tree it would be about 41.9%. The
change adds two gates and 642 flops below the unit gate, and the row flops are no more spread out than before, so
the cause of the tree builder's many copies of the row gates is not known. Its copying is the next place to look. The row
``power_partial_with_macros`` stays pending at 42.4%.

Checks
------

* ``signoff run ... --only lock,design,bench``: every bench run passes, ``FIGURE codeword_cycles 864``.
* ``make bench``: coverage 100% of lines and 99.6% of branches, mutants 27 of 30 and 15 of 20, as in release 1.0,
  with the same eight survivors. The draw took one mutant of ``r2_metric`` in place of one of the reset
  synchronizer, and both were caught.
* ``make equiv``: the placed netlist is equivalent to the RTL.
* ``make check-clock``: the port registers lie within 13.3 ps of the mean arrival (release 1.0: 17.8 ps).
* ``make check-gating``: 99.98% of flops behind gates, 40 chains of at most 283 flops.
* ``make check-power``: fails on the partial-load ratio as release 1.0 does, and idle passes.

An initializing sweep still writes no bit state. The write-back and its stage-D gate are unchanged, and every bench
run matches the model bit for bit.

Not run or not checked
----------------------

* The sign-off command's timing, layout and gate-simulation checks were not run on this layout. The netlist ran
  only the three power runs of the bench, which passed with status beats 864 cycles apart.
* The global-route figures of stage A and of the gate enables are bounded by the ten worst endpoints of the
  report, not read path by path. Detailed routing was not held for them.
* The equivalence proof covers the placed netlist, not the routed one.
* The breakdown of release 1.0 took its sweep marks from the new RTL, whose status beats met the release netlist's
  cycle for cycle.
* The gate counts in the clocking notes are those of route-02 and were not brought to this layout.
