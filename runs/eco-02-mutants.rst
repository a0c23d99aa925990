eco-02-mutants: the bench of release 1.7 on the dropped-write flag, and mutants of it made by hand
==================================================================================================

Release 1.7 adds status bit 53, ``DROPPED`` (*Interface of ldpc_decoder*, section "Dropped configuration write").
The RTL change in ``eco/rtl.patch`` decodes a write to an address above 0x05 in ``decoder_config``, keeps the
pending flag in ``ch_ingress``, where reset and the next opening clear it, and gives each slot of ``slot_control`` a
copy taken at its opening, which bit 53 of its status word carries. We read it against the interface's table and
found no case where it differs.

The test change in ``eco/test.patch`` gives the flag in the reference model and its tests, adds the vector run
``dropped`` with every case of the table, and rewrites the expected output of three existing runs. Their writes to
unused addresses now set the flag in 3 status words of ``config``, 4 of ``status`` and 2 of ``sequence``, and
nothing else in their files changes. The bench itself needs no change, since it compares every output beat with
the vectors. It keeps 12 runs because ``dropped`` and ``sequence`` run as one, from a random start
(``+test=dropped +then=sequence +verilator+rand+reset+2``). On release 1.6's RTL ``dropped`` fails at its second
status word, where bit 53 is due.

Bench on the patched RTL
------------------------

``make eco-src`` and ``make eco-bench`` ran the sign-off command's lock, design, bench, coverage and mutant checks
on the patched copy (``build/signoff-eco-bench/report.json``), and pytest ran the model's tests in
``build/eco-src``.

===========================  ===================================================================================
Check                        Result
===========================  ===================================================================================
Lock                         81 locked files unchanged
Design                       14 of 14 items, 12 runs
Bench                        all 12 runs pass, under 3 s of simulation together, ``bench_codeword_cycles`` 864
Coverage                     lines 765 of 765, branches 237 of 238 (the one left is release 1.6's, now
                             ``slot_control.sv:151``)
Mutants                      29 of 30 and 16 of 20, survivors 3, 91, 93, 97 and 110 as in release 1.6; no
                             drawn mutant falls on the new logic
Model tests                  38 passed
===========================  ===================================================================================

Mutants made by hand
--------------------

Since the draw missed the new lines, ``tests/eco_mutants/`` holds 13 mutants of them, one patch each, and
``run.sh``, which builds the bench on a copy of the patched RTL with each mutant, as sign-off builds it, runs all
12 runs and fails if a mutant is not caught. Run on the unchanged copy first, every run passes. Each mutant was
caught, most by ``dropped`` and by one or two earlier runs. The last column gives the first failure of
``dropped``, at an output beat of its first segment (beat 128 is the status word of codeword 0, beat 257 that of
codeword 1).

==========================  ==============================  =========  ===============================================
Mutant                      Change                          Runs that  First failure of ``dropped``
                                                            catch it
==========================  ==============================  =========  ===============================================
``never_set``               The flag is never set           3          beat 257, a write between two codewords, bit 53
                                                                       is 0
``kept_at_opening``         An opening does not clear the   3          beat 386, the codeword after that one has bit
                            flag                                       53
``cleared_by_known_write``  A write to a register clears    2          beat 1418, known writes behind the unknown one
                            the flag                                   in a packet
``kept_at_reset``           Reset does not clear the flag   3          beat 128, from a random start of 1; from a zero
                                                                       start, segment 1's first codeword, after the
                                                                       reset that follows a write with nothing in
                                                                       flight
``boundary_above_04``       0x05 decoded as unknown         1          beat 1676, a restart alone
``boundary_above_06``       0x06 decoded as known           2          beat 257, a write to 0x06
``address_bit_7_only``      Only address bit 7 decoded      3          beat 257, a write to 0x06
``without_write_strobe``    The address register decoded    12         beat 128, the flag set before any write
                            without the write strobe
``set_by_restart``          A sequence restart sets the     1          beat 1676, a restart alone
                            flag too
``bit_54``                  The flag in status bit 54       3          beat 257, bit 54 set for bit 53
``next_slot``               The status word takes the next  3          beat 128, codeword 1's flag
                            slot's flag
``slot_copy_every_cycle``   Each slot copies the flag in    3          beat 257, the flag cleared by the next opening
                            every cycle
``slot_copy_at_close``      Each slot copies the flag when  3          beat 257, the flag cleared at the codeword's
                            its codeword closes                        own opening
==========================  ==============================  =========  ===============================================

The runner ended with ``13 mutants, 0 not caught`` and exit 0. It was seen to fail once: given a mutant that
changes a comment alone, together with ``never_set``, it reported ``noop: SURVIVED`` and ``2 mutants, 1 not
caught`` and exited 1.

What failed and what stays open
-------------------------------

In the first form of ``dropped``, the write in the first cycle after a reset came after the very reset that followed
a write with nothing in flight. The flag that the write sets then hid one that the reset had failed to clear, and
``kept_at_reset`` was caught only by the random start and the reset in mid-traffic. The write now comes after a
reset that follows no write, and each reset after a write has a codeword with no write behind it.

* A restart that clears the flag cannot be made as a mutant without a new port into ``ch_ingress``. The case stands
  in the vectors: a restart behind an unknown write gives ``DROPPED`` to the next codeword.
* A write and an opening never meet in one cycle, so a mutant that swaps the set and the clear in ``ch_ingress``
  is equivalent and was not made.
* The hand mutants are run by ``tests/eco_mutants/run.sh`` alone. They are not part of the sign-off command's
  mutant check or of ``make ci``.
* Gate simulation of the patched RTL's netlists was not run here.
