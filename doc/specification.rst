Assinie-LDPC specification
==========================

``ldpc_decoder`` is the weighted bit-flipping LDPC decoder of one NAND channel of an SSD controller. It takes the hard
page and two soft pages of a 9,216-bit codeword from the channel sequencer, decodes the codeword with one
initializing sweep and up to a programmed number of flip passes, and sends the 1 KiB of decoded data and a status word
to the buffer manager. It is the first-tier decoder, tried before the controller's min-sum decoder takes a codeword
that fails here. It is built as one flat level in ASAP7 with nine 64x256 SRAM macros, in a 1.2 GHz and a 1.3 GHz
grade. The ports, packets, registers and status word are specified in the interface document, *Interface of
ldpc_decoder*.

The code
--------

The code is quasi-cyclic with 32-bit circulants, 288 block columns and 32 block rows, so a codeword has 9,216 bits and
there are 1,024 checks. Bit ``k`` of block column ``j`` is codeword bit ``32j + k``. Block columns 0 to 255 hold the
8,192 data bits and 256 to 287 the parity.

The 32 block rows form four groups of eight. Block row ``8g + r`` is row ``r`` of group ``g``. Every block column has
exactly one circulant in each group, at row ``r(g, j)`` in 0 to 7 with shift ``s(g, j)`` in 0 to 31. Bit ``k`` of
column ``j`` belongs to check ``(k + s(g, j)) mod 32`` of block row ``8g + r(g, j)``, so every bit has four checks and
every check has 36 bits.

The base matrix, the table of ``r`` and ``s``, is chosen by a seeded search in the reference model. It meets these
rules.

* In each group, any four consecutive block columns lie in four different rows. This also holds across the wrap from
  column 287 to column 0, because sweeps follow each other without a gap.
* Every block row holds exactly 36 circulants.
* The lifted matrix has no cycle of length four.
* The parity columns reach rank 1,021. The rows of each group add up to the all-ones vector, so the rank of the whole
  matrix is at most 1,021, and the parity columns then span it.

The encoder in the model solves for the parity from the data and sets the three free parity bits to zero. The search
writes the table as a SystemVerilog package (``ldpc_code_pkg``) and as a data file, both committed with the search
script. The RTL reads the package and the model reads the data file.

Decoding
--------

Each bit has a current hard decision, its channel hard decision and a current magnitude of 2 bits. Each check has a
syndrome bit and the smallest and second-smallest magnitudes of its bits, ``min1`` and ``min2``, with ``min1 <=
min2``. A codeword is decoded in sweeps over block columns 0 to 287 in order. Every column of a sweep reads the check
state of its four block rows, updates the 32 bits of the column, and writes the four block rows back before the next
column that shares one of them reads it. The result is the same as handling the columns one at a time in order, and the
reference model is written that way.

Loading
~~~~~~~

When the second soft page arrives, each bit's three reads form the index ``{hard, soft1, soft2}`` into the codeword's
copy of ``read_table``, which gives its hard decision and magnitude. Both the current and the channel hard decision
take the table's decision, and the current magnitude takes the table's magnitude.

Until then the slot keeps the hard page and the first soft page as raw reads, eight block columns to a word, and the
table is applied once for each bit as the second soft page passes. Page packing, under memories, gives the words
and the order of the accesses.

Initializing sweep
~~~~~~~~~~~~~~~~~~

The first sweep builds the check state. The first column of the sweep that touches a block row starts that row's
checks at syndrome 0 and both minimums at 3. Each column then folds each of its bits into the check it meets: the
syndrome takes the exclusive OR of the bit's hard decision, and the bit's magnitude ``m`` is inserted into the
minimums.

.. code-block:: text

   insert(min1, min2, m):
       if m < min1:   min1, min2 = m, min1
       elif m < min2: min2 = m

No bit changes in this sweep. If the syndrome of all 1,024 checks is zero at its end, the codeword has converged.

Flip passes
~~~~~~~~~~~

In a flip pass each bit of the column being handled forms a metric from its four checks. For each check, the minimum
excluding the bit is ``min2`` where the bit's magnitude equals ``min1``, and ``min1`` otherwise. The term is that
minimum where the check is unsatisfied (syndrome 1) and its negative where the check is satisfied. The metric is the
sum of the four terms, in -12 to 12.

