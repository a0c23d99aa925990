mutants-01: why the mutant figure of release 1.1 moves
======================================================

The release-02 record and the README give 29 of 30 mutants caught in the draw over all modules and 16 of 20 in the draw
of control logic. A later clean build of the same commit, which has no record of its own, gave 28 of 30 and 16 of 20,
with mutants 3 and 20 surviving. We ran the sign-off command's mutant check alone four times on commit ``83b3e14``,
whose RTL, bench and vectors are those of the release commit ``67b42c7``, each with its own folder::

    signoff run signoff/ldpc_decoder.toml -j 4 --only mutants --out build/mut-a    (and mut-b, mut-c, mut-d)

Runs a to c ran one after another on four cores kept for them, although other processes of the machine were not
kept off those cores. Run d shared the same four cores with four busy loops, so that it got about half of each core.

What the check reported
-----------------------

Run a (``build/mut-a``)::

    PASS  mutants      2 of 2 items passed, 341 s
            pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent); see .../mutants.csv
            pass control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent); see .../mutants.csv
            note: survivor 3 (all): rtl/sweep_sequencer.sv:302: u_decode_core.u_sequencer.decide_slot[0] inverted in 'if (lead_end) begin', in the logic of u_decode_core.u_sequencer.decide_slot (Yosys's $mux, pin A, bit 0 of 2)
            note: survivor 20 (all): rtl/flip_unit.sv:250: 'r2_metric[k] >= 5'(i)' stuck at 0 in 'flip_enable & unsatisfied & (r2_metric[k] >= 5'(i))', in the logic of u_decode_core.u_flip_unit.column_levels
            note: survivor 91 (control): rtl/load_unit.sv:89: 'beat_valid | close_valid | request_valid | request_close | wait_valid | wait_close | merge_valid | merge_close' stuck at 1, in the logic of u_load_unit.unit_enable
            note: survivor 93 (control): rtl/bit_store.sv:92: 'load_read_hit[m] | load_write_hit[m] | decode_read_hit[m] | decode_write_hit[m]' stuck at 1, in the logic of u_bit_store.g_macro[4].u_sram.enable
            note: survivor 97 (control): rtl/drain_unit.sv:100: u_drain_unit.unit_enable stuck at 1 in 'unit_enable | rst', in the logic of u_drain_unit.u_unit_gate.enable
            note: survivor 110 (control): rtl/sweep_sequencer.sv:289: the value after 'end else if (lead_end) begin' stuck at 1 in 'if (rst) begin', in the logic of u_decode_core.u_sequencer.speculating

Run b (``build/mut-b``), with the same four control survivors as run a::

    PASS  mutants      2 of 2 items passed, 341 s
            pass all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside); see .../mutants.csv
            pass control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent); see .../mutants.csv
            note: all: set aside by rule, without proof, and redrawn: 20. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 3 (all): rtl/sweep_sequencer.sv:302: u_decode_core.u_sequencer.decide_slot[0] inverted in 'if (lead_end) begin', in the logic of u_decode_core.u_sequencer.decide_slot (Yosys's $mux, pin A, bit 0 of 2)

Run c gave the item texts of run b, and run d those of run a.

===  ==========  ======  ==========  ==========  ===============================================================
Run  Cores       Time    All         Control     Mutant 20
===  ==========  ======  ==========  ==========  ===============================================================
a    own         341 s   28 of 30    16 of 20    survivor, its first proof stopped at its limit after 26 s
b    own         341 s   29 of 30    16 of 20    set aside, first proof done after 24 s; 31 equivalent, 32 caught
c    own         361 s   29 of 30    16 of 20    set aside, first proof done after 26 s; 31 equivalent, 32 caught
d    shared      653 s   28 of 30    16 of 20    survivor, its first proof stopped at its limit after 52 s
===  ==========  ======  ==========  ==========  ===============================================================

Cause
-----

The draw was the same in all four runs. Every mutant had the same number and place in each ``mutants.csv``, so
neither a seed nor anything outside the commit moved it. Every verdict was the same too, except that of mutant 20
and the two mutants that replace it. Only the run named as catching a mutant changed (mostly ``partial`` in run a,
mostly ``reset_drain`` in runs b to d), as it follows the order in which the runs end.

For a mutant that no run catches, the check tries proofs in turn, each under a limit of CPU time that its command
line (``mutants/proofs/*.cmd``) sets with ``prlimit``. As the verdicts show, a mutant whose first proof (``spread``,
26 s) ends is set aside, one whose second proof (``spread..._strict``, 26 s) ends as well counts as equivalent, and
one whose first proof does not end goes on to a sequential equivalence proof (``proof``, 20 s) and otherwise
survives. For mutant 20 the first proof needs nearly all of its 26 s. In run b it printed ``Property proved.  Time =
19.53 sec`` and its log was closed 24 s after its command, in run c ``21.48 sec`` and 26 s. In runs a and d its log
is empty, and the next step started 26 s and 52 s after it, so it was stopped at the limit. The strict proof of
mutant 20 did not finish in any run. Set aside, mutant 20 is replaced by 31 (proved equivalent) and 32 (caught),
which gives 29 of 30. Kept as a survivor, it gives 28 of 30.

The prover's own times are wall-clock times. In run d one progress row of the first proof of mutant 91 was printed
at 24.70 s instead of 11.76 s (run a) and 12.78 s (run b), and the first proof of mutant 93 printed 28.00 s before it
was stopped at 26 s of CPU time. The same row also moved by 8% between runs a and b. So the verdict on mutant 20
rests on a margin of a few seconds of CPU time, which other load on the machine takes away, and run d shows that it
does. The sequential proofs of mutants 91 and 97 also ended differently from run to run (a difference two cycles
from a start of zeros in runs b and d for mutant 91 and in run d for mutant 97, no result in the others), which left
both survivors either way. The files of release-02's run were not kept, so which way its proof of mutant 20 went is
known only from its figure, which is that of runs b and c. The later build's 28 of 30 is that of runs a and d.

28 of 30 is the figure that every run reached, and both figures are above the bar of 26 of 30. Neither the design
nor the draw is changed for a mutant, and no bench can make the figure steady, because mutant 20 changes no output
(below).

Survivors
---------

Each survivor was read against the RTL and simulated against the design. None changes any output for any input,
so no better test at the ports can catch them. Mutant 3 and mutant 20 are equivalent. The four control survivors
change power alone, and only a check inside the design could see them, which the sign-off rules bar a bench from
doing (bench-01).

======  =========================================  ====================================================================
Mutant  Change                                     Why no output changes
======  =========================================  ====================================================================
3       The held decision slot inverts bit 0 on    The slot is loaded at the lead's last column and read only by the
        every edge outside the lead's last column  stop decision, which always comes seven edges later, when that
                                                   column's record reaches stage E. The core clock runs on all six
                                                   edges between, because a decision is pending, so bit 0 inverts an
                                                   even number of times and is right whenever it is read. Equivalent.
20      Lane 31 is left out of bit 2 of the        A bit with an unsatisfied check has a metric of at least -9 (level 3
        largest-metric code                        of the biased code), so bits 0 to 3 of every lane's code agree. The
                                                   mutant can clear only bit 2 of the pass's code, which sets bit 1 of
                                                   the next threshold vector, and bit 1 is read only for a metric plus
                                                   step of level 1 (-11), which no bit with an unsatisfied check has.
                                                   No flip changes. Equivalent.
91      The load unit's clock enable is held high  In idle cycles every clocked register keeps its value, but the slot
                                                   registers of the four pipeline stages follow the ingress's slot.
                                                   Each is loaded again in the cycle that its valid bit is, so no macro
                                                   pin or port sees them. Power alone.
93      Macro 4's chip enable is held high         Macro 4 reads address 0 at every edge of its slot clock without a
                                                   request. Its data reach a unit only in the cycle after a requested
                                                   read, by the select registers, and the idle read comes after that
                                                   capture. Power alone.
97      The drain's clock enable is held high      In idle cycles every drain register already holds its next value
                                                   (no beat in flight, an empty queue, no take), so clocking it changes
                                                   nothing. Power alone.
110     Every plan marks the next sweep            An initializing sweep that follows a pass at the limit (the
        speculative                                workload's case) also reads word 0 of the finishing codeword's slot
                                                   at its lead column 4. The data land in the decode read register
                                                   while column 3 is in stage B, which takes its bits from the
                                                   upper-half register, and word 2 replaces them a cycle later. The
                                                   slot is still decoding and no other unit uses that macro then. One
                                                   extra macro read per codeword, so power alone.
======  =========================================  ====================================================================

Simulation beside the design
----------------------------

We ran each mutant in a copy of the RTL beside the design, in a scratch testbench outside the project, which is not
kept. Both got the same inputs: the channel beats of each of the twelve stimulus files in ``tests/cases/``, with the
resets that the files mark, and six settings of channel gaps (0 to 50%), back-pressure on ``bm_axis_tready`` (0 to 90%),
idle stretches of 100 to 3,100 cycles, random resets of 8 to 24 cycles (up to one every 500 cycles), and one start from
zeros without a reset. Every port was compared in every cycle. Both copies started from zeros, because the simulator
draws a random start differently for each copy, so a random start state was not tried. The last column counts the cycles
in which any pin of any macro differed.

======  ===========  ==============  ========================================================  ================
Mutant  Cycles       Port mismatch   Mutated logic seen acting                                 Macro pins moved
======  ===========  ==============  ========================================================  ================
3       4,245,971    0               slot differs in 896,246 cycles, never at any of 527        0
                                     decisions
20      4,245,971    0               lane code differs in 1,654 cycles, pass code in 10,        0
                                     threshold never
91      4,245,971    0               3,431,849 idle cycles clocked, stage slots differ in       0
                                     43,230
93      4,245,971    0               macro 4 read data differ in 3,645,942 cycles, the units'   4,173,992
                                     read data registers never
97      4,245,971    0               3,589,134 idle cycles clocked                              0
110     4,245,971    0               98 extra reads, never in a cycle that uses the read data   98
======  ===========  ==============  ========================================================  ================

Each mutant ran 72 simulations with 191,000 output beats and 487 resets in all. A first copy of mutant 3, written
wrongly with the other loads of its block moved into the new branch, differed at ``bm_axis_tvalid`` from cycle 1,479 of
the workload on and tripped the bit store's assertion, and an unmutated copy ran the workload twice without a mismatch,
so the comparison does fail on a real difference.

Not run
-------

* The whole sign-off was not run, and neither were the lock, design, bench and coverage checks.
* The simulations started from zeros only, and the start without reset covered only the two reset cycles that the
  synchronizer gives from zeros.
