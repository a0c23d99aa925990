bench-02: further bench runs on cut pages, resets and back-to-back codewords
============================================================================

For the changes of release 1.1, the design review cites further vectors from the model's writer (cut pages, resets in
mid second soft page, 18 codewords back to back), run at channel gaps of 5 to 50% and stalls of up to 90% on
``bm_axis_tready``. The script that wrote those vectors was never committed, so that run cannot be repeated as it was.
The check is now repeatable from the repository instead. The vector writer has a further run set, which it writes at
build time under ``build/``, and ``make bench-extra`` writes that set and runs the locked bench on every run of it.
Neither the bench nor ``tests/cases/`` changed.

The run set
-----------

``python3 model/write_vectors.py --set extra --output DIR`` writes 15 runs from fixed seeds, with the channel, code
and file formats of the locked runs. It refuses a folder inside ``tests/cases/``, and it fails when a run does not
fit the bench's vector memories (65,535 stimulus beats, 32,767 output beats, 255 segments), which is why the cuts are
spread over twelve runs. ``--list`` prints the run names.

A cut codeword has a full hard page and a full first soft page of random words, and a second soft page that is cut
short, so it is sent as zeros with flag ``SHORT``. Every cut is followed at once by a good codeword drawn from the
channel of the locked runs, so a capture that overwrites the load unit's hold register shows in that codeword's data.
By the specification's page packing rules (Memories, Page packing), the load unit drops the capture of a packed hard
read when a hard or first soft beat arrives in the cycle of the read or in one of the two cycles after it. A cut
whose last beat is beat ``8p``, ``8p + 1`` or ``8p + 2``, followed at once by the next page, meets that rule, and
these cuts are called the drop window here.

================  ==================================================================================================
Run               Content
================  ==================================================================================================
``cut_1`` to      Second soft pages cut after 1 to 287 beats, 24 lengths a run (``cut_12`` holds 265 to 287), each
``cut_12``        followed at once by a good codeword. Every cut in the drop window is repeated with a first soft page
                  at once behind it, which opens a codeword without a hard page, and a good codeword after that
``cut_type``      Second soft pages of ``8p + 1`` to ``8p + 4`` beats for ``p`` = 0, 17 and 35, each cut by a type
                  change. The next beat of the packet is a hard or a first soft beat that ends it, or a hard beat with
                  two more beats behind it. A good codeword follows each at once
``reset_soft2``   Twelve resets in a second soft page, each after two good codewords, at 1, 9, 10, 11, 13, 100, 135,
                  145, 146, 147, 278 and 287 beats of the page. The reset comes at once or after 129 or 258 output
                  beats. The next segment starts either with the rest of the page as a new packet or with a good
                  codeword's hard page in the first cycle after the reset. Resets after 9 to 11 and 145 to 147 beats
                  meet a packed read in flight, and the rest of the page after 13, 135 and 278 beats ends in the drop
                  window with a good codeword behind it
``back_to_back``  18 codewords back to back at ``max_passes`` 3, threshold step 6 and flipped magnitude 2, ending at
                  1, 2, 3 passes and not converging at 3, in the order 1, 2, 3, not converging, 2, 1, three times
================  ==================================================================================================

``python3 model/write_vectors.py`` still writes the twelve locked runs byte for byte. After it ran, ``git status``
showed ``tests/cases/`` unchanged and ``signoff lock`` gave ``LOCK PASS``. Two model tests were added. One checks that
the cut runs hold every length from 1 to 287 and that the set's names are new, and the other builds ``cut_1`` and
checks its status flags and its fit in the bench (1.2 s). Both failed on a scratch copy in which the writer left out
length 287 and the test expected a wrong flag. The model tests then took 27 s in all.

Command and settings
--------------------

::

    make bench-extra

The target builds the bench under Verilator with the options that sign-off uses (``build/tb/verilator/bench``, shared
with ``make bench-runs``), writes the set into ``build/tb/extra/cases`` when the writer, the model or the base matrix
changes, and runs each of the 15 runs at each of eight settings, 120 runs in all::

    build/tb/verilator/bench +test=NAME +cases=build/tb/extra/cases +channel_gaps=G +bm_stalls=S +seed=N \
      +verilator+rand+reset+2 +verilator+seed+N +period_ns=0.833

