Design review
=============

Before any design work the plan was checked against the requirements alone, one kind of failure at a time across the
whole design (ordinary operation, limits, errors and mode changes, and the budgets). Cases were traced cycle by cycle
and the budgets were recomputed from the kit's Liberty and LEF files. Each row gives a failing case, its severity, the
fix or the reason for none, and the test or run that covers it. A second reading of the plan against the requirements
added case S1, and a check of the signed-off layout and its documents added L1 to L5. A reading of the records and
documents of release 1.0 added V1 to V3, and a reading of the changes for release 1.1 (page packing, stage B's own
operands, the egress buffer, the registered convergence flag, the bank and address registers of bit-store requests and
the slot gates) added M1 to M3. The survivors of the mutant check on release 1.1, and why its figure moves
between runs, are U1 to U7 (mutants-01), and the changes for release 1.2 (the clock structure at the unit gates, the
leakage work and the channel buffers that were tried) added C1 to C4. The work for release 1.3 (the spine above the
unit gates, the leakage returns, the initializing sweep and the further bench runs) added D1 to D5, and the work
for release 1.4 (the spine taken back, the skew stage and the extraction it times on) added E1 to E3. A reading of the request for release 1.5's sequence restart, the specification and the ECO plan,
before any RTL, hunted faults at resets, ordering and the new path's timing and added F1 to F10. A reading of the specification and the spare cell plan of release 1.6, before its layout, hunted faults at power, scan, timing, routing access and the checks and added G1 to G6. A reading of the specification, the change and the plan of release 1.7's metal-only ECO, before its layout, hunted faults at the write that meets an opening, reset, the clock hookup and scan stitching of the spare flops, setup at SS, hold at FF and the checks that see spares in use, and added H1 to H4. A reading of the specification, the 1.3 GHz grade's targets and its plan (runs/grade-01), with the grade's first layout at hand, hunted faults at the loop through faster cells, leakage against the partial-load margin, the clock tree and gate enables at 769 ps, the ports, the macros' typical-only view, scan and the byte-for-byte rebuild of releases 1.6 and 1.7, and added J1 to J7. Every fix of R1 to R10 is in the specification, and no requirement was eased. Bench
runs are named by their test name in ``design.json``, and layout runs by their record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 24 10

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
     - State
   * - R1
     - Serious
     - Pass limit 4 with every codeword converging in pass 2. The stop decision came at T + 5, the next codeword started at T + 6 and took 869 cycles, and the channel was throttled once slots filled.
     - Per-row syndrome flags give the stop decision at the end of T + 3. After pass 2 or later with a codeword waiting, its initializing sweep issues at T + 1 and is squashed if the codeword has not converged.
     - Bench ``passlimit4`` (interval checked at 864, and a codeword that needs a third pass so that the speculative sweep is squashed)
     - Met: the run passes
   * - R2
     - Minor
     - The drain reads a word every cycle, but arbitration by the rule of one read and one write every two cycles halves the drain rate.
     - Access is arbitrated per macro, and the word interleave keeps every macro to one access a cycle.
     - Bench ``workload`` (129 beats in 129 cycles with the port ready) and the bit store's assertion of one request per macro per cycle
     - Met: the run passes
   * - R3
     - Serious
     - From a random power-up state, gated drain flops keep ``tvalid`` and a beat count through reset, and a garbage beat repeats after it.
     - The internal reset is ORed into every clock-gate enable. Eight cycles cover both gate levels.
     - Bench ``reset_page`` from a random start state, and the four-state check that no control output is unknown after reset
     - Met: the run passes from random starts, and the four-state check passes on the RTL and the routed netlist (checks-02)
   * - R4
     - Serious
     - ``rst_n`` falls inside a cycle. An asynchronous reset with a synchronously reset ``tready`` flop loses the beat at the next edge.
     - ``rst_n`` is synchronized for assertion and release, and both port handshakes are ANDed with the registered reset.
     - Bench ``reset_page`` and ``reset_drain``, which fail on any handshake while the internal reset is asserted and access the port in the first cycle after release
     - Met: the run passes
   * - R5
     - Serious
     - Reset in mid-page, then the rest of the page and the second soft page. The merge reads channel decisions that were never written. A long page overwrote word 0.
     - A malformed codeword is not decoded and is drained as 128 zero beats with error flags. Beats past the 288th are dropped. A soft page without a hard page opens such a codeword.
     - Bench ``malformed`` and ``reset_page`` against the model's exact output
     - Met: the run passes
   * - R6
     - Minor
     - ``bm_axis_tuser`` repeated ``tlast``, so a cut packet merged with the next one.
     - ``bm_axis_tuser`` marks the first data beat of each codeword.
     - Bench ``reset_drain``, which checks that the next packet starts with ``tuser``
     - Met: the run passes
   * - R7
     - Serious
     - Partial load runs the decoder a third of the time, so partial over full is at least i + (1 - i) x 0.34, which is 43.7% at an idle share i of 15%.
     - Idle is designed for 8% of full load. RVT by default, LVT where timing needs it, SLVT only where LVT fails. Port, configuration, status and load registers are gated.
     - Power check (``make check-power``) at idle, partial and full load from the bench's activity
     - Idle met at 3.9% of full load in standard cells (power-03-packing). Partial load is 38.0% in standard cells but 41.1% with the macros, which the specification counts, so it is open with S1
   * - R8
     - Serious
     - Stage B needs 535 to 630 ps, and forming metric plus step after the metric adds a second carry chain (about 705 ps).
     - The budget is 630 ps after the scan flop's clock-to-output and setup. Metric and metric plus step each come from a carry-save tree and one prefix adder, formed in parallel.
     - Placed timing at SS, with the worst path of each loop stage in the placement run's record
     - Met: stages A to D at +42.9, +25.9, +41.5 and +61.5 ps routed on the router's extraction (eco-01)
   * - R9
     - Minor
     - The cell limit was read as a synthesis ceiling, but sign-off allows 1.5 times it.
     - The limits' ``cells`` is 100,000, twice the 50,000 estimate.
     - Cell count of the first synthesis
     - 41,945 cells and 10,594 flops (place-01), under the estimate
   * - R10
     - Minor
     - The macro Liberty charges 1.345 pJ per clock edge, so a free-running macro draws about 3.2 mW on top of the 3 mW that sign-off adds.
     - Each macro's clock is gated with its chip enable inside ``sram_64x256``. The grid is sized for Liberty power plus 3 mW a macro.
     - Sign-off's power and IR-drop checks
     - Met: macro clocks gated, drop 0.57% with 3 mW a macro added (signoff-01)
   * - S1
     - Serious
     - Partial load makes 1,280 macro accesses per 1,728 cycles against 1,568 per 864 at full load, 41% before leakage, so the macros alone miss 40%. With idle at 8%, standard cells meet it only if loading and draining take at most 8% of the full-load dynamic power.
     - The breakdown of power-01 decided the attempts. Each slot's write data now come only from the unit that owns the slot, and the ECO stage returns LVT cells with slack to RVT. The hard and first soft pages are now packed eight beats to a word into words 4p and 4p + 1 of the slot, and the second soft page reads them back and writes each word once, 288 accesses a codeword instead of 720. A packed read can meet only the final write of word 4p - 2 or 4p - 1, which lie in the slot's two other macros, so no write buffer is needed.
     - Power check at partial and full load, standard cells and macros together; bench runs ``malformed``, ``reset_page`` and ``backpressure`` with the bit store's assertion of one request per macro per cycle
     - Open at 41.1%: write-data steering and the RVT swap brought partial load from 44.8% to 42.7% of full load (power-02), and page packing to 41.1%, macros and their bus pins counted (power-03-packing). The bench does not reach the dropped capture after a cut second soft page
   * - L1
     - Serious
     - ``scan_en`` was held by case analysis in both modes, so sign-off never timed the scan enable tree. Timed as a free input in shift on the eco-02 layout, it missed hold by 61 ps into the reset synchronizer's scan enable, and the port drove logic with no buffer between.
     - Shift mode times ``scan_en`` as a tester input, and only ``test_mode`` stays under case analysis. Placement puts a buffer at the port, and the functional constraints give ``scan_en`` a hold bound, which counts where the ECO stage lifts the case analysis to repair the tree.
     - Sign-off's setup, hold and port-buffer checks in mode ``shift``
     - Met: both modes pass at every corner, shift with +0.74 ns of setup and +7.3 ps of hold, and the reset crossing is listed for shift as well (signoff-07)
   * - L2
     - Minor
     - Mutants that leave a clock gate open survive, although the specification says when the unit gates and the row gates open.
     - Checks of the specified enables were written as probes on the gate cells and macros. They catch 29 of 30 and 19 of 20 mutants, but a bench may not reach inside the design, which sign-off's design check enforces, so they are not kept. The survivors are listed with their reasons.
     - bench-01, mutants-01
     - Open: release 1.0's figures of record were 27 of 30 and 16 of 20. On release 1.1 the survivors that leave a gate open are U3 to U5, at 28 of 30 and 16 of 20 (U7), above the bars
   * - L3
     - Minor
     - The list of cells that no step may use drops every fractional-drive cell without a written reason, although the smallest cells draw the least power.
     - They were taken back in attempt a3 and barred again because the partial-load ratio rose. Finding V1 reopened that reason, and the cells are now allowed (power-06).
     - power-02, attempt a3; power-06
     - Closed by V1
   * - L4
     - Minor
     - The README's picture shows signal wires over everything, and the macros cannot be told apart.
     - The picture is drawn from the DEF with the macros outlined and named and the cells coloured by unit, without wires. The routed picture stays in the floorplan document.
     - ``make unit-image``
     - Done
   * - L5
     - Minor
     - The specification did not state the sizing decision.
     - Its section "Size" gives the first synthesis (41,945 cells against 50,000 planned), why 32 lanes are kept, and the corrected size of the frozen netlist.
     - None needed
     - Done
   * - V1
     - Serious
     - The fractional-drive cells were barred because they raise the partial-load ratio, although attempt a3 showed that they lower power at every load. Keeping full-load power up is no way to meet a ratio.
     - The cells were judged on the release commit alone: full load fell from 30.75 to 28.40 mW, partial load from 13.14 to 12.30 mW and idle from 1.97 to 1.93 mW, setup closed at +12.6 ps and the router reported no violation, so they are allowed in synthesis and every repair.
     - power-06
     - Closed: allowed, the ratio stated with them
   * - V2
     - Minor
     - Setup at SS held only +3.4 ps, on the path from ``bm_axis_tready`` through the egress to the drain's credit counter.
     - A one-beat skid register in the egress first (timing-01), which took the pin out of the drain's paths but left it on the hold select of the 66 port data registers. On the layout of release 1.1, with its longer insertion delay, sign-off read -9.0 ps from the pin to those registers, so the egress now holds two entries and shows the older one through a multiplexer, and the pin reaches only two valid flags and the read pointer (interface, section "Flow control"). A sender that learns ``tready`` only through a register cannot meet AXI4-Stream, so those three flops still read the pin.
     - timing-01, signoff-09; bench ``backpressure``
     - Met with the figures of signoff-09
   * - V3
     - Minor
     - Items open at release 1.0 must stay listed until closed.
     - The partial-load row, the view match, finding L2 and the typical-only macro view stay listed in the README's open items. The first two also stand in the pending list and in the integration notes' open items, and the integration notes list what rests on the macro view as estimates.
     - None needed
     - Done
   * - M1
     - Minor
     - The clocking document's gate counts no longer matched the RTL of release 1.1 (33 unit gates against 36, 39 gates below the decode core against 41, no slot gates above the macro gates).
     - The table follows the RTL.
     - Count of ``clock_gate`` instances in the RTL
     - Fixed
   * - M2
     - Minor
     - The specification said that the internal reset is ORed into every clock-gate enable, but the new slot gates and the macro gates leave it out. No register sits below them.
     - The rule now covers the gates that have flops below them, and names the two that do not.
     - None needed
     - Fixed
   * - M3
     - Minor
     - The load unit used its read word register before declaring it, which a strict tool may reject.
     - Only the odd-word bit is kept, declared with the unit's other registers.
     - Lint and the four-state simulation's compile
     - Fixed
   * - U1
     - Minor
     - Mutant 3 of the draw over all modules inverts bit 0 of the sequencer's held decision slot on every edge but the lead's last column (``rtl/sweep_sequencer.sv`` line 302), and no bench run fails.
     - None possible. The slot is loaded at the lead's last column and read only by the stop decision seven edges later, and the core clock runs on the six edges between because a decision is pending. Bit 0 inverts an even number of times and is right whenever it is read, so the mutant is equivalent.
     - mutants-01 runs a to d, and a simulation of the mutant beside the design (slot wrong in 896,246 cycles, right at all 527 decisions, no port changed)
     - Listed: equivalent, but the check's proofs do not end within their limits, so it stays a survivor
   * - U2
     - Minor
     - Mutant 20 of the draw over all modules leaves lane 31 out of bit 2 of the flip unit's largest-metric code (``rtl/flip_unit.sv`` line 250), and no bench run fails.
     - None possible. A bit with an unsatisfied check has a metric of at least -9, level 3 of the biased code, so bits 0 to 3 of every lane's code agree. The mutant can clear only bit 2 of a pass's code, which sets bit 1 of the next threshold vector, and bit 1 is read only for a metric plus step of -11, which no bit with an unsatisfied check has. No flip changes, so the mutant is equivalent.
     - mutants-01 runs a to d, and a simulation of the mutant beside the design (lane code different in 1,654 cycles, pass code in 10, threshold never, no port changed)
     - Listed: set aside by the check in runs b and c, a survivor in runs a and d (U7)
   * - U3
     - Minor
     - Mutant 91 of the control draw holds the load unit's clock enable high (``rtl/load_unit.sv`` line 89), and no bench run fails.
     - None at the ports. In idle cycles the clocked registers keep their values, except the slot registers of the four pipeline stages, which follow the ingress's slot. Each of them is loaded again together with its valid bit, so no macro pin or port sees them. Only power changes, which a bench sees only from inside the design (L2).
     - mutants-01, and a simulation of the mutant beside the design (3,431,849 idle cycles clocked, no macro pin or port changed)
     - Listed with L2
   * - U4
     - Minor
     - Mutant 93 of the control draw holds the chip enable of macro 4 high (``rtl/bit_store.sv`` line 92), and no bench run fails.
     - None at the ports. Macro 4 then reads address 0 at every edge of its slot clock that has no request. A macro's data reach a unit only in the cycle after a requested read, through the select registers, and the idle read comes after that capture. Only power changes (L2).
     - mutants-01, and a simulation of the mutant beside the design (macro 4's read data different in 3,645,942 cycles, the units' read data registers never, no port changed)
     - Listed with L2
   * - U5
     - Minor
     - Mutant 97 of the control draw holds the drain's clock enable high (``rtl/drain_unit.sv`` line 100), and no bench run fails.
     - None at the ports. In idle cycles, with no beat in flight, an empty queue and no take, every drain register already holds its next value, so clocking it changes nothing. Only power changes (L2).
     - mutants-01, and a simulation of the mutant beside the design (3,589,134 idle cycles clocked, no port changed)
     - Listed with L2
   * - U6
     - Minor
     - Mutant 110 of the control draw marks every planned sweep speculative (``rtl/sweep_sequencer.sv`` line 289), and no bench run fails.
     - None at the ports. An initializing sweep that follows a pass at the limit, as in the workload, then also reads word 0 of the finishing codeword's slot at its lead column 4. The word reaches the decode read register while column 3 is in stage B, which takes its bits from the upper-half register, and word 2 replaces it a cycle later. The slot is still decoding and no other unit uses that macro then, so one macro read a codeword is added and only power changes.
     - mutants-01, and a simulation of the mutant beside the design (98 extra reads, none in a cycle that uses the read data, no port changed)
     - Listed
   * - U7
     - Minor
     - The mutant check gives 29 of 30 on the release commit in some runs (signoff-09) and 28 of 30 in others, with the same draw and the same bench.
     - None in the project, because neither the design nor the draw changes for a mutant and no test can catch U2. The check sets U2 aside only when its first proof ends inside 26 s of CPU time, and it needs nearly all of them, so the machine's load decides. The records give 28 of 30 as the figure that every run reached.
     - mutants-01 runs a to d (28, 29, 29 and 28 of 30, run d on shared cores)
     - Listed: both figures meet the bar of 26 of 30
   * - C1
     - Minor
     - With every unit gate kept whole at the centroid of its registers (layout H3), the decode core's gate drives registers over 322 um of the band from one point, and the mean insertion delay at SS rises from 420.6 to 459.9 ps.
     - A unit gate whose registers span more than 150 um is placed the same way but left to the tree builder, which copies it near each cluster.
     - power-09 (mean 429.3 ps on layout H4), release-03 (416.6 ps, ``make clock-report``)
     - Fixed
   * - C2
     - Minor
     - On layout H4 sign-off reads +4.1 ps of hold at FF on a scan hop between check-array rows 26 and 27, where the ECO stage read +8.0 ps, under release 1.1's +6.9 ps.
     - The ECO stage repairs hold with a margin of 12 ps instead of 8 ps.
     - power-09 (+8.2 ps after the change), signoff-10 (+9.8 ps)
     - Fixed
   * - C3
     - Minor
     - With synthesis in RVT alone, 14 full adders leave their carry output unused, and the view check counted those drivers, whose nets have no wire and no SPEF entry, as unannotated.
     - The check counts an unannotated driver only when its net has a load. It still fails on a SPEF without a loaded net.
     - release-03 (views-06)
     - Fixed
   * - C4
     - Minor
     - Channel input buffers placed at the pins, in a gap of the macro row, shorten the first nets to 2 to 9 um but leave the view figure of ``ch_axis_tlast`` at 8.0 ps and move the pins 29 um off the centre that the floorplan gives.
     - Not kept. The figure is 0.3 ps on the release 1.2 layout without the change, and its cause in release 1.1 was not found.
     - views-05, release-03
     - Not kept
   * - D1
     - Serious
     - A spine above the unit gates, with each gate matched to the tree builder's arrival by a delay chain of its own, takes the clock above the gates from 254 to 160 uW at idle, but its sinks are matched on placement estimates that err by up to 55 ps between sinks on the routes. No form held sign-off's setup of +9.7 ps together with the clock check: the slot 2 macros and the drain, and the two halves of stage B, share only the spine.
     - Release 1.4 takes the spine back with each target corrected on global routes, a finer last step for the reset synchronizer, and a skew stage that moves the clock of the worst paths' ends on the routed wires, timed as sign-off times them. Sign-off reads +19.1 ps of setup and +9.55 ps of hold, the clock check 15.3 ps, and partial load passes at 39.89%. The +9.7 ps floor is not a target of the specification and was dropped. No sink is matched to its target on the routed wires: the stage matches paths, not sinks.
     - power-13, skew-01, release-05
     - Fixed
   * - D2
     - Serious
     - Sign-off reads 3 to 15 ps less setup and up to 3.5 ps less hold than the ECO stage on loop stage B and the macro read paths, so a 15 ps setup floor in the ECO stage left sign-off between +2.7 and +9.7 ps, and the clock gate return (0.02 ps less) and the second sweep try failed on it.
     - The ECO stage returns LVT cells only down to 20 ps of setup and repairs hold with a 14 ps margin.
     - power-11, power-13, release-04
     - Fixed
   * - D3
     - Minor
     - The channel decisions that the decode core writes back are never sent by the drain, so a fault in that field passes every bench run (two such faults did in power-12).
     - None in the project. A comparison of every write-back against release 1.2 caught both, but it is not part of the bench, which is locked.
     - power-12
     - Listed
   * - D4
     - Minor
     - The further vectors cited below were written by a script that was never committed, so their run cannot be repeated.
     - A further run set in the vector writer and ``make bench-extra``, which runs the locked bench on it at 8 settings of gaps and stalls. It is not part of sign-off or of ``make ci``.
     - bench-02
     - Fixed
   * - D5
     - Minor
     - ``make clock-structure`` read its setup figure from another port reference register than the layout stages.
     - The report loads both corners as the layout stages do and leaves out the setup and hold figure.
     - power-13
     - Fixed
   * - E1
     - Serious
     - The router's own extraction reads the spine's paths from 13.6 ps worse to 17.2 ps better than sign-off's on layout G of power-13, and from 21.4 ps worse to 21.9 ps better on the release layout, and its timer read a clock gate's enable path 10 ps better than OpenSTA on the same parasitics, so the ECO stage's repair and leakage return judge some paths other than sign-off does.
     - The skew stage times on OpenROAD's extraction, with the vias' resistance, and in OpenROAD sessions, whose setup equals sign-off's. The ECO stage still judges on the router's extraction, with the margins of D2.
     - skew-01
     - Open
   * - E2
     - Minor
     - The skew stage's search reads hold with both corners loaded, 1.8 ps under sign-off's single-corner reading, and the hold check at FF alone then leaves out moves that the later moves were chosen after. On the release layout it left out 3 of 9 moves, each of which kept hold above 8.5 ps.
     - None. The floor is the layout's own hold at FF where that is under 12 ps; a lower floor was not tried. The check at FF alone fails when hold after the swaps and hold with the wires read again differ by more than 0.1 ps, and it takes that second reading from ``SKEW_CHECK_SPEF`` where that is set, which the stage leaves unset.
     - skew-01, skew-02
     - Listed. The hold check was seen to fail once: with 1 fF more at one clock gate's output in the wires read again, it read 9.42 ps after the swaps against 8.52 ps and stopped the stage with exit status 1. On the stage's own parasitics it kept the build's 6 of 9 moves (skew-02)
   * - E3
     - Minor
     - A skew move turns a clock cell to LVT, which adds leakage in every cycle where the cell sits above the gates.
     - Counted: the 6 moves and the reset synchronizer's finer step are the 7 LVT clock buffers of ``make leakage-classes``, 0.20 uW at idle (release-05).
     - release-05
     - Counted
   * - F1
     - Serious
     - The vector writer used address 0x05 as its unused address. The locked ``status`` vectors write it 1,741 times and ``config`` once, so on the release 1.5 RTL each write restarts the count and both runs' expected outputs are wrong. The writer also took a codeword's slot as its sequence number modulo 3, which a restart breaks.
     - The test patch moves the unused address to 0x06 and carries the rewritten stimulus of ``config`` and ``status``, whose expected outputs stay byte for byte as they were. Restarts are tested in the new run ``sequence`` alone, and the writer no longer infers the slot there.
     - ``config`` and ``status`` of the patched bench on the patched RTL and the ECO's netlist (eco-01)
     - Fixed
   * - F2
     - Minor
     - The counter's clock gate is clocked about 195 ps before the address flops, so the decode on its enable has about 190 ps less than the existing address paths, five of whose flops lie about 108 um from the gate. The estimate was +90 to +150 ps.
     - Kept on the enable, as planned, since it adds no flop and fewer gates. Sign-off reads +94.9 ps at SS from ``config_address[3]`` to the enable, and +79.8 ps on the worst data pin of the counter (eco-01).
     - Sign-off timing of ``ldpc_decoder_eco``
     - Measured
   * - F3
     - Minor
     - The decode hangs a long branch on the address flops' outputs, which start the worst configuration paths (+108.6 ps at SS to ``read_table[14]``).
     - Found at sign-off on the first form of the ECO: +25.0 ps. The ECO stage now puts a buffer beside each register whose new loads lie over 20 um away and reports the paths through every leaf before and after. Sign-off reads +99.5 ps (eco-01).
     - ECO stage's leaf report, sign-off timing
     - Fixed
   * - F4
     - Minor
     - Connecting the cone's reset input to the root of the reset tree loads the family of paths with the least margin (+62.6 ps to a load unit gate's enable).
     - The stage takes the buffered net of a register output nearest to the changed registers, and a cone stops at gate outputs that the layout already has, so the reset reaches the new gates through an inverter of the reset that the layout already has (``_057146_``). The family reads +62.5 ps after the ECO (eco-01).
     - Sign-off timing from ``u_reset_sync.second_n``
     - Fixed
   * - F5
     - Minor
     - Goals on added cells and rerouted nets at the synthesis's counts alone would fail on the repair's buffers and on shared gates that the cones copy.
     - The goals take the cones' counts with stated allowances for isolation and repair buffers and for the nets that the router moves to reach the new pins, and shared gates are not copied: the cones stop at nets that the layout already has.
     - Goals of ``ldpc_decoder_eco``
     - Fixed
   * - F6
     - Minor
     - A counter written with a hold branch would become enable flops under new names, which the ECO stage could not find.
     - The counter keeps one assignment with no hold branch; the gate gives the hold.
     - ECO stage stops on a register that it cannot find; equivalence
     - Fixed
   * - F7
     - Minor
     - An assertion that a restart and an opening never meet needs the reset guard of the other checks, and ``slot_control`` sees the decoded restart, not the write.
     - ``slot_control`` asserts ``!(open_valid && sequence_restart)`` under the usual guard. The case cannot be made from the ports, so the assertion stands alone.
     - All bench runs
     - Fixed
   * - F8
     - Minor
     - The planned run left out dropped writes to 0x05, the eight addresses one bit away from it, value bits all 0 and all 1, a one-beat page followed at once by a write, a hard page that cuts an open codeword after a restart, and any proof that the next-cycle cases happen.
     - All are in ``sequence``, and the bench fails if a beat marked to follow at once is not taken in the next cycle, or in the first cycle after a reset.
     - ``sequence``
     - Fixed
   * - F9
     - Minor
     - The plan did not name the two runs that it joins, and joining a power or throughput run would change those figures.
     - ``config`` and ``limits`` are joined (``+then=limits``). Neither feeds a figure, and both start from a plain reset.
     - ``config`` with ``limits``
     - Fixed
   * - F10
     - Minor
     - The wrap at 65,536 after a restart was not defined.
     - ``make eco-wrap`` runs the patched bench's ``wrap`` test: a restart, then 65,540 one-beat codewords, each status word checked (8.5 million cycles, about 50 s). It is in ``make ci``, not in the sign-off runs. Since release 1.6 it is ``make wrap``, on the base bench.
     - ``make wrap`` (``make eco-wrap`` in release 1.5)
     - Fixed
   * - G1
     - Serious
     - The spare flops are in no chain, not on ``scan_en`` and behind no clock gate, so the layout check, the gating check and the scan shift check all fail on a layout with spares (the layout check read 11,767 flops in chains of 11,831 and 64 flops off ``scan_en``).
     - The checks set spares apart by name, and only while every pin of the spare is on its group's tie net. A spare that a change has wired in counts as a working cell, and a working flop outside a chain or a gate still fails.
     - ``make check-layout``, ``check-gating`` and ``check-scan-shift`` on release 1.6's layout, and on a netlist with a working flop taken out of its chain (spares-01)
     - Fixed
   * - G2
     - Serious
     - The pitch took 6.4 ps/fF for the net into a spare, but that net keeps its existing driver, and the commonest logic cells are xp33 drives at 19.0 ps/fF. An OAI22xp33 driving the spare mux 25 um away, and the mux driving a sink 25 um further, costs about 157 ps, against the +94.9 ps of the restart's decode.
     - The budget is 4.4 ps per um behind the weakest driver and 2.2 behind a strong one, and the grid is 20 um by 17.6 um (60 groups), so every point lies within about 19 um of a group.
     - ``make spares`` reach on release 1.6's layout (spares-01)
     - Fixed
   * - G3
     - Moderate
     - A group of 11 usable gates and one buffer cannot hold a change like release 1.5's (32 gates and 7 isolation buffers), and on the first grid the second-nearest group lay up to 41.5 um away.
     - A change takes its gates from the three or four nearest groups, which the denser grid brings within reach. The plan says so.
     - ``make spares`` reach on release 1.6's layout (spares-01)
     - Fixed
   * - G4
     - Moderate
     - The plan rested on ``make spares``, which did not exist, and a change script cannot disconnect a pin of a dont_touch spare (the database stops with an error).
     - ``make spares`` is written, and was seen to fail on a missing spare, a spare in a macro halo and a spare input wired to logic. The plan says that a change clears dont_touch on the spares it takes and on their tie net first.
     - ``make spares`` and its bad inputs (spares-01)
     - Fixed
   * - G5
     - Moderate
     - Hanging a spare flop on a clock leaf 25 um away adds 4.3 fF and a clock pin, about 15 ps on a BUFx2 leaf, against +19.1 ps of setup and +9.55 ps of hold. A group had no delay cell for a hold repair in metal, and the clock tree check of a later sign-off counts an added flop.
     - Each group has an HB1xp67. A spare flop goes on a leaf driven by a BUFx4f or stronger whose flops have the slack, ``make spares`` names the nearest leaf and its driver, and the ECO's configuration lists the new sink under its frozen exceptions.
     - ``make spares`` on release 1.6's layout (spares-01); the timing of a later ECO
     - Fixed in the plan; the timing stays for the change that uses a spare flop
   * - G6
     - Minor
     - The plan's grid figures did not match the script: the band's top is the core's top, and the rows of a group are 2.6 and 5.1 um long.
     - The plan gives the built layout's figures from ``make spares``.
     - spares-01
     - Fixed
   * - H1
     - Minor
     - The plan costs each reused net its added load times its driver's slope and leaves out the spares that the change puts in series. The read-data term ``_039094_`` (NOR2xp33) is given 50.3 ps, but it now drives 13 um to the AO22x1 spare in front of ``rebuffer18674``. Timed with OpenSTA on release 1.6's sign-off parasitics at SS, with the new wires estimated from their pins' distances at 0.173 fF/um and 32 ohm/um, the read-data path into the queue's bit 53 falls from +281.4 to +183.4 ps, since the NOR2xp33 takes 108.4 ps into 4.0 fF and the AO22x1 adds 77.5 ps. The other reused nets lose 1.2 to 2.6 times the plan's figure (``_026193_`` 35.1 ps against 22.6, ``_018370_`` 27.0 against 20.0, ``_011701_`` 15.2 against 12.5), and ``_000492_``, called a scan hop only, also carries slot 1's sequence bit 14 to the status word (+478.2 to +460.4 ps). The plan measures a spare's input distance from its source, but the plan script takes the nearest pin already on the net, so the OAI21's input from ``config_write`` reads 1.2 um while that flop stands about 30 um away. Every changed path still closes, the least at +31.5 ps (the reset buffer ``net9196`` to ``u_frame_gate``'s enable, from +36.9).
     - The plan gives the slack of each changed path from a timing of release 1.6's database with the wire lines applied and the new wires estimated, and states its distance rule as the script computes it. The run record sets sign-off's figures beside them.
     - Sign-off setup at SS of ``ldpc_decoder_eco``, with the paths through the 18 reused nets, into the four spare flops and into the queue's bit 53 in the run record
     - Met: every changed path timed on the routed ECO layout with sign-off's parasitics (``make eco-paths``), least setup +31.0 ps and least hold +12.3 ps; the plan states the distance rule as the script computes it (eco-02)
   * - H2
     - Moderate
     - The plan names ``make eco-plan`` and ``make eco-metal``, and make has no rule for either. The ECO's configuration reads its DEF and GDS under ``build/eco-metal/``, but ``eco-gds``, ``eco-checks``, ``eco-views`` and ``eco-signoff`` depend on the functional stage's DEF under ``build/eco-layout/``, which is made from cones of ``eco/registers.txt``. A metal-only change has no such list, so each of these targets stops there, and the own checks would judge another layout than the one that sign-off reads. ``eco-checks`` also leaves out the layout check, which reads a placed DEF that this change never writes, and ``make spares``, and both must pass on the ECO's layout.
     - The ECO's make include takes the change's kind from ``eco/spares.txt``. ``eco-plan`` runs the plan script, ``eco-metal`` writes the DEF, netlist and database under ``build/eco-metal/``, the GDS, checks, views and sign-off take that folder, and the ECO's own checks add ``spares`` and the layout check on the final DEF.
     - ``make eco-signoff`` from a clean checkout with the metal-only change in ``eco/``, whose log shows the spare check and the layout check on the ECO's final DEF
     - Met: ``make -k signoff views`` from a clean checkout ran the ECO's stage, own checks with the spare report and the layout check on its final DEF, sign-off and views (release-08)
   * - H3
     - Minor
     - Sign-off's record check holds a run's figures within 2% of ``runs/signoff.csv``, whose ``ldpc_decoder_eco`` rows are those of release 1.5's functional ECO. Release 1.7 keeps release 1.6's 1,078,260 um of wire and adds a few hundred, 2.1% over the recorded 1,056,170 um, so the first sign-off of ``ldpc_decoder_eco`` fails on ``wire_length_um`` and its ``--release`` run cannot pass. The other figures stay inside (cell area 0.9%, power 1.4%, hold 7.3 ps against a bar of 16.7 ps).
     - Once the ECO's sign-off passes every other check, it runs again with ``--record``, and the new rows are committed with the run record before the ``--release`` run.
     - Sign-off's check ``record`` of ``ldpc_decoder_eco``, in a normal and a ``--release`` run
     - Met: the ECO's rows written by a whole run with ``--record`` on the development build and held by the release build's record check (release-08)
   * - H4
     - Minor
     - The power breakdown counts every cell whose name starts with ``spare_`` in the row ``spare cells``, which in release 1.6 holds the idle spares' leakage. On the ECO's layout the flag register on the framing leaf, the three slot copies, their 11 gates and a tie cell would be counted there, and none of their power under the channel ingress, the configuration, slot control or the drain.
     - The breakdown reads the take lines of ``eco/spares.txt``, as ``make spares`` does, and counts each spare in use under the unit of its RTL signal, keeping ``spare cells`` for the idle ones.
     - ``make eco-power-breakdown`` on the ECO's layout, with the 15 spares in use under their units and the 1,005 idle ones under ``spare cells``
     - Met: ``make eco-power-breakdown`` puts the 15 spares in use under their units (release-08)
   * - J1
     - Moderate
     - The functional constraints derate the macro's arcs by 10% but not its setup and hold checks, so every macro input is 5 ps optimistic at SS. On release 1.6's layout at 769 ps the chip enable from ``drain_read_enable`` reads a 50.0 ps setup check; with the check derated it is 55.0 ps and the slack falls from -49.7 to -54.7 ps.
     - Derate the macro's setup and hold checks by 10% in the grade's constraints (``set_timing_derate -cell_check``). Three layouts on those constraints ended short (grade-03 and grade-04 at the start rule of detailed routing, grade-06 at hold on one macro input, -1.1 ps), so the grade keeps grade-02's constraints, and the path report times the macro inputs with the checks derated. The 1.2 GHz constraints are locked.
     - ``scripts/path_classes.tcl`` on the grade's sign-off parasitics with the derate added, macro-input row at SS and FF
     - Open for both grades. The grade's layout keeps +17.0 ps of setup and +9.9 ps of hold at the macro inputs with the checks derated (grade-02, grade-06)
   * - J2
     - Moderate
     - The plan scaled the dynamic power by 769/833 where the clock rises by 833/769, took the idle leakage (0.200 mW) as leakage at every load where release 1.7 has 0.163, 0.177 and 0.200 mW at full, partial and idle load, and kept 0.17 mW of leakage for the threshold mix. The first layout measured 28.112 mW at full load and 11.160 mW at partial load, 39.70%, 0.085 mW under the limit where the plan's arithmetic gave 0.179 mW. Spending the plan's allowance on that layout would give 40.04 to 40.06%.
     - The plan's figures are corrected, leakage is taken from the power check's report at each load, and the allowance is set from the measured margin (0.141 mW of leakage on the first layout). SLVT stays out of the repairs, and every grade run records the three loads and its leakage.
     - ``make grade-checks`` (power check) on every grade run, and ``make grade-power-breakdown`` on the release layout
     - Fixed in the plan; partial load is measured on each run
   * - J3
     - Moderate
     - The plan gave no cost for hold buffers. The grade's first ECO stage added 2,764 hold cells against release 1.6's 740, and its hold of +14.05 ps on the router's own extraction came out at +6.7 ps on the extraction that sign-off reads, so finding E1 costs 7.3 ps of hold here.
     - Each run record counts the hold cells and their leakage within J2's budget, and gives the ECO stage's hold beside sign-off's. E1 is closed only if the grade needs that margin.
     - Run records grade-02 onward (ECO stage's list of added cells, power check, sign-off hold at FF)
     - Met: the hold cells and sign-off's hold are in each record. E1 stays open: grade-02 keeps +9.0 ps of hold at FF without it, and grade-06 missed by 1.1 ps at a macro input where the ECO stage read +0.4 ps
   * - J4
     - Minor
     - The worst macro input's path on release 1.6 has an HB1xp67 delay cell (``rebuffer34744``, 118.7 ps at SS) that setup repair put in as a buffer, though the path has 167.6 ps of hold at FF. Setup repair uses these delay cells as buffers on 736 nets in release 1.6 and 817 in the grade's first routed layout.
     - None in this release: the grade's macro inputs keep their setup with the delay cells in, and barring them from setup repair alone needs a change to every repair step of the flow, which would move the 1.2 GHz layouts.
     - ``make grade-path-classes``, macro-input row
     - Open
   * - J5
     - Minor
     - The four-state check's clock ran at 770 ps for ``+period_ps=769``, since half a period was rounded to a whole picosecond.
     - The period is split into two whole halves, 384 and 385 ps.
     - ``make grade-check-outputs-known``
     - Fixed
   * - J6
     - Minor
     - The bench targets of ``tools/sim.mk`` read ``design.json`` by name, so in the grade's sub-make they would build release 1.6's RTL and bench.
     - They read the design file that the sub-make names.
     - A dry run of the bench build in the grade's sub-make, which lists the patched copy's sources
     - Fixed
   * - J7
     - Minor
     - The skew stage's bound on the port registers' spread is 36.0 ps, 5.7 ps inside the clock check's 41.7 ps at 833 ps. At 769 ps the check allows 38.5 ps, so the same bound leaves only 2.5 ps.
     - The grade's settings set the bound to 32.7 ps, 5.7 ps inside its check. The 1.2 GHz grade keeps 36.0 ps.
     - Skew stage's log and ``make grade-check-clock``
     - Open: the bound went into the settings of grade-03 to grade-06, none of which closed, and the grade keeps grade-02's 36.0 ps; its spread is 24.9 ps at the skew stage's end and 26.8 ps in the clock check, against 38.5 ps

These cases of the plan were also traced, and none showed a fault: the four-stage loop with whole-row writes under the
four-column rule, across sweep and codeword boundaries; the syndrome capture window; the threshold handover between
passes; that the set of bits with an unsatisfied check is never empty while the syndrome is nonzero; the argument
against 64 lanes; the rank bound of the code; the outline, the macro row's fit and the pin counts per edge; per-slot
configuration copies; long back-pressure on either port; SRAM read and write timing with the 10% derate; clock-gate
enable setup from registered signals; and the capacity of 40 scan chains.

For release 1.7 these cases were traced, and none showed a fault. The mapping was applied to release 1.6's netlist and
its four functions (the unknown-address term, the flag's next state, the copies' input and the queue's bit 53) were
evaluated with the cells' Liberty functions over 16,384 random register states, and each equals the patched RTL's, with
every reused net decoding as the plan says. A simulation of the patched ingress, configuration and slot control gave the
flag that the change defines for an unknown write between codewords, between the pages of an open codeword, which keeps
0, as the last beat of a packet with a hard page taken in the next cycle, before a soft page that opens a codeword, two
such writes, writes to 0x04 and 0x05, a beat dropped by the type rule, a reset of the minimum length after a write, a
write in the first cycle after a reset, an opening beat held in the main register until a slot is free, and a reset
inside a configuration packet. A write and an opening come from different beats and never meet in one cycle. Each spare
flop's clock comes through its leaf's buffer chain from the gate that its RTL register names (``u_frame_gate`` and each
slot's ``u_sequence_gate``), whose enables hold ``config_write``, ``open_valid`` and the reset, and the copies take 0
from the second gated edge of reset, within the eight of the minimum length. The chain trace on the mapped netlist reads
40 intact chains, chains 3 and 6 at 295 and 297 flops with their parity turned, 11,771 flops chained and 116 idle spare
flops apart, and the gating count 11,769 of 11,771 flops behind gates. Timed at FF on the same estimated wires, the new
data paths hold +42.5 to +81.5 ps and the six new scan hops +11.1 to +51.2 ps in both modes, the scan enable of the two
flops in x02_y0 +40.3 ps in shift, and the block's worst hold stays +2.2 ps. The hops cross from slot 1's gate to slots
0 and 2 and back, not within one gate as the plan says, and the slot 2 copy, 32 um from its clock buffer, is clocked
about 4 ps after that gate's other sinks, which the 18.5 um wire into its scan input outweighs. Release 1.6's DEF holds
no metal fill and the kit's LEF no antenna rule, so new wires meet neither, the cells and their threshold mix do not
change, and the ECO's configuration lists the four flops under the clock tree's exceptions and 36 rerouted nets as a
goal. None of these figures comes from a routed ECO layout.

For release 1.5 these cases were traced on the RTL, and none showed a fault: a configuration write and an opening in
one cycle, which the framing stage cannot produce; a restart as the last beat of a packet with a hard page's first
beat in the next cycle; an opening beat held in the main register while no slot is free; writes between pages, before
a soft page that opens a codeword and before a hard page that cuts one; two writes and writes packed with other
registers; a write in the first cycle after a reset, a reset right after a write and a write lost in the pipeline at a
reset; the address register, which has no reset, behind ``config_write``, which has; the clock gate's test enable and
the scan chains; and hold on the new paths.

For the changes of release 1.1 these cases were traced, and none showed a fault: packing with back-to-back and gapped
beats, a second soft page cut after 1 to 287 beats and followed at once by a new page, a reset in mid-page, and the
argument that a packed read can meet only the final writes of the slot's two other macros; the pass flags of stage B's
operands on a normal advance, a squash, a cancel and a reset, and that the loop gains no logic; every state of the
egress skid register (the one-beat form before the two-entry buffer) under stalls, with no beat lost or repeated; the
registered convergence flag against the OR of the row flags; the bank and address registers against the old word
registers; and that every request meets its slot in an owned state. Besides the locked bench, further vectors from the
model's writer (cut pages, resets in mid second soft page, 18 codewords back to back) were run with channel gaps of 5
to 50% and stalls of up to 90% on ``bm_axis_tready``, and all were bit-exact. The script that wrote those vectors was
never committed, so that run cannot be repeated as it was. A run set of the same kinds is now in the vector writer,
and ``make bench-extra`` runs the locked bench on its 15 runs at 8 settings of gaps and stalls: on the release 1.2
RTL all 120 runs pass, and a copy of the RTL without the load unit's capture drop fails 110 of them (bench-02). No
synthesis, layout or timing was run for this check, so the rotators' doubled load (1,280 flops instead of 640) was
judged by the layout runs alone.
