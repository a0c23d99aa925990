power-09: a clock structure for the tree that runs with no work pending
======================================================================

On release 1.1 (layout F of power-07) the clock above the unit gates takes 0.675 mW at idle, a third of the
constant part of partial-load power (``make power-breakdown`` on a build of ``83b3e14``)::

    tree buffers, not behind a gate     0.624       0.624    0.624
    unit gates on the always-on tree    0.250       0.156    0.051
    always-on clock (tree and unit gates)  0.675               0.972

The tree builder copies each unit gate near every cluster of its registers, so the tree above the copies reaches
across the band and runs in every cycle. Kept whole where placement put them (layouts D and G of power-07), the gates cut
that part to 0.28 to 0.36 mW, but their own trees crossed the band, the insertion delay at SS rose by about 200 ps
and a slot gate clocked a far macro 150 ps late.

The structure
-------------

The clock tree stage now builds the tree in four steps (``flow/cts.tcl``, described in the clocking document):

1. The trunk of three BUFx12f from the west clock pin, as before.
2. Each unit gate on the trunk's last net is placed at the centroid of the registers and macro gates below it
   (above the macro row), and is kept whole through the tree builder. The decode core's and the load unit's gates,
   whose registers spread over 322 um and 174 um of the band, are placed the same way but left free, so that the
   builder copies them near each cluster (``CLOCK_GATE_SPAN_MAX``, 150 um).
3. The tree builder balances the rest, with each kept gate's subtree built for its own registers.
4. After the tree, each kept gate takes below it the single-fanout buffers that fed it alone, as far as its enable
   path keeps 60 ps of slack at SS, and those buffers are placed beside the gate. The clock above the gates is then
   the trunk and the branches that several gates share.

Layouts
-------

Each layout was built from synthesis through the ECO stage with eight threads and measured with ``make
check-power``, ``make check-clock`` and the same three bench runs. Power counts the macros and their bus pins.

=====================================================  =======  =======  ======  =======  ===============  =========  ======
Layout                                                 Full     Partial  Idle    Partial  Clock, full /    Setup,     Hold,
                                                       mW       mW       mW      /full    partial / idle   ECO (ps)   ECO
=====================================================  =======  =======  ======  =======  ===============  =========  ======
F, release 1.1 (``83b3e14``)                           27.109   11.081   2.105   40.9%    5.03/2.26/0.69   +10.4      +8.1
H, gates kept whole at their centroid                  26.707   10.713   1.726   40.1%    4.71/1.90/0.33   +14.6      +8.1
H2, H with the single-gate chains moved below the gate —        —        —       39.9%    —/—/0.29         see below  —
H3, H2 with the moved buffers beside the gate          26.759   10.710   1.696   40.0%    4.75/1.92/0.29   +12.6      +8.1
  (``0fb80e7``)
H4, H3 with the two wide gates copied (``13a0d40``)    26.364   10.582   1.693   40.1%    4.29/1.77/0.29   +11.3      +8.0
=====================================================  =======  =======  ======  =======  ===============  =========  ======

H and H2 were experimental edits of the tree stage, not commits. H2 left the moved buffers where they stood, and
its final report missed setup by 12 ps from ``u_bm_egress.read_pointer`` to ``bm_axis_tdata``, so it was not kept.
Every form with the gates at their registers brings the clock at idle from 0.69 mW to 0.29 to 0.33 mW, below layout
G's 0.36 mW. H3 kept the decode core's gate whole, and its tree, which has to reach 322 um of the band from one
point, raised the mean insertion delay at SS to 459.9 ps against F's 420.6 ps (``check-clock``). H4 lets the
builder copy the two wide gates and gives most of that back.

H4 against F
------------

The clock above the unit gates, from ``make power-breakdown`` on each layout (tree buffers not behind a gate and the
unit gates on that tree), and the whole clock as the power check counts it (the macro clock pins, 3.14 mW at full
and 1.34 mW at partial load on both layouts, stand in the macro rows):

