skew-02: the skew stage's hold check on wires that differ
=========================================================

The hold step of the skew stage (``flow/skew_hold.tcl``) applies the search's moves in order in an OpenROAD session
of the fast corner alone, leaves out a move that takes hold under the floor, and then reads the parasitics again.
It fails when hold after the swaps and hold with the wires read again differ by more than 0.1 ps. On every run of
skew-01 and in the release build of release 1.4 (release-05) the two readings agreed, so the check had not been
seen to fail.

A bad move list cannot make the two readings differ, because the timer keeps the wires' parasitics through a swap.
On the ECO stage's database of the release 1.4 layout, a trial session swapped ``clkbuf_4_8_0__014091_`` from BUFx2
to BUFx12f, a cell of another size, and to INVx2, a cell of another function. Hold at FF read 9.413 ps after each
swap and again after the wires were read again. The only input in which the readings can differ is the wires read
the second time, and the script took them from ``SKEW_SPEF``, the file of the first reading. Commit ``708db03``
lets ``SKEW_CHECK_SPEF`` name them. The stage leaves it unset, so the script reads ``SKEW_SPEF`` as before, but the
skew stage's stamp changes and the next build runs the stage again.

The bad input is the stage's own parasitics with one value changed: 1 fF more at the output node of the table gate
(``u_decode_core.u_table_gate.icg``), which clocks the capturing register of the worst hold path at FF
(``scan_in[18]`` to ``u_decode_core.u_code_table.entry[22]``, +9.413 ps). A short script in a scratch folder wrote
that copy with awk, and the stage's hold step ran as ``flow/skew.tcl`` runs it, on the 9 moves and the parasitics
of the build's skew stage, once with the copy named as ``SKEW_CHECK_SPEF`` and once without it. The whole skew
stage then ran on the same ECO database with two threads and the copy named, with the command line of the make
include and a results folder of its own. Its search found the same 9 moves as the build. Both runs with the copy
stopped in the hold step::

    Skew hold: clkbuf_leaf_5__014091_ left out, hold 8.5 ps under 9.4 ps
    Skew hold: clkbuf_3_1__f__014091_ left out, hold 9.4 ps under 9.4 ps
    Skew hold: clkbuf_4_1_0__014091_ left out, hold 9.4 ps under 9.4 ps
    Error: skew_hold.tcl, 47 hold reads 9.42 ps after the swaps and 8.52 ps with the wires read again

The OpenROAD session exited with status 1 and wrote no list of kept moves. The router's session stopped at the line
of ``flow/skew.tcl`` that runs the hold step, with exit status 1 after 738 s, and wrote no skew database. Without
the copy, the hold step kept the same 6 moves as the build, line for line, and printed the build's lines::

    Skew hold: 6 of 9 moves kept, hold 9.4 ps before and 9.4 ps after at the fast corner

==============================================  ===========  ===========  =============================
Wires read again                                Hold after   Hold read    Result
                                                the swaps    again
==============================================  ===========  ===========  =============================
The stage's own parasitics                      9.4 ps       9.4 ps       exit 0, 6 of 9 moves kept
The same with 1 fF more at the table gate       9.42 ps      8.52 ps      exit 1, the check's error
==============================================  ===========  ===========  =============================

The good input ran as the hold step alone, not as the whole stage, and the stage's report session, the finish
stage and sign-off did not run after the change. No change under 0.1 ps was tried, so the bound itself was not
probed. The search session keeps the parasitics through its swaps on the same ground and has no check of its own.
The bad parasitics are not kept, since no SPEF is committed, and the script that wrote them was a one-off.
