bench-01: clock gate checks inside the bench
============================================

Seven mutants survived the mutant check of signoff-05. On the frozen RTL and bench the check gives the same 27 of 30
and 16 of 20 again (run bench-01a, the lock, design, bench, coverage and mutant checks only). Two of the survivors
leave a clock gate open: the drain's unit enable stuck at 1 (mutant 96) and the request OR of macro 4 stuck at 1
(mutant 92). Neither changes a port in any cycle, and the proof that would replace them does not finish in its minute.

Checks of the specified enables were tried inside the bench. The mutant runs simulate the RTL flattened into one module,
in which only the clock-gate cells and the macros remain as instances, and the RTL's own assertions are taken out of
the mutants. A check bound to an RTL module therefore never meets a mutant. A probe was bound to the clock-gate cell and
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

The checks failed on each of nine copies of the RTL with one gate edited open, that of the drain, the decode
core, the load unit, macro 4, block row 8, stage B, the decode read data, the row write of every pass column and the
macro clock. On the RTL itself, with the probes, all twelve runs passed in 2.2 s of simulation, coverage stayed at
100% of lines and 99.6% of branches, and the mutant check caught 29 of 30 and 19 of 20 (run bench-01b). The design
check, however, fails a bench that reaches inside the design.

::

    FAIL  design       13 of 14 items passed, 27 s
            fail bench/inside: 2 places where the bench reaches inside the design:
            tb/clock_gate_probes.sv:74 bind ICGx2_ASAP7_75t_R, tb/clock_gate_probes.sv:75 bind fakeram7_64x256

Sign-off builds the same bench files with the same defines for its bench, coverage, mutant and gate-level runs, so no
file list or define can keep the probes out of the main bench. A cell model of the bench that counted its own pulses
would look inside the design just the same, so none was written.

The checks in a bench of their own
----------------------------------

Sign-off also takes an extra bench of the same top, which counts for the coverage and mutant checks but not at a
release. The next attempt therefore kept the main bench and ``design.json`` as they were and moved the checks into a
second bench, ``ldpc_decoder_gate_tb`` (``tb/ldpc_decoder_gate_tb.sv``). It instantiates the main bench module, binds the probes to
the ``ICGx2_ASAP7_75t_R`` cells and the macros, and connects a checker to the port signals of the main bench. It has
the main bench's twelve runs and reuses its file, so no stimulus or model comparison is copied. The checker judges the
row writes of a whole run after the main bench's ``BENCH PASS`` line and prints only a failure.

The rules are those of the table above, with two changes so that gates added to the RTL later are judged by the
specification's rules rather than by a list of instances. Every gate whose cell lies inside the decode core, the
load unit or the drain now takes its unit's rule, not only the unit gate, because the specification places every
other gate of these units below the unit gate. A gate elsewhere that no rule names is counted and left unjudged. The
block rows are found by their index inside the check array, and in every cycle each group must have the same number
of rows clocked, none or one, since stage D writes the selected row of all four groups or none. The checks run where
all 32 rows, the four stages, the three read data gates, the three unit scopes and the nine macros are found, fail
where only some of them are, and stay off where fewer than half are, as in a netlist.

The extra bench was run directly on the RTL and on ten copies of it. Each copy of the first nine leaves one gate open,
as in bench-01b. The tenth adds a gate in the decode core (enabled by stage B outside initializing sweeps), one in the
flip unit and one in the bit store, the last two always enabled. That copy passes every run, with 42 gates judged in
the decode core and 35 left unjudged elsewhere, so added gates break nothing.

=================================  =============  ====================================================================
Copy of the RTL                    Runs failed    First report
=================================  =============  ====================================================================
RTL itself                         0 of 12        ``clock gate checks on: 90 gates (core 40, load 6, drain 6, 34
                                                  elsewhere without a rule), 9 macros``
Decode core gate open              12 of 12       ``u_decode_core.u_core_gate.icg clocked with no codeword to decode``
Load unit gate open                12 of 12       ``u_load_unit.u_unit_gate.icg clocked with no channel beat, stall
                                                  or status beat in the last 16 cycles``
Drain gate open                    12 of 12       ``u_drain_unit.u_unit_gate.icg clocked with no codeword to send``
Macro 4 requested in every cycle   12 of 12       ``a macro accessed with the decode core, the load unit and the drain
                                                  all stopped``
Macro clock not gated              12 of 12       ``a macro clocked with its chip enable low``
Block row 8 gate open              12 of 12       ``block row 8 clocked with no column leaving stage C``
Row write without flips            8 of 12        ``group 0's block rows clocked 10368 times for 12 decoded codewords
                                                  with 416 flips``