=================================  ===================  ===================
Clock (mW)                         F                    H4
=================================  ===================  ===================
Above the unit gates, full         0.874                0.318
Above the unit gates, partial      0.780                0.294
Above the unit gates, idle         0.675                0.271
Whole clock, full                  5.029                4.289
Whole clock, partial               2.262                1.766
Whole clock, idle                  0.694                0.287
Clock buffers / clock gates        739 / 402            1159 / 218
=================================  ===================  ===================

Insertion delay on the final layout with its extracted wires, midway between early and late arrival (``make
clock-report``), and the latest arrival as ``check-clock`` reads it:

==============================  =====================  =====================
Figure                          F                      H4
==============================  =====================  =====================
SS min / mean / max             397.9 / 413.4 / 443.2  404.2 / 423.8 / 451.6
SS skew                         45.3                   47.3
FF min / mean / max             218.7 / 228.4 / 246.7  222.9 / 233.1 / 251.1
FF skew                         27.9                   28.2
SS late, ``check-clock``        406.3 to 449.9,        412.8 to 459.4,
                                mean 420.6             mean 429.3
Port register spread            23.7                   15.1
Macro clock pins, SS            418.5 to 441.5         416.2 to 444.4
==============================  =====================  =====================

The worst enable path of each unit gate, at SS, read by ``make clock-structure`` on the clock tree stage's database
with global routes (before any repair) and on the final database with its SPEF. A copied gate gives the worst of its
copies.

=============================================  ========  ========  ========  ========
Unit gate                                      F global  F final   H4 global H4 final
=============================================  ========  ========  ========  ========
``u_bit_store.g_slot[0].u_slot_gate``          252.1     226.8     292.0     296.5
``u_bit_store.g_slot[1].u_slot_gate``          88.0      37.5      95.3      68.6
``u_bit_store.g_slot[2].u_slot_gate``          24.7      44.3      -5.6      27.8
``u_bit_store.u_decode_data_gate``             -28.5     45.1      -43.1     26.6
``u_bit_store.u_drain_data_gate``              196.4     180.3     258.2     188.4
``u_bit_store.u_load_data_gate``               -96.7     55.3      -53.3     30.2
``u_bit_store.u_select_gate``                  -52.0     76.2      -7.5      55.7
``u_bm_egress.g_entry[0].u_entry_gate``        205.3     209.7     178.7     180.2
``u_bm_egress.g_entry[1].u_entry_gate``        185.2     175.9     174.9     174.2
``u_bm_egress.u_control_gate``                 421.4     423.1     367.6     297.0
``u_ch_ingress.u_beat_gate``                   38.0      28.5      10.0      42.7
``u_ch_ingress.u_config_gate``                 47.2      31.6      88.0      100.4
``u_ch_ingress.u_frame_gate``                  276.3     320.6     273.6     263.0
``u_ch_ingress.u_main_gate``                   34.5      9.5       40.8      81.5
``u_ch_ingress.u_port_gate``                   136.9     160.7     113.0     139.7
``u_ch_ingress.u_skid_gate``                   28.6      22.3      45.3      44.3
``u_decode_core.u_core_gate``                  -1.3      19.0      -35.7     16.0
``u_decoder_config.g_slot[0].u_copy_gate``     283.7     283.4     240.5     233.9
``u_decoder_config.g_slot[1].u_copy_gate``     321.4     322.9     212.9     210.6
``u_decoder_config.g_slot[2].u_copy_gate``     358.9     358.9     250.5     242.7
``u_decoder_config.u_register_gate``           360.1     343.4     334.4     362.9
``u_drain_unit.u_unit_gate``                   205.2     167.1     188.4     152.6
``u_load_unit.u_unit_gate``                    60.4      60.4      114.6     113.9
``u_slot_control.g_slot[0].u_flags_gate``      391.3     395.5     325.0     327.3
``u_slot_control.g_slot[0].u_sequence_gate``   323.8     318.2     272.8     262.7
``u_slot_control.g_slot[0].u_state_gate``      149.2     108.4     155.1     92.0
``u_slot_control.g_slot[0].u_status_gate``     261.9     253.9     261.2     222.2
``u_slot_control.g_slot[1].u_flags_gate``      422.9     416.7     397.1     428.6
``u_slot_control.g_slot[1].u_sequence_gate``   369.0     362.7     289.0     279.7
``u_slot_control.g_slot[1].u_state_gate``      131.0     79.6      68.1      36.2
``u_slot_control.g_slot[1].u_status_gate``     227.5     246.2     185.2     217.0
``u_slot_control.g_slot[2].u_flags_gate``      379.3     380.8     306.6     334.1
``u_slot_control.g_slot[2].u_sequence_gate``   393.5     389.1     322.7     312.5
``u_slot_control.g_slot[2].u_state_gate``      70.1      38.2      70.2      99.4
``u_slot_control.g_slot[2].u_status_gate``     172.7     186.0     140.7     103.5
``u_slot_control.u_counter_gate``              389.7     419.3     351.6     335.4
Worst                                          -96.7     9.5       -53.3     16.0
=============================================  ========  ========  ========  ========

