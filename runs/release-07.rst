release-07: the release build and runs of release 1.6
=====================================================

Release 1.6 was built twice from a clean clone. The first build, of ``261c046`` (run B of spares-01), passed the
whole sign-off and the own checks, but its abstract moved 37 channel pins against release 1.5's, so it was not
released. The second, of ``7735eda`` (run C), is the release.

First build: ``261c046``
------------------------

``make -k signoff views`` took 56 min 37 s and ended with an error from the view check. Its final DEF was byte for
byte that of run B.

.. code-block:: text

   SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (signoff-18)
   PASS power_partial_ratio 39.7% of workload with the macros (at most 40%), 35.7% in standard cells   (checks-10)
   ch_axis_tlast          setup                      -86.9    -77.5    9.5        9.5                (views-11)
   VIEWS FAIL

``make lef-compare`` against release 1.5's abstract (the ECO's views of release-06) then failed::

   FAIL pin ch_axis_tlast: ('INPUT', 'SIGNAL', [('M5', (188.832, 0.0, 188.856, 0.084))]) against ('INPUT', 'SIGNAL', [('M5', (186.144, 0.0, 186.168, 0.084))])
   FAIL pins: 154 of 191 equal, with 190 shapes

The pin placer had ordered the channel pins by the new netlist. ``signoff run --release`` on that build gave SIGNOFF
PASS, 29 passed, in 14 min 26 s, and its power breakdown stopped on the spare flops, which it found without a unit
(fixed in ``fb656ae``). The floorplan now places the pins from release 1.5's abstract (``5228282``), and run C was
built and recorded from it (spares-01).

Release build: ``7735eda``
--------------------------

A clean clone of ``7735eda``, with the locked limits copied in (which changed no file, ``LOCK PASS``), ran
``make -k signoff views`` with the default eight threads in 38 min 57 s, with ``make ci`` of a clean clone beside it
for part of its sign-off. It rebuilt the block from synthesis to GDS,
ran the project's own checks and the whole sign-off (signoff-20, checks-11), and wrote and read back the hand-off
views (views-12). The build ended with an error, from the view check alone. Its final DEF is byte for byte that of
run C, from which the sign-off record was written.

======================  ===========  ===============================================================
Stage                   Time         Note
======================  ===========  ===============================================================
Synthesis               about 40 s   50,956 cells, 11,767 registers, all RVT
Layout stages           785 s        floorplan 0, scan 0, grid 0, place 53, cts 93, route 134, eco 50,
                                     skew 448, finish 7
======================  ===========  ===============================================================

signoff-20: the whole sign-off
------------------------------

.. code-block:: text

   figures: bench_codeword_cycles=864 synth_cells=50956 die_area_um2=43668 core_area_um2=41450 cell_area_um2=9106
            wire_length_um=1.0783e+06 power_mw=48.393 period_ns=0.833 setup_slack_ns=0.016714 hold_slack_ns=0.002223
            timed_endpoints=62467 exceptions=7 excepted_endpoints=4 max_delays_ns=0.833
   SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed, the record among them. Setup slack is +16.7 ps at SS, on macro 8's read data into the drain's
read register (an estimate; +17.9 ps on paths that touch no macro), and hold slack +2.2 ps at FF, on a scan hop
between two check array rows. Shift mode has +0.75 ns of setup and +2.2 ps of hold. Mutants were 29 of 30 and 16 of
20, coverage 100% of lines and 99.6% of branches. The static drop is 0.58% (VDD; 0.52% on VSS), 68,132 cells are
placed, 1,020 of them spares, with 9,106 um2 of cell area (56.0% with the macros).

checks-11: the own checks
-------------------------

.. code-block:: text

   SCAN PASS 40 chains, longest 295 flops, 327 shift cycles
   rtl: KNOWN PASS 3035 cycles checked, 2 status beats
   netlist: KNOWN PASS 3035 cycles checked, 2 status beats
   clock gating: 11765 of 11767 flops behind 369 clock gates (99.98%), 2 on the clock port, spare flops: 120, not gated
   scan chains: 40 of 40 chains intact, longest 295 flops, 11767 of 11767 flops chained, spare flops: 120, in no chain
   PASS power_partial_ratio 39.5% of workload with the macros (at most 40%), 35.6% in standard cells
   PASS power_idle_ratio 1.8% of workload in standard cells (at most 15%), 5.7% with the macros
   PASS clock_port_spread 20.7 ps at u_bm_egress.entry_data[39]$_DFF_P_/CLK over 208 port registers, at most 41.7 ps
   check_layout: 0 failed
   threshold mix: RVT 59578 (87.4%), LVT 8554 (12.6%), SLVT 0 (0.0%) of 68132 cells
   PASS spares/access: 2280 of 2280 spare inputs reached by their tie net's wires
   spares reach: 21.17 um from the farthest logic cell to a whole group
   spares leakage: 1.0585 uW at SS in 1020 spares, 0.0000 uW internal and switching
   spares: 0 failed

Power at full load is 20.149 mW in the standard cells and 6.376 mW in the macros, at partial load 7.163 and
3.326 mW, and at idle 0.359 and 1.160 mW. The power check read activity on 99.6% of the pins: the pins without it
are the spares' open outputs.

views-12: the hand-off views
----------------------------

The views were written and read back. The abstract, the netlist, both SPEF files and the GDS passed, and every
Liberty figure but two agreed with flat timing within 1.7 ps. The check failed at SS on two:

.. code-block:: text

   bm_axis_tvalid         clock-to-output, early      617.5    611.8   -5.7        5.7
   ch_axis_tlast          setup                      -149.5   -143.9    5.6        5.6
   FAIL slow bm_axis_tvalid early: slack 601.8 ps in the view, 607.5 ps flat
   FAIL slow ch_axis_tlast late: slack 621.9 ps in the view, 627.5 ps flat
   VIEWS FAIL