Stage B gate open                  12 of 12       ``stage B clocked with no column leaving stage A``
Decode read data gate open         12 of 12       ``1 read data registers clocked one cycle after 0 macro reads``
Three gates added                  0 of 12        ``clock gate checks on: 93 gates (core 42, load 6, drain 6, 35
                                                  elsewhere without a rule), 9 macros``
=================================  =============  ====================================================================

Run bench-01c (``signoff run signoff/ldpc_decoder.toml --only lock,design,bench,coverage,mutants``, folder
``build/h5-bench``) has the extra bench in the configuration. All five checks pass. The design check passes, but its
items count the main bench's twelve runs and files only, so it does not look at the extra bench, which does reach
inside the design. The extra bench passed all twelve runs on the RTL in the coverage check and in the mutant check's
runs without a mutant, with the checks on in each.

::

    PASS  mutants      2 of 2 items passed, 307 s
            pass all: 96.667 % (at least 85), 29 of 30 caught (4 others proved equivalent)
            pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: control: 75.0% by the design's own bench alone, which is what binds at a release

The extra bench alone caught mutants 17, 27, 91, 92, 96 and 109. Mutant 91 holds the load unit's enable high. The
main bench does not catch it, and in bench-01a, without the extra bench, it was set aside as a change of idle RAM pins
and replaced, which is why the main bench's own control figure reads 15 of 20 here and 16 of 20 there. At a release
only the main bench counts, so the figures that bind there stay those of bench-01a.

==========================  ===================  ===============================  ================================
Figure                      bench-01a            bench-01b (design check fails)   bench-01c (extra bench)
==========================  ===================  ===============================  ================================
Mutants caught, all         27 of 30             29 of 30                         29 of 30, 27 by the main bench
Mutants caught, control     16 of 20             19 of 20                         19 of 20, 15 by the main bench
Lines and branches covered  100%, 99.6%          100%, 99.6%                      100%, 99.6%
Simulation of 12 runs       2.0 s                2.2 s                            1.9 s, main bench
==========================  ===================  ===============================  ================================

The extra bench was then taken out of the configuration again (the files stay in the history). It reaches inside the
design, which the sign-off rules forbid a bench to do, and it passes the design check only because that check does not
examine an extra bench. Keeping it would work round the check, so the figures of record stay those of bench-01a, and
the review finding on clock gate enables stays open: the mutants that leave a gate open change power alone, and only
a bench that looks inside the design can see them.

Survivors
---------

No survivor changes what the ports show, so none gets a better test at the ports. They stand for these reasons.

======  ===========================================  =================================================================
Mutant  Change                                       Reason it survives
======  ===========================================  =================================================================
17, 27  The load unit's read is not dropped where    The first word of a page meets the last word of a short page in
        it meets a write in the same macro           one macro. The write wins at its own address, since word 0 is at
                                                     address 0, and the read returns old data. Both words belong to a
                                                     codeword with flag SHORT, which is sent as zeros. Caught in
                                                     bench-01b and bench-01c by the read data rule.
18      The held decision slot inverts bit 0 on      It inverts on the six edges between the plan and the decision,
        every edge                                   an even number, so the slot is right in every run. Survives in
                                                     bench-01c.
92      Macro 4's chip enable stuck at 1             Macro 4 reads address 0 in idle cycles, and no unit selects that
                                                     word. Only power changes. Caught in bench-01b and bench-01c.
96      The drain's unit enable stuck at 1           The drain's registers are clocked in idle cycles and take the
                                                     values that they hold. Only power changes. Caught in bench-01b
                                                     and bench-01c.
101     Slot 2 never enters the draining state       Slot 2 goes from decoded to free at the end of its drain. The
                                                     drain is active throughout, so nothing depends on the state.
                                                     Survives in bench-01b and bench-01c.
109     Every plan marks the next sweep speculative  A sweep that is not speculative also reads word 0 of the
                                                     previous codeword, whose data are never used. Caught in
                                                     bench-01b and bench-01c by the read data rule, where that read met
                                                     a write.
======  ===========================================  =================================================================

What was not checked: the gate checks ran on the RTL and the mutants only, not on the netlists, where they are meant to
switch themselves off, and the gate-level check was not run with the extra bench in the configuration. The gates of
the ingress, the egress, the configuration, slot control and the macro wrappers have no rule, because the
specification does not say when they close, and neither has a gate added to the bit store. The settle times of the
unit rules (8, 16 and 2 cycles) are the bench's own, as the specification gives no latency for a unit to stop its
clock.