At global route the worst enable path of H4 is 43 ps better than F's, and the misses there (the bit store's load and
decode data gates and the core gate) all close in the repairs. The macro clock pins were read at global route before
any detailed route: 513.8 to 552.7 ps on H4 against a register mean of 525.2 ps, so no kept gate clocks a macro late
as G's slot gate did (F: 539.5 to 580.3 ps against 524.4 ps).

Sign-off timing
---------------

``signoff run signoff/ldpc_decoder.toml --only timing`` on H4 (``13a0d40``) passed setup and hold in both modes at
every corner, with setup +8.2 ps at SS and hold +4.1 ps at FF (release 1.1, signoff-09: +3.5 ps and +6.9 ps). The
hold figure is a scan hop between check-array rows 26 and 27, whose capture clock arrives 40 ps after the launch at
FF, and the ECO stage had read +8.0 ps there. The ECO stage's hold margin was raised from 8 ps to 12 ps (``60d2f61``)
for that reason. On that build the ECO stage read +11.3 ps and +12.1 ps, and sign-off timing gave setup +8.2 ps at SS
and hold +8.2 ps at FF, with the layout as before up to the ECO stage.

One more try moved more of the delay below the gates: with an enable margin of 40 ps instead of 60 ps (on the
layout of RVT synthesis and path-judged leakage recovery, power-08), one more buffer went below a gate, the power at
each load stayed within 0.01 mW, and the ECO stage's setup fell from +12.8 ps to +1.4 ps. The chains that feed one
gate alone are short in this structure, and most of the clock above the gates sits in branches that several gates
share, so the margin stays at 60 ps.

What was not done
-----------------

* No unit gate takes its enable from a register one cycle ahead. The enables come from the sweep sequencer and the
  slot control, not from the loop (the decode core's gate opens on reset, busy or a write of its state), and after
  the ECO stage every unit gate's enable path has 16 ps or more at SS. A register clocked from the trunk ahead of
  the gate would also lose on its own input the delay that it gains on the enable, since its next state comes from
  registers clocked at the leaves. The change was not made, and the enable paths were left as they are.
* Partial load with the macros stays above 40% on every form. H4 takes the constant part from 2.105 mW to 1.693
  mW, the 0.4 mW that the pending list named, but full load falls by 0.745 mW with it, since the clock above the
  gates also runs at full load, so the ratio moves only from 40.9% to 40.1%.
* H3 was not measured with ``make clock-report`` or ``make power-breakdown``, and H, H2 and H3 were not signed off.
* The setup figure of ``make clock-structure`` is not sign-off's. It loads SS alone, so the register nearest the
  mean arrival, from which the port budgets count, is another one than in the flow's two-corner session: on H4 it
  read -12.1 ps on ``bm_axis_tdata`` from ``u_bm_egress.read_pointer``, where the flow read +14.2 ps on the same path
  with both corners loaded and sign-off passed at +8.2 ps. Its enable and arrival figures do not depend on the port
  budgets.
