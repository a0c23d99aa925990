bench-01: clock gate checks inside the bench
============================================

Seven mutants survived the mutant check of signoff-05. On the frozen RTL and bench the check gives the same 27 of 30
and 16 of 20 again (run bench-01a, the lock, design, bench, coverage and mutant checks only). Two of the survivors
leave a clock gate open: the drain's unit enable stuck at 1 (mutant 96) and the request OR of macro 4 stuck at 1
(mutant 92). Neither changes a port in any cycle, and the proof that would replace them does not finish in its minute.

We tried checks of the specified enables inside the bench. The mutant runs simulate the RTL flattened into one module,
in which only the clock-gate cells and the macros remain as instances, and the RTL's own assertions are taken out of
the mutants. A check bound to an RTL module therefore never meets a mutant. We bound a probe to the clock-gate cell and
to the macro instead. Each probe counts its gate's clock pulses, or its macro's accesses and reads, and the bench
finds the gates by the paths of their cells and holds them, at every edge outside reset, to these rules.

==========================  ========================================================================================
Gates                       Rule
==========================  ========================================================================================
Decode core                 Clocked only while a codeword closed at the channel port has not begun its output
                            packet, or within 8 cycles after a packet begins
Load unit                   Clocked only within 16 cycles of a channel beat, a channel stall or a status beat
Drain                       Clocked only while a closed codeword has not sent its status beat, or within 2 cycles
Block rows                  At most one row of each group a cycle, and only in the cycle after stage C held a column.
                            Over a run, every group's rows are clocked equally often, 288 times for each decoded
                            codeword plus at most once for each flip, and each row 36 times plus at most once a flip
Stages A to D               Each stage only in the cycle after the stage before it, stage A after the issue stage
Read data registers         No more of the three clocked than macros read in the cycle before
Macros                      Clocked only with the chip enable high, and only after a cycle in which the decode core,
                            the load unit or the drain was clocked
==========================  ========================================================================================

The checks failed on each of nine copies of the RTL with one gate left open by hand, that of the drain, the decode
core, the load unit, macro 4, block row 8, stage B, the decode read data, the row write of every pass column and the
macro clock. On the RTL itself, with the probes, all twelve runs passed in 2.2 s of simulation, coverage stayed at
100% of lines and 99.6% of branches, and the mutant check caught 29 of 30 and 19 of 20 (run bench-01b). The design
check, however, fails a bench that reaches inside the design.

::

    FAIL  design       13 of 14 items passed, 27 s
            fail bench/inside: 2 places where the bench reaches inside the design:
            tb/clock_gate_probes.sv:74 bind ICGx2_ASAP7_75t_R, tb/clock_gate_probes.sv:75 bind fakeram7_64x256

Sign-off builds the same bench files with the same defines for its bench, coverage, mutant and gate-level runs, so no
file list or define can keep the probes to the RTL. A cell model of the bench that counted its own pulses would look
inside the design just the same, so we did not write one. The bench is unchanged, and the probes are
not in the repository.

==========================  ===================  =====================================
Figure                      bench-01a            bench-01b (design check fails)
==========================  ===================  =====================================
Mutants caught, all         27 of 30             29 of 30
Mutants caught, control     16 of 20             19 of 20
Lines and branches covered  100%, 99.6%          100%, 99.6%
Simulation of 12 runs       2.0 s                2.2 s
==========================  ===================  =====================================

No survivor changes what the ports show, so none gets a better test at the ports. They stand for these reasons.

======  ===========================================  =================================================================
Mutant  Change                                       Reason it survives
======  ===========================================  =================================================================
17, 27  The load unit's read is not dropped where    The first word of a page meets the last word of a short page in
        it meets a write in the same macro           one macro. The write wins at its own address, since word 0 is at
                                                     address 0, and the read returns old data. Both words belong to a
                                                     codeword with flag SHORT, which is sent as zeros. Caught in
                                                     bench-01b by the read data rule.
18      The held decision slot inverts bit 0 on      It inverts on the six edges between the plan and the decision,
        every edge                                   an even number, so the slot is right in every run.
92      Macro 4's chip enable stuck at 1             Macro 4 reads address 0 in idle cycles, and no unit selects that
                                                     word. Only power changes. Caught in bench-01b.
96      The drain's unit enable stuck at 1           The drain's registers are clocked in idle cycles and take the
                                                     values that they hold. Only power changes. Caught in bench-01b.
101     Slot 2 never enters the draining state       Slot 2 goes from decoded to free at the end of its drain. The
                                                     drain is active throughout, so nothing depends on the state.
                                                     Survives in bench-01b too.
109     Every plan marks the next sweep speculative  A sweep that is not speculative also reads word 0 of the
                                                     previous codeword, whose data are never used. Caught in
                                                     bench-01b by the read data rule, where that read met a write.
======  ===========================================  =================================================================

What was not checked: the probes ran on the RTL and the mutants only, not on the netlists or in the project's own
gate-level simulations, where they were meant to switch themselves off. The gates of the ingress, the egress, the
configuration and slot control have no rule, because the specification does not say when they close. The settle
times of the unit rules (8, 16 and 2 cycles) are the bench's own, as the specification gives no latency for a unit
to stop its clock.