In the bench, ``+channel_gaps`` is the chance in percent that the channel holds its next beat back for one more
cycle, drawn in every cycle before every beat except the first after a reset. ``+bm_stalls`` is the chance in percent
that ``bm_axis_tready`` is low in a cycle, and at 0 the bench also fails a gap inside an output packet. ``+seed`` sets
both streams, and the same seed sets the design's random start state. A run passes only when the bench exits with 0
and its last line is ``BENCH PASS``. The target fails when any run fails, and writes one line a run into
``build/tb/extra/out/results.txt``. ``BENCH_EXTRA_CASES``, ``BENCH_EXTRA_BINARY``, ``BENCH_EXTRA_OUT`` and
``BENCH_EXTRA_ONLY`` select another vector folder, bench binary, result folder or subset of runs.

=======  =============  ====================
Seed     Channel gaps   ``bm_axis_tready``
                        stalls
=======  =============  ====================
1        0%             0%
2        5%             0%
3        5%             90%
7        10%            40%
8        25%            0%
4        25%            50%
5        50%            20%
6        50%            90%
=======  =============  ====================

Results on release 1.2
----------------------

The RTL of this branch is that of release 1.2 (no file of ``rtl/``, ``sim/``, ``tb/`` or ``design.json`` differs from
``cdec84f``). From an empty ``build/tb``, ``make bench-extra`` took 109 s, of which 76 s were the 120 simulations, and
all 120 runs passed::

    bench-extra: 120 of 120 runs passed on build/tb/extra/cases

The table gives each run's simulation time in seconds at each setting, named by gaps and stalls in percent, with its
stimulus beats and the range of output beats checked and cycles over the eight settings. Output beats that a reset
cuts off are not checked, so ``reset_soft2`` checks fewer of its 4,128 when the output port stalls.

================  =====  =====  =====  =====  =====  =====  =====  =====  ========  ==============  ==================
Run               0/0    5/0    5/90   10/40  25/0   25/50  50/20  50/90  Stimulus  Output beats    Cycles
================  =====  =====  =====  =====  =====  =====  =====  =====  ========  ==============  ==================
``cut_1``         0.46   0.44   0.72   0.49   0.51   0.59   0.73   0.75   50,502    9,675           53,134 to 106,709
``cut_2``         0.62   0.47   0.72   0.51   0.73   0.77   0.77   0.77   51,294    9,675           54,145 to 108,126
``cut_3``         0.59   0.48   0.82   0.50   0.57   0.56   0.98   1.00   52,086    9,675           54,583 to 108,729
``cut_4``         0.60   0.62   0.92   0.47   0.56   0.72   0.87   0.90   52,878    9,675           55,011 to 109,523
``cut_5``         0.60   0.51   0.94   0.52   0.76   0.74   0.78   0.74   53,670    9,675           55,699 to 110,836
``cut_6``         0.44   0.46   0.73   0.49   0.59   0.54   0.74   0.81   54,462    9,675           56,773 to 112,780
``cut_7``         0.45   0.52   0.75   0.67   0.55   0.73   0.83   1.03   55,254    9,675           57,203 to 114,053
``cut_8``         0.65   0.66   0.93   0.67   0.76   0.68   0.84   0.84   56,046    9,675           58,280 to 115,995
``cut_9``         0.62   0.49   0.73   0.67   0.68   0.58   0.81   0.96   56,838    9,675           59,072 to 117,888
``cut_10``        0.64   0.49   0.80   0.63   0.66   0.65   0.81   0.82   57,630    9,675           59,576 to 118,626
``cut_11``        0.53   0.51   0.80   0.56   0.81   0.64   1.00   1.14   58,422    9,675           60,368 to 120,344
``cut_12``        0.51   0.59   0.75   0.51   0.59   0.55   0.99   0.94   57,486    9,417           59,432 to 118,380
``cut_type``      0.45   0.53   0.62   0.46   0.54   0.57   0.78   0.83   56,982    9,288           58,919 to 117,465
``reset_soft2``   0.30   0.28   0.31   0.29   0.45   0.34   0.65   0.55   31,803    2,407 to 4,128  34,164 to 67,197
``back_to_back``  0.25   0.25   0.28   0.27   0.29   0.29   0.37   0.29   15,555    2,322           18,137 to 34,120
================  =====  =====  =====  =====  =====  =====  =====  =====  ========  ==============  ==================