A bit flips when at least one of its checks is unsatisfied and its metric is at least the pass's threshold. Pass 1
uses ``first_threshold``. Every later pass uses ``L - threshold_step``, where ``L`` is the largest metric of the previous
pass among bits that had at least one unsatisfied check when they were handled. While the syndrome is nonzero at the
start of a pass, the first bit handled of any unsatisfied check still sees it unsatisfied, so ``L`` always exists when
it is needed.

A flipped bit inverts its current hard decision and takes ``flip_magnitude`` as its new magnitude. Each of its four
checks inverts its syndrome and replaces the bit's old magnitude ``a`` by the new one ``b`` in its minimums, by this
approximation.

.. code-block:: text

   replace(min1, min2, a, b):
       if a == min1: min1 = min2          # the removed bit was the smallest; min2 stays as the estimate
       insert(min1, min2, b)

The second minimum is not tracked beyond two values, so a removed minimum leaves ``min2`` in both places. Bits that do
not flip leave their checks unchanged.

Stop rule and status
~~~~~~~~~~~~~~~~~~~~

After every sweep, the codeword stops as converged when the syndrome of all checks is zero. Otherwise it stops as not
converged when ``max_passes`` flip passes have run, and else the next pass follows. With ``max_passes`` at 0 only the
initializing sweep runs. The status word records the converged flag, the passes run and the total number of flips, and
from release 1.7 whether a configuration write to an unknown address was dropped before the codeword opened. The
output data are the current hard decisions of columns 0 to 255 at the stop. A codeword whose syndrome is zero has no
bit that can flip, so a pass over it changes nothing.

Units
-----

=====================  ========================================  ==============================================
Unit                   Modules                                   Function
=====================  ========================================  ==============================================
Ingress                ``ch_ingress``                            Channel port registers, packet framing, page
                                                                 and codeword rules, configuration writes
Configuration          ``decoder_config``                        Registers, a copy for each slot taken when a
                                                                 codeword opens, and the decode of a write to
                                                                 ``sequence_restart``
Load                   ``load_unit``                             Page packing, merge of the second soft page
                                                                 through the read table
Slot control           ``slot_control``                          State, sequence number, flags and decode status of
                                                                 the three slots
Bit store              ``bit_store``, 9 x ``sram_64x256``        Three slots of three macros and their request
                                                                 multiplexers
Decode core            ``decode_core``                           The decoder below, behind one unit clock gate
Sequencer              ``sweep_sequencer``, ``code_table``       Column issue, sweeps and passes, thresholds, stop
                                                                 decision, status
Check array            ``check_array``                           5,120 flops in 32 block rows, a clock gate per row
Rotators               ``circulant_rotator``, 4 forward and      32-lane rotation of the 5-bit check state by the
                       4 reverse                                 circulant shift
Flip unit              ``flip_unit``                             32 lanes of metric, compare, flip, bit and check
                                                                 update, largest-metric tracking
Drain                  ``drain_unit``                            Reads a decoded slot and sends 128 data beats and
                                                                 the status beat
Egress                 ``bm_egress``                             Two-entry buffer of the buffer-manager port
Wrappers               ``clock_gate``, ``reset_sync``,           ICG cell, reset synchronizer, SRAM macro
                       ``sram_64x256``
=====================  ========================================  ==============================================

Slots
~~~~~

The three slots are used in a fixed ring order 0, 1, 2, 0 and so on, and every unit follows the ring, so codewords leave
in the order they were opened. A slot moves through the states free, loading, loaded, decoding, decoded and draining.
The ingress opens a codeword in the next slot when that slot is free, and holds the opening beat until it is, taking one
more beat behind it. Slot control assigns the sequence number when the slot opens and keeps the error flags when it
closes. A write to ``sequence_restart`` clears the counter that the next opening reads, so only codewords opened after
the write's beat count from 0. The write and an opening never come in the same cycle, since the ingress frames one beat
a cycle and a beat is either a configuration beat or a page beat. An assertion in ``slot_control`` holds this. The
decode core takes loaded slots in ring order and skips a malformed one at once, with converged, passes and flips at
zero. The drain takes decoded slots in ring order and frees each once its status word is in the drain's output queue,
while up to seven beats of the packet, the status beat included, may still wait for the buffer manager.

At full load one slot is loading, one decoding and one draining or free. Loading a codeword takes 864 beats and draining
129 cycles, so the next codeword is always loaded before the decoder needs it.

Decode core boundary
~~~~~~~~~~~~~~~~~~~~

