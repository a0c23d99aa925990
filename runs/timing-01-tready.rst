timing-01: bm_axis_tready stops at the egress port stage
========================================================

In release 1.0 the worst setup path at sign-off, +3.4 ps at SS (signoff-08), started at the input port
``bm_axis_tready``, which arrives 375 ps after the mean clock edge. The egress formed its take from it
(``beat_valid & (~out_valid | bm_axis_tready)``), and that take fed the drain's credit counter, queue pointers and
count and the enables of both egress clock gates, so the port's budget was spent on a path from the north edge into
the drain.

The egress now has a skid register of one beat behind its port registers. The drain takes a beat whenever the skid
register is empty, so its take is ``beat_valid & ~skid_valid``, a function of registers alone, and the drain itself
is unchanged. ``bm_axis_tready`` reaches only the port stage: the flags ``out_valid`` and ``skid_valid`` and the hold
select of the 66 port data registers. The three clock gates of the egress take register enables (``beat_valid |
out_valid``, ``beat_valid | skid_valid`` and ``beat_take & out_valid``, each with the reset). What the port shows is
the same as before, cycle for cycle, so every bench run passes unchanged, with 864 cycles per codeword.

Two layouts were built with ``make THREADS=4 build/route/ldpc_decoder.def``, and sign-off's timing check ran on each.
On the first (timing-01a) the path from ``bm_axis_tready`` had +33.6 ps and the block +11.8 ps, but the layout check
failed on five of the top chains, which ended on ``bm_axis_tdata`` registers. The chains are stitched by location
after a first placement, and in the top bands the westmost flop of the return half was now a port register, whose
output would also carry the scan-out gate and its wire to the west edge. The placement script now ends each chain on
the last flop that is neither a port register nor the reset synchronizer's first stage. That changes the placement,
and the second layout (timing-01) passes the layout check with all 40 chains, but its timing came out worse.

On timing-01 the path from ``bm_axis_tready`` at sign-off, SS, ends at the ``bm_axis_tuser`` register::

    375.0  824.3 v input external delay
     13.2  837.5 v bm_axis_tready (in)
     47.4  885.0 v hold28606/Y (BUFx4_ASAP7_75t_R)
     27.5  912.5 v input23277/Y (BUFx6f_ASAP7_75t_L)
     25.0  937.5 ^ _47686_/Y (INVx2_ASAP7_75t_L)
     28.1  965.6 ^ hold29184/Y (BUFx2_ASAP7_75t_R)
     50.3 1015.9 ^ _47687_/Y (AND2x6_ASAP7_75t_R)                fanout 21
     68.1 1084.0 ^ rebuffer14372/Y (BUFx3_ASAP7_75t_R)           fanout 20
     62.9 1146.9 ^ _78672_/Y (AO33x2_ASAP7_75t_R)
          1152.3   data required time at u_bm_egress.bm_axis_tuser (SDFHx1, clock at 376.8 ps)
            5.3   slack (MET)

The logic is now one gate level and a fanout tree, but two hold buffers take 75 ps, and the timer takes the capture
register's clock 72 ps earlier than that of the register that the port budget counts from. Every port data register
needs ``bm_axis_tready``, so the fanout of 68 cannot go, and the slack on this path follows the clock tree and the
hold repair of each layout (+33.6 ps on timing-01a, +5.3 ps on timing-01). The block's worst setup path on
timing-01 reads macro 8 into the bit store's drain read register, at +4.1 ps. It rests on the macro's typical-only
view and is an estimate. That layout's routes left +8.9 ps on the router's extraction, under the ECO stage's floor of
15 ps, so the leakage recovery moved 6,447 cells to RVT only off the paths under that floor and ended at +9.1 ps.

=============================================  ======================  ======================  ======================
Figure                                         release 1.0             timing-01a              timing-01
                                               (signoff-08)
=============================================  ======================  ======================  ======================
Setup slack, func, SS, sign-off                +3.4 ps                 +11.8 ps                +4.1 ps
Worst setup path                               ``bm_axis_tready`` to   check-array row flag    macro 8 to
                                               the drain's ``credit``  to row 12's gate        ``drain_read_data``