No log of these runs holds a failure, an error or a warning.

Seen to fail
------------

A scratch copy of the written folder (``build/scratch/bad-cases``) had bit 0 of line 202 of ``cut_1/expected.hex``,
output beat 200, inverted. ``make bench-extra BENCH_EXTRA_CASES=build/scratch/bad-cases BENCH_EXTRA_ONLY='cut_1$'``
failed at every setting and exited with an error::

    cut_1 gaps=0 stalls=0 seed=1: BENCH FAIL run=cut_1 segment=0 beat=200 edge=2409 expected=0df4995176d4c4446 actual=0df4995176d4c4447, exit 1, no summary, 0.07 s
    bench-extra: 0 of 8 runs passed on build/scratch/bad-cases

A folder that does not exist fails as well (``BENCH FAIL run=back_to_back vectors: no segment read``), and so does a
subset that names no run.

The load unit drops a late capture through three terms of ``~packed_beat`` in ``rtl/load_unit.sv``, one for each
cycle of the window: in ``capture_wait`` (line 161), in ``hold_capture`` (line 162) and in the enable of the hold
register's segment gates (line 212). Four scratch copies of the RTL under ``build/scratch/`` each left out one of
them or all three. The bench was built on each and ran the twelve locked runs directly and the further set through
``make bench-extra`` with ``BENCH_EXTRA_BINARY``.

===========================  ===================  ====================  ========================================
Terms left out               Locked runs failed   Further runs failed   Settings of the failures
===========================  ===================  ====================  ========================================
All three                    1 of 12              110 of 120            every setting
                             (``reset_drain``)
``capture_wait`` only        0 of 12              15 of 120             gaps of 5 to 50%, none at 0%
``hold_capture`` only        0 of 12              38 of 120             gaps of 5 to 50%, none at 0%
Segment gate enable only     0 of 12              0 of 120              none
===========================  ===================  ====================  ========================================

With all three terms gone, ``reset_drain`` fails because the rest of its second soft page after the reset ends on beat
137 (``8p + 1``) and a good codeword follows at once::

    BENCH FAIL run=reset_drain segment=3 beat=257 edge=6610 expected=1000000000f110001 actual=10000000022110001

So the note of power-03 that such a mutant would survive the bench holds only for a single term. The first two terms
matter only where the first beat of the new page is followed by a gap, which is why only the gapped settings catch them.
The term of the segment gates survives every run. It drops a capture whose read came two cycles before the first beat of
a new page. Without it, segment 0 still takes that beat, and segments 1 to 7 take the old packed word, but beats 1 to 6
of the page replace segments 1 to 6 before the packed write reads them, and segment 7 is read only by the merges of a
second soft page, which load it again. By that reasoning the term changes no port. No proof of it was run.

Not run or not checked
----------------------

* The vectors that the design review cites cannot be repeated. This set replaces them, and it is not known how
  close it comes to them.
* The sign-off command's mutant check has no mutant that removes the drop. Its draw, run alone on this commit
  (``signoff run signoff/ldpc_decoder.toml -j 4 --only mutants --out build/so-mutants``, 264 s, 29 of 30 and 16 of 20
  caught), holds one mutant on the three terms, mutant 108 (``'~packed_beat' stuck at 0`` in ``capture_wait``), which
  stops every capture and is caught by ``reset_drain``. The further runs are not part of sign-off or of ``make ci``,
  so the mutants, coverage and gate-level checks never see them.
* The further runs ran on the RTL only, in Verilator with two states. They were not run in the four-state simulator
  or on a netlist, and no synthesis, layout or timing was run for this check.
* A first soft page right behind a cut belongs to a codeword that is never decoded, so a wrong capture there would
  show only in the flags or the framing of its packet, not in data.
* ``cut_type`` changes type at three groups of the page only (``p`` = 0, 17 and 35), and only to a hard or a first
  soft beat, not to a configuration beat.
* The settings are eight fixed seeds. At 50% gaps only about half the cuts are followed by the next page in the next
  cycle, which the settings at 0% and 5% gaps cover.