At FF they differ by 3.4 and 1.8 ps. The ``ch_axis_tlast`` figure failed in release 1.1 (views-04, 6.3 ps) and on a
trial layout with buffers at the channel pins (views-05, 8.0 ps), and passed on releases 1.2 to 1.5. Its cause was
not found then and was not looked for again here. Both stand in ``signoff/pending`` as ``views_liberty_match``. The
block keeps +175.0 ps of setup on ``ch_axis_tlast`` inside its budget, and an earlier clock-to-output in the view
only makes the chip's hold check on ``bm_axis_tvalid`` stricter.

``make lef-compare`` in the release clone, with ``LEF_BEFORE`` naming release 1.5's abstract (the ECO's views of
release-06)::

   PASS outline: SIZE 411.534 BY 106.11, ORIGIN 0 0
   PASS pins: 191 of 191 equal, with 227 shapes

The script was seen to fail on a copy of release 1.5's abstract with one pin moved by 0.048 um, and on the first
build's abstract above.

Reports on the release layout
-----------------------------

``make port-slack``, ``make clock-report``, ``make restart-paths``, ``make macro-paths``, the pictures and
``make power-breakdown`` ran on run C's build, whose final DEF equals the release build's:

.. code-block:: text

   port ch_axis_tvalid   in  max slack 18.1 ps
   port ch_axis_tlast    in  min slack 19.0 ps
   slow         380.3     438.7     406.5      58.4      58.8      15.0       415.0-443.9
   fast         212.0     234.2     224.4      22.2      28.0      10.6       226.0-236.4
   path counter_gate         max slack 50.8 ps from u_ch_ingress.config_address[5]$_DFF_P_/QN to u_slot_control.u_counter_gate.icg/ENA
   path next_sequence        max slack 74.6 ps from u_ch_ingress.config_address[5]$_DFF_P_/QN to u_slot_control.next_sequence[10]$_DFF_P_/D
   path counter_gate         min slack 152.7 ps from u_ch_ingress.open_valid$_DFF_P_/QN to u_slot_control.u_counter_gate.icg/ENA
   path next_sequence        min slack 36.3 ps from u_slot_control.next_sequence[11]$_DFF_P_/QN to u_slot_control.next_sequence[11]$_DFF_P_/D
   path macro_in             max slack 21.8 ps from u_drain_unit.drain_read_enable$_DFF_P_/QN to u_bit_store.g_macro[8].u_sram.u_macro/ce_in
   path macro_out            max slack 16.7 ps from u_bit_store.g_macro[8].u_sram.u_macro/rd_out[19] to u_bit_store.drain_read_data[19]$_DFF_P_/D
   path macro_in             min slack 16.4 ps from u_load_unit.load_write_data[29]$_DFF_P_/QN to u_bit_store.g_macro[4].u_sram.u_macro/wd_in[29]

Vectors
-------

The vector writer of the folded model writes the locked vectors again byte for byte: ``python3
model/write_vectors.py --output DIR`` and ``cmp`` of every file of ``tests/cases`` against it found all 39 files
equal, and ``sha256sum -c`` of the written files in ``tests/cases`` printed 39 lines that end in OK, among them::

    d0c5050e5342c9a059c390a3c1c411eda4a084a016b065f5923d7720149d2fb2  ./sequence/expected.hex
    12529bbc20336762b159ea530a98a9ea0f5a4af58486b76be491410781692c51  ./sequence/segments.hex
    af73b6d574a8dfe2336751828f1fa2c9b4d47935b7bcf00db03599953434d046  ./sequence/stimulus.hex

The model's tests pass (31 passed), and the bench checks of the folded sources (lock, design, bench, coverage and
mutants) passed with 29 of 30 and 16 of 20 mutants. The wrap test passes (``make wrap``, BENCH PASS in 56 s) and
fails with a clock period of 2 ps.

Release run of the sign-off command
-----------------------------------

``signoff run signoff/ldpc_decoder.toml --release`` on the release build, at ``7735eda``: SIGNOFF PASS, 29 passed,
in 12 min 12 s::

    SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The pending row ``views_liberty_match`` is the project's own and does not hold the command's release bars.

Power breakdown
---------------

``make power-breakdown`` on run C's build, whose final DEF equals the release build's (833 s for the last step)::

    C = idle power x 1728 cycles = 2.187 nJ
    E1 = energy of one codeword at one pass above C = 11.751 nJ
    E2 = energy of one codeword at two passes above C = 16.525 nJ
    ratio = (C + E1) / (C + 2 x E2) = 39.6%
    -0.18 mW reach 40%

Its ratio, from the windows of single sweeps, reads 39.6% where the power check reads 39.5%. It was not run in the
release clone.

make ci on a clean clone
------------------------

``.ci/run`` with only ``PATH`` and an empty ``HOME`` on a clean clone of ``7735eda`` passed in 10 min 14 s (``make
ci`` 608 s), beside the release build's sign-off: the model's tests, the bench checks (mutants 29 of 30 and 16 of
20, coverage 100% and 99.6%), synthesis and placement with the spares, equivalence of the placed netlist
(``EQUIVALENT``), the early checks, the layout check (``check_layout: 0 failed``) and the wrap test (BENCH PASS,
48 s). On the first build's commit ``261c046`` it had passed in 9 min 28 s.

Not run or not checked
----------------------

* The release run of release 1.5's ECO configuration stays not run (release-06).
* The cause of the view check's two figures was not looked for.
* The power breakdown ran on run C's build, not in the release clone.
* Hold at FF has +2.2 ps. No repair was tried beyond the flow's own, since the target is met.
* No metal-only change was made with the spares.