``decode_core`` holds the sequencer, code table, check array, rotators and flip unit. Its ports are these.

======================  =====  =====================================================================================
Port                    Dir    Function
======================  =====  =====================================================================================
``clk``                 in     Clock
``rst``                 in     Internal reset, active high, from ``reset_sync``
``rst_n``               in     Reset pin, read only by assertions, which stay quiet until the pin has been low
``scan_en``             in     Test enable of the clock gates
``slot_loaded``         in     3 bits, slot ``i`` is loaded
``slot_malformed``      in     3 bits, slot ``i`` holds a malformed codeword (valid while loaded)
``slot_config``         in     3 x 14 bits, slot ``i``'s ``{max_passes, flip_magnitude, threshold_step,
                               first_threshold}`` in bits ``14i+13:14i``
``decode_begin``        out    One cycle, the slot in ``decode_slot`` moves from loaded to decoding
``decode_end``          out    One cycle, the slot in ``decode_slot`` moves to decoded with the status below
``decode_slot``         out    2 bits, slot of ``decode_begin`` or ``decode_end``
``decode_converged``    out    Status of the ending codeword
``decode_passes``       out    4 bits
``decode_flips``        out    18 bits
``read_enable``         out    Bit-store read of one word
``read_slot``           out    2 bits
``read_bank``           out    2 bits, ``w mod 3`` of word ``w``, 0 to 143
``read_address``        out    6 bits, ``w div 3``
``read_data``           in     256 bits, the word read, valid exactly two cycles after ``read_enable``
``write_enable``        out    Bit-store write of one word
``write_slot``          out    2 bits
``write_bank``          out    2 bits
``write_address``       out    6 bits
``write_data``          out    256 bits
======================  =====  =====================================================================================

``decode_begin`` and ``decode_end`` never fall in the same cycle. The core raises ``decode_end`` only after its last
write to the slot. The load unit and drain unit use the bit store through ports of the same form (``load_`` with read
and write, ``drain_`` with read only). A request names its slot, and no unit requests a slot that another unit owns.

Decode pipeline
---------------

The check-update loop has exactly four register stages, and the column issued at cycle ``t + 4`` reads what column
``t`` wrote. No stage may be added inside it.

=====  =======  ==============================================================================================
Stage  Cycle    Work
=====  =======  ==============================================================================================
A      t        One-hot read of block row ``r(g, j)`` in each group, forward rotation by ``s(g, j)``, into R1
B      t + 1    Excluded minimums and signed terms, then metric and metric plus step, each from a carry-save
                tree and one prefix adder, into R2
C      t + 2    Threshold compare, flip, new bit state, new syndrome and minimums, into R3
D      t + 3    Reverse rotation and write of the four block rows
=====  =======  ==============================================================================================

Stage B's metric trees have operands of their own. In stage A, a copy of the rotated check state and the pass bits,
which give each lane's magnitude, load only for columns of a flip pass, and the metric and metric plus step of R2
load likewise one stage later. An initializing sweep forms no metric, so its columns leave the trees and the metric
registers still. The clock gates of these registers take flags that the sequencer registers beside its column
records, so their enables are fixed for the whole sweep and come straight from flops. R2's check state, which stage
C updates, still comes from R1's own check state through the selection of the fresh state at a first touch, so no
gate is added to the loop.

The code table, the row selects and the shifts are looked up and registered ahead of stage A. Bit-state words are read
ahead so that they meet their column at stage B, and are written back once both columns of a word have left stage C.
These paths are outside the loop and can be pipelined freely. Because four consecutive columns never share a block row,
stage D writes whole 160-bit block rows. A row's clock gate is enabled from registered stage-C signals, the row select
and the OR of the 32 flips, or the initializing sweep.

The largest metric is kept as a 25-bit thermometer code, ORed over the lanes in stage C. At the end of a pass the
previous-pass register loads the running code together with the last column's OR, so the next pass's threshold is
ready when its first column reaches stage C. Each block row also keeps a flag that its syndrome is nonzero, written in
stage D from the OR of the row's 32 new syndrome bits. The OR of the 32 flags is the stop decision. It is kept in a
register of its own, loaded in every cycle from the flags as that cycle's writes leave them, so that the decision,
which gates the row writes of the next cycle, starts at one flop and not at 32 flags spread across the array.