Worst setup path from ``bm_axis_tready``       +3.4 ps                 +33.6 ps                +5.3 ps
Worst setup path into ``credit``               +3.4 ps                 +132.6 ps               +137.2 ps
Worst output port, setup                       not recorded            +41.3 ps                +77.0 ps
Hold slack, func and shift, FF, sign-off       +7.3 ps                 +7.3 ps                 +6.4 ps
Worst hold path from ``bm_axis_tready``, FF    not recorded            +40.7 ps                +43.3 ps
Setup and hold after the ECO stage, router     +14.8 ps, +8.1 ps       +11.0 ps, +8.1 ps       +9.1 ps, +8.0 ps
Clock latency at SS, skew, port spread         394, 42.3, 17.8 ps      397.7, 32.4, 17.7 ps    414.5, 41.3, 23.1 ps
Synthesized cells, flops                       43,155, 10,672          43,543, 10,739          43,543, 10,739
Placed cells without fill, decap and taps      54,782                  54,689                  56,379
Threshold mix of the placed cells              85.7% RVT, 14.3% LVT    85.1% RVT, 14.9% LVT    84.8% RVT, 15.2% LVT
Utilization                                    55.0%                   55%                     55%
Layout check                                   0 failed                5 chains failed         0 failed
Power, full load, cells and macros             22.25 and 8.51 mW       22.68 and 8.50 mW       22.65 and 8.50 mW
Partial over full load, macros counted         42.7%                   42.8%                   42.8%
Idle over full load, standard cells            3.6%                    4.0%                    3.9%
=============================================  ======================  ======================  ======================

On timing-01, 99.98% of flops are behind clock gates (10,737 of 10,739), the mutant check catches 27 of 30 and 15
of 20 as in the release, with the four mutants drawn in the egress all caught, and coverage stays at 100% of lines
and 99.6% of branches. Power comes from ``make check-power``, and the egress's own gates are closed in idle cycles,
so the rise of idle power (0.81 to 0.88 mW in the cells, 0.06 mW of it clock) lies in the tree, which was not traced
further. The partial-load row of ``signoff/pending`` stays open at 42.8%.

``bm_axis_tready`` reaches 68 flops, not one. No port stage in which it reached a single flop could follow
AXI4-Stream. At each edge the port registers must either keep a waiting beat or move on to the next one, and only
``bm_axis_tready`` at that same edge says which. A stage that learns it one cycle later has to offer the same beat
again after it is taken, so a ready buffer manager would take it twice. The skid register instead keeps ``tready``
out of the drain, which is what the release's path needed.

Runs that passed on timing-01: sign-off's lock, design, bench, coverage and mutant checks (on the RTL), its timing
groups and its gate-level check (24 of 24 runs on the synthesized and final netlists), ``make THREADS=4 equiv`` on the
placed netlist, ``check-outputs-known``, ``check-gating``, ``check-scan-shift``, ``check-layout`` and ``check-clock``.
``check-power`` fails on the partial-load ratio, as it did in the release. Synthesis now warns that before reset has
acted the egress's port data are unknown in a four-state run, because their hold select comes from unreset flags,
and the check of known outputs after reset passes on the RTL and the netlist. Not run: the whole sign-off, with its
DRC, LVS, IR drop and power checks, the record check against ``runs/signoff.csv``, whose figures this layout changes,
and the hand-off views.

Later form
----------

On the combined layout of release 1.1, whose unit gates are kept whole and whose insertion delay is about 630 ps,
sign-off read -9.0 ps at SS from ``bm_axis_tready`` to ``bm_axis_tdata[50]``, through a hold buffer on the pin and the
hold select of the 66 port data registers (13 endpoints). The egress therefore holds its beats in a two-entry buffer
and shows the older entry through a multiplexer, so that the pin reaches only the two valid flags and the read
pointer. The drain and the ports see the same cycles as with the skid register. Its figures are in signoff-09.
