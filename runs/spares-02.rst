spares-02: the spare check with spares in use
=============================================

A metal-only change on release 1.6 takes some of its spares and lists them in ``eco/spares.txt``, with a ``take``
line for each spare in use and a ``wire`` line for each new connection (floorplan document, section "Spares in
use"). Until now ``make spares`` failed on any spare input off its group's tie net, so it would have failed on every
such layout. It now reads the list from ``SPARES_IN_USE``, which is ``eco/spares.txt`` where that file exists, except
on the frozen release's own final DEF, which the list does not describe.

Each spare is sorted as idle, in use, wired and not listed, or listed and still tied. ``spares/unlisted`` fails on a
spare with no take line and a pin on any net other than its group's tie net. It replaces ``spares/inputs`` and the
line that counted connected outputs. ``spares/taken`` fails on a listed spare whose output drives nothing, or whose
every input is still on the tie net, or, for a flop, whose clock is. A listed tie-low cell is in use when a cell
other than a spare takes its constant from the tie net, and only then may that tie net load logic. Two more checks
hold the list itself. ``spares/list`` fails on a line it cannot read, a take line of a spare that the layout does not
hold, and a wire line on a spare with no take line. ``spares/wires`` fails on a wire line that the layout does not
match. The report gives each spare in use with its cell, group, signal, inputs and loads, and counts them by kind
and by group. The whole groups, the reach, the leakage by kind and the flops' nearest clock and chain nets count idle
spares alone, and the leakage of the spares in use gets a line of its own.

Runs
----

No layout with spares in use exists yet, so the inputs are copies of release 1.6's final DEF (sha256 833ce651...)
written by ``tests/spares/faults.tcl`` into the build folder, each with a list. In ``in_use`` four spares of group
``spare_x07_y1`` are wired into the logic near them: the TIEHI drives a new net, the AO22 takes two logic nets and
the TIEHI's net and keeps B2 tied, the NAND2 takes the AO22's output, and the flop takes the NAND2's output and the
nearest clock gate's output and drives an input of a hold buffer. The other cases change the list or one
connection (the README of ``tests/spares``). Each run read the DEF with four threads and took 85 to 121 s, the copy
included.

On release 1.6's DEF with no list the check passed, and its report differs from the one before the change in four
lines alone, while the 60 group lines and 120 flop lines are the same::

    spares list: none given, so every spare counts as idle
    PASS spares/unlisted: 0 of 1020 spares with no take line have a pin off their group's tie net, among 2280 inputs and 60 connected outputs
    PASS spares/access: 2280 of 2280 tied spare inputs reached by their tie net's wires
    spares leakage: 1.0585 uW at SS in 1020 idle spares, 0.0000 uW internal and switching
    spares: 0 failed

The good copy passed every check, with these lines among the report's::

    PASS spares/list: 4 take and 12 wire lines read from build/spares-eco/in_use.txt, 0 faults
    spares mix nand2  NAND2x1_ASAP7_75t_R     120, plan  120 (2 per group), 1 in use
    spares take spare_x07_y1_mux2_0: AO22x1_ASAP7_75t_R in spare_x07_y1 for test_term, A1 on net36355, A2 on _018760_, B1 on eco_spare_one, 1 tied, Y drives eco_spare_term (1 load)
    spares take spare_x07_y1_tiehi_0: TIEHIx1_ASAP7_75t_R in spare_x07_y1 for test_one, no input off the tie net, 0 tied, H drives eco_spare_one (1 load)
    spares in use: 4 of 1020, by kind flop 1, mux2 1, nand2 1, tiehi 1
    spares in use group spare_x07_y1: 4 (flop, mux2, nand2, tiehi), 13 idle
    PASS spares/taken: 4 of 4 listed spares in use, 0 still tied
    PASS spares/wires: 12 of 12 wire lines found in the layout
    spares whole groups: 59 of 60
    spares leakage: 1.0539 uW at SS in 1016 idle spares, 0.0000 uW internal and switching
    spares leakage in use: 0.0058 uW at SS in 4 spares taken or wired
    spares flops: 119 idle, 1 in use apart, farthest gated clock net 32.27 um, farthest on a strong driver 38.52 um, farthest scan chain net 33.13 um
    spares: 0 failed

Every bad copy failed with a nonzero exit of ``make spares`` and the line below, and passed every other check.

===============  =========================================================================================
Case             Line printed
===============  =========================================================================================
``unlisted``     ``FAIL spares/unlisted: 1 of 1017 spares with no take line have a pin off their group's tie
                 net, among 2272 inputs and 61 connected outputs {spare_x07_y1_nand2_0 (A on
                 eco_spare_term, B on net36355, Y on eco_spare_result)}``
``still_tied``   ``FAIL spares/taken: 4 of 5 listed spares in use, 1 still tied {spare_x07_y1_nor2_0 (output
                 drives nothing, every input on spare_x07_y1_tie0)}``
``open_output``  ``FAIL spares/taken: 3 of 4 listed spares in use, 1 still tied {spare_x07_y1_flop_0 (output
                 drives nothing)}``
``tielo_tied``   ``FAIL spares/taken: 4 of 5 listed spares in use, 1 still tied {spare_x07_y1_tielo (no cell
                 but spares on spare_x07_y1_tie0)}``
``list_fault``   ``FAIL spares/list: 4 take and 12 wire lines read from build/spares-eco/list_fault.txt, 2
                 faults {line 18 takes spare_x07_y1_nand3_0, which the layout does not hold} {line 19 not
                 understood: take spare_x07_y1_nor2_0}``
``wire_fault``   ``FAIL spares/wires: 11 of 12 wire lines found in the layout {line 12
                 spare_x07_y1_nand2_0/B on net36355, not eco_spare_one}``
===============  =========================================================================================

Two faults of spares-01 ran again on the same DEF with no list. ``logic`` now fails ``spares/unlisted`` with
``{spare_x07_y1_aoi21_0 (A1 on net30943)}``, and ``tie_load`` fails ``spares/tie_nets`` with ``{spare_x08_y0_tie0
loads _065883_/B2}`` and ``spares/access`` as before. With a take line for the group's tie-low cell
(``tie_taken``), ``spares/taken`` and ``spares/tie_nets`` passed on the same layout, and only ``spares/access``
failed, since the copy has no wire to the moved input.

What failed or was not checked
------------------------------

* The check has not run on a layout of a real change, since none exists yet. The copies were not routed again, so
  the new connections have no wires, and the access check judges only the inputs on the tie nets. Routing of the
  change's nets is left to the router's checks and to sign-off.
* The test flop joins no chain and keeps its shift enable tied. The layout and scan checks would fail it as a
  working flop, and they were not run on these copies.
* The signal names of the take lines are reported and not checked against the RTL.
* Taking a group's tie-low cell makes the group no longer whole, so in ``tie_taken`` the reach to a whole group rose
  from 21.17 to 28.54 um although every gate of that group stays idle.
* The ECO's own checks in make (``make eco-checks``) do not run ``make spares`` yet. On the change's layout it runs as
  ``make spares SPARES_DEF=...``.