Let ``T`` be the cycle in which column 287 of a sweep is in stage A. Its write lands at the end of ``T + 3``, and the
stop decision is known at the end of ``T + 3``. The sequencer issues the next column at ``T + 1``, before the
decision.

* After the initializing sweep or pass 1, with passes left, it issues the next pass. If the codeword has converged the
  pass is cancelled. Its columns change nothing, because a converged codeword has no bit that can flip.
* After pass 2 or later, with passes left and a loaded codeword waiting, it issues that codeword's initializing sweep.
  Columns 0 to 3 of that sweep are each the first to touch their block rows, so they read no check state. Their first
  write comes at ``T + 4``, gated by the decision. If the codeword has not converged, these columns are squashed and the
  next pass issues at ``T + 5``.
* At the pass limit no guess is needed.

Back-to-back codewords that end at two passes, by the limit or by convergence, so take 864 cycles each. While a loaded
codeword waits behind the one in decode, every pass after the second takes four cycles beyond its 288. With none
waiting, it takes 288.

Memories
--------

Each slot is three ``fakeram7_64x256`` macros behind ``sram_64x256`` wrappers. Word ``w`` of a slot, for ``w`` from 0
to 143, holds block columns ``2w`` and ``2w + 1`` and lies in macro ``w mod 3`` of the slot at address ``w div 3``.
Slot ``s`` uses macros ``3s`` to ``3s + 2``.

==========  =====================================================
Word bits   Content
==========  =====================================================
31:0        Current hard decisions of column ``2w``, lane ``k`` in bit ``k``
63:32       Channel hard decisions of column ``2w``
95:64       Magnitude bit 0 of column ``2w``
127:96      Magnitude bit 1 of column ``2w``
255:128     The same four fields for column ``2w + 1``
==========  =====================================================

The macro has no write mask, so every write is of a whole word. The decoder reads one word and writes one word every
two cycles, and the drain reads one word every cycle. Consecutive words lie in different macros, so no macro gets two
requests in one cycle. ``bit_store`` routes each request to its macro and asserts that a macro never gets two.
Every unit sends a request as its slot, bank (``w mod 3``) and address (``w div 3``), each from a register, because
the macros' clock gates take their enables early in the clock tree and leave no time for a division by three after
a word register.

Page packing
~~~~~~~~~~~~

The load unit writes a slot in two phases. While the hard page and the first soft page arrive, it collects the raw
reads of each group of eight block columns, beats ``8p`` to ``8p + 7``, into one packed word with beat ``8p + b`` in
bits ``32b + 31`` to ``32b``. Group ``p`` of the hard page is written into word ``4p`` of the slot and group ``p`` of
the first soft page into word ``4p + 1``, in the cycle after the group's last beat. While the second soft page
arrives, the load unit reads the packed hard word of group ``p`` in the cycle after beat ``8p`` and the packed first
soft word in the cycle after beat ``8p + 1``. Each word of two block columns then passes through a four-stage
pipeline (request, wait, merge through the table, write), and its final word, with all four fields, is written four
cycles after its second beat. A codeword's loading costs 288 accesses.

============================  ======  ======  ==================================================
Page                          Reads   Writes  Words written
============================  ======  ======  ==================================================
Hard                          0       36      Packed words ``4p``, hard reads of columns ``8p`` to ``8p + 7``
First soft                    0       36      Packed words ``4p + 1``, first soft reads of the same columns
Second soft                   72      144     Every word, final
Codeword                      72      216
============================  ======  ======  ==================================================

The packed words of group ``p`` lie in words ``4p`` and ``4p + 1``, so the only final writes that replace them are
those of the same words, and these follow both packed reads of the group. A packed read is made in the cycle after
its beat and a final write four cycles after the second beat of its word, and beats arrive at most one a cycle, so a
read at beat ``8p`` can meet only the write of word ``4p - 2`` or ``4p - 1``, and a read at beat ``8p + 1`` only
that of word ``4p - 1``. Word ``4p`` lies in macro ``p mod 3`` and word ``4p + 1`` in macro ``(p + 1) mod 3``,
whereas words ``4p - 2`` and ``4p - 1`` lie in macros ``(p + 1) mod 3`` and ``(p + 2) mod 3``. A packed read and a
final write therefore never meet in one macro, whatever the gaps between beats, and the load unit needs no write
buffer. With beats back to back, for example, the read of word 4 (group 1, macro 1) after beat 8 falls in the same
cycle as the write of word 2 (macro 2) four cycles after beat 5. The packed writes of the first two pages meet no
read, because those pages make none.

The packed hard word of the group being merged is kept in the load unit's 256-bit hold register, and the packed first
soft word stays in the bit store's read data register of the load unit, which the next packed read replaces only
after the group's last merge. The hold register also collects beats ``8p`` to ``8p + 6`` of the first two pages,
while beat ``8p + 7`` goes straight into the write register. A second soft page and the next codeword's hard page
can follow each other without a gap. The last merges of the page read the top of the hold register while the new
page fills it from the bottom, so a well-formed codeword never loses a word there. A second soft page that is cut
short, by its last beat or by a type change, can leave a packed read whose capture would fall after the next
page has started. The load unit drops that capture when a hard or first soft beat arrives in the cycle of the read or
in one of the two cycles after it, because the codeword that made it is malformed and is never decoded.

A read is requested in cycle ``t``, the macro samples it at the end of ``t``, and the bit store registers the macro's
output at the end of ``t + 1``, so the data are in the unit's hands in cycle ``t + 2``. ``sram_64x256`` gates the macro's
clock with its chip enable, so an idle macro draws no clock power, and holds the chip enable low while ``test_mode`` is
1, so capture cycles do not write the macros. The macro ships without a behavioural model, so the project keeps its
own in ``sim/fakeram7_64x256.sv``, for simulation only. A read returns the word on ``rd_out`` after the edge and
``rd_out`` keeps its value through writes and idle cycles.

The macro's Liberty view is typical only, so timing through it is derated by 10% and reported as an estimate.

Clocks, reset, modes and test
-----------------------------

There is one clock, ``clk``, and two modes. In ``func`` the clock runs at 1.2 GHz (833 ps), or at 1.3 GHz (769 ps)
in the faster grade, with ``scan_en`` and ``test_mode`` at 0. In ``shift`` it runs at 100 MHz with ``test_mode`` at 1,
and ``scan_en`` is timed as a tester input that is 1 while the chains shift, so the setup and hold of its tree to
every scan flop and clock gate are checked.

``rst_n`` passes through the two-flop synchronizer in ``reset_sync`` for both assertion and release, so the internal
reset ``rst`` is a registered signal two cycles behind the pin. Every other flop has a synchronous reset or none. The
internal reset is ORed into the enable of every clock gate that has flops below it, so that they see the edges that
reset them. The slot gates and macro gates of the bit store drive only macro clock pins and leave it out, so a reset
does not clock the macros.
``ch_axis_tready`` and ``bm_axis_tvalid`` are ANDed with the registered reset, so both ports close in the cycle in
which the logic starts resetting.

Full scan uses 40 chains of at most 400 flops, stitched by placement, with every flop in a chain, the synchronizer's
included. Clock gates are ``ICGx*_ASAP7_75t_R`` cells behind ``clock_gate``, with ``scan_en`` as their test enable. A
unit-level gate stops the decode core, the load unit and the drain when they have no work. Below it, the check array
has a gate per block row, the pipeline registers a gate per stage, and the metric operands of stages A and B a gate
each that opens only for flip passes. At least 92% of flops are behind a gate.
Operand isolation comes from these gated registers. The row selects, shifts and stage registers hold their values in
idle and converged cycles, so the rotators and metric adders see no change, and no gate is added to the loop. The bit store drives a slot's write data only from
the unit that owns the slot, the load unit while it is loading and the decode core while it is loaded or decoding,
and holds it at zero otherwise, so the macros of other slots see no change on their data pins.

Speed grades
------------

The block comes in two speed grades with the same function, outline, pins and pin shapes, so either takes the same
place in the chip. The 1.2 GHz grade runs the channel PHY's 1:4 deserialized clock of a 4,800 MT/s bus, and the
1.3 GHz grade that of a 5,200 MT/s bus. Each grade is synthesized and laid out for its own clock, and the grades
differ only in the figures below. The port budgets keep their share of the period (39.6% on the channel port and
45.0% on the buffer-manager port), and the macros' power is scaled with the clock.

=========================================  =============================  =================================
Target                                     1.2 GHz grade                  1.3 GHz grade
=========================================  =============================  =================================
``clk`` in ``func``                        833 ps                         769 ps
Setup and hold uncertainty                 25 ps and 10 ps                25 ps and 10 ps
``clk`` in ``shift``                       10 ns                          10 ns
Outside the block, channel port            330 ps                         305 ps
Outside the block, buffer-manager port     375 ps                         347 ps
Outside the block, scan ports in ``func``  166.6 ps                       153.8 ps
Port registers from the mean arrival       41.7 ps (5%)                   38.5 ps (5%)
Power per SRAM macro for the static drop   3 mW                           3.25 mW
Constraints                                ``constraints/func.sdc``       ``constraints/func_1g3.sdc``
Sign-off configuration                     ``signoff/ldpc_decoder.toml``  ``signoff/ldpc_decoder_1g3.toml``
=========================================  =============================  =================================

Every other target is the same for both grades: SS at 0.63 V and 100 C with 5% OCV, hold also at FF, static IR drop
within 3% per rail, signals on M1 to M7 with M8 and M9 for the supply, SLVT at most 35% of cells, full scan with
chains of at most 400 flops, at least 92% of flops behind clock gates, 864 cycles a codeword at two passes, at most
100,000 cells, and the power ratios of section "Power" from the bench's activity at the grade's clock. Both grades
carry the spare grid of 60 groups of 17, so either can take a change in its metal layers. The 1.3 GHz grade's
abstract equals the 1.2 GHz grade's in its outline and its 191 pins (``make lef-compare``).

Size
----

``LANES`` is 32, one block column per cycle. The first synthesis at that size gave 41,945 cells and 10,594 flops
(run place-01), against the 50,000 cells that were planned. The design keeps 32 lanes and does not take 64. At 32 lanes an
initializing sweep and two passes already take the channel's 864 cycles per codeword, so more lanes would not raise
the block's throughput. At 64 lanes two columns issue per cycle, so eight columns share the four-stage check-update
loop, and no base matrix can keep eight consecutive columns in different block rows of a group without 4-cycles in
every pair of groups. The planned size is therefore corrected to that of the frozen netlist, 43,152 synthesized cells
and 10,672 flops (runs route-02 and signoff-05), and the outline was fixed from it, as the floorplan document
describes.

The layout also carries 1,020 spare cells in 60 groups, 120 of them scan flops, so that a later change of function
can be made in the metal layers alone. They have their inputs and clocks tied and their outputs open, hold no state,
join no scan chain and take no part in the function, and the checks count them apart. The floorplan document's
section "Spare cells" gives their mix, grid and power.

Power
-----

Power is measured at SS on the routed layout, from the activity of three bench runs in their steady state at the
grade's clock. The workload run sends codewords back to back at two passes (full load), the partial run one codeword
per 1,728 cycles that converges in pass 1, and the idle run nothing for several thousand cycles after its traffic.

==============  ======================================================  ==========
Load            Ratio to full load                                      Limit
==============  ======================================================  ==========
Idle            Standard cells only, over full load's standard cells    15%
Partial         Standard cells and macros, over the same at full load   40%
==============  ======================================================  ==========

The idle limit names standard-cell power and the partial limit does not, so partial load counts the block's whole
power, macros included. The 3 mW per macro (3.25 mW in the 1.3 GHz grade) that sign-off adds for the power grid is an
allowance for the static drop and is kept out of both ratios. The macro's Liberty view is typical only, so its share
is an estimate.

Verification
------------

The reference model is written in Python ahead of the RTL and holds the code search, the encoder, the decoder as
above, the packet rules of the interface document and the vector writer. The RTL matches it bit for bit in the data
and status word of every codeword. The model writes the vectors of each bench run into ``tests/cases/``, and the
self-checking bench in ``tb/`` drives them and compares the output packets with the model's.

The bench has at most 12 runs within 40 seconds under Verilator. The workload run sends codewords back to back at
two passes and prints ``FIGURE codeword_cycles N``, the steady-state interval between status beats, which must not
exceed 864. The wrap of the sequence number needs more than 65,536 codewords after a restart, so the bench checks it
in a run of its own outside those 12. It sends 65,540 one-beat codewords itself, about 8.5 million cycles, and checks
every status word.

RTL freeze
----------

The RTL is frozen at commit ``f6d5f33`` of 2026-12-23. On that RTL every bench run matches the model, the runs
together reach 100% of lines and 99.6% of branches, the mutant bars are met, and the routed layout passes sign-off
(run signoff-05). A later change to ``rtl/`` must name in its commit message the report, review finding or
failing test that calls for it. The sequence restart, which release 1.5 brought as an ECO, entered the RTL at commit
``0886329``.
