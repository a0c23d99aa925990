Interface of ldpc_decoder
=========================

The decoder takes codewords from the channel sequencer on the 32-bit ``ch_axis_`` stream and returns the decoded
data and a status word to the buffer manager on the 64-bit ``bm_axis_`` stream. Configuration packets arrive in band on
the channel stream. Everything here is seen at the ports, and is enough to build a bench or a model from. A codeword's
output depends only on the order of beats and resets at the channel port, never on the timing of handshakes.

Ports
-----

====================  =====  =====  =====  ============================================================
Port                  Dir    Width  Edge   Function
====================  =====  =====  =====  ============================================================
``clk``               in     1      west   1.2 GHz in mode ``func``, 100 MHz in mode ``shift``
``rst_n``             in     1      west   Reset, active low, asynchronous to ``clk``
``test_mode``         in     1      west   1 through scan shift and capture, 0 in function
``scan_en``           in     1      west   Scan shift enable, also the clock gates' test enable
``scan_in``           in     40     west   Scan chain inputs
``scan_out``          out    40     west   Scan chain outputs, 0 in the RTL
``ch_axis_tvalid``    in     1      south  Channel beat valid
``ch_axis_tready``    out    1      south  Channel beat accepted when both are high at a rising edge
``ch_axis_tdata``     in     32     south  Page beat or configuration beat
``ch_axis_tuser``     in     2      south  Beat type, 0 hard page, 1 first soft page, 2 second soft page, 3 configuration
``ch_axis_tlast``     in     1      south  Last beat of a packet
``bm_axis_tvalid``    out    1      north  Output beat valid
``bm_axis_tready``    in     1      north  Output beat taken when both are high at a rising edge
``bm_axis_tdata``     out    64     north  Decoded data beat or status word
``bm_axis_tuser``     out    1      north  First data beat of a codeword
``bm_axis_tlast``     out    1      north  Status beat, the last beat of a codeword
====================  =====  =====  =====  ============================================================

Both streams follow AXI4-Stream. Once ``bm_axis_tvalid`` is high it stays high with the same beat until the beat is
taken, except when a reset cuts the packet. ``ch_axis_tready`` is low only during the internal reset, for the one cycle
of a hard page that cuts an open codeword, and while an opening beat waits for a slot (sections "Packet faults" and
"Where events can meet"). In mode ``func``, ``test_mode`` and ``scan_en`` are held at 0.

Channel packets
---------------

A packet is the run of accepted beats from the first beat after reset or after a beat with ``ch_axis_tlast`` high, up
to and including the next beat with ``ch_axis_tlast`` high. The type of a packet is ``ch_axis_tuser`` of its first
beat. Beats are numbered from 0 within their packet.

A page packet (type 0, 1 or 2) carries one page of one codeword, one block column per beat. Beat ``j`` carries block
column ``j``, and bit ``k`` of ``ch_axis_tdata`` is the read of bit ``k`` of that column, so bit ``32j + k`` of the
codeword. A well-formed page has exactly 288 beats, with ``ch_axis_tlast`` on beat 287. A codeword is sent as its hard
page, its first soft page and its second soft page, in that order. Configuration packets may stand between any two
packets.

A configuration packet (type 3) has any number of beats. Each beat writes one register, with the address in
``ch_axis_tdata[31:24]`` and the value in ``ch_axis_tdata[23:0]``. A write to an address that is not in the table
below is dropped, and from release 1.7 the next codeword's status word reports it (section "Dropped configuration
write"). Value bits above a register's width are ignored.

Packet faults
~~~~~~~~~~~~~

The decoder accepts every beat, whatever its content, and stalls no packet for being malformed, except that a hard page
that cuts an open codeword waits one cycle in the ingress: when the next beat follows at once, ``ch_axis_tready`` is low
for the cycle after that beat is taken. The rules below give the outcome of every order of packets. A codeword with any
error flag is not decoded: its output is 128 data beats of zero and a status word that holds the flags, with the
converged flag, passes and flips at zero.

=====================================================  ================================================================
Case                                                   Outcome
=====================================================  ================================================================
A beat whose ``ch_axis_tuser`` differs from its        The beat and the rest of the packet up to its last beat are
packet's type                                          dropped. In a page packet the codeword gets flag TYPE.
A page packet that ends before beat 287                The page ends there. The codeword gets flag SHORT.
A page packet longer than 288 beats                    Beats 288 onwards are dropped. The codeword gets flag LONG.
A hard page while a codeword is open                   The open codeword gets flag ORDER and is closed. The hard page
                                                       opens a new codeword.
A first or second soft page while no codeword is open  The page opens a codeword with flag NOHARD, with the
                                                       configuration in force at its first beat.
A soft page other than the one expected                The codeword gets flag ORDER and the page is taken as the page
                                                       that its type says.
=====================================================  ================================================================

A codeword is open from the first beat of the page that opens it until the end of its second soft page, or until a
hard page closes it. After a hard page the first soft page is expected, and after a first soft page the second one. A
second soft page closes the codeword at its last beat, whatever came before. A codeword that is never closed is never
decoded or sent.

The flags of one codeword add up. For example, a hard page of 200 beats followed by a second soft page gives a codeword
with flags SHORT and ORDER.

Configuration registers
-----------------------

====  =====================  =====  ==========  ======================================================================
Addr  Register               Width  Reset       Function
====  =====================  =====  ==========  ======================================================================
0x00  ``read_table``         24     0xFAC053    Entry ``i`` in bits ``3i+2:3i`` maps reads ``i = {hard, soft1,
                                                soft2}`` to ``{hard decision, magnitude[1:0]}``
0x01  ``first_threshold``    5      3           Threshold of pass 1, two's complement, -16 to 15
0x02  ``threshold_step``     3      1           Step below the previous pass's largest metric, 0 to 7
0x03  ``flip_magnitude``     2      1           Magnitude that a flipped bit takes
0x04  ``max_passes``         4      2           Largest number of flip passes, 0 to 15
0x05  ``sequence_restart``   0      none        Write only: a write of any value restarts the sequence number (see
                                                below)
====  =====================  =====  ==========  ======================================================================

The reset value of ``read_table`` gives the hard read as the decision, with magnitude 3 where both soft reads agree
with it, 2 or 1 where one of them disagrees, and 0 where both do. A write takes effect for every codeword opened after
it, and a codeword keeps the values that were in force when its opening page started. A configuration write between
the pages of an open codeword applies to the next codeword.

Sequence restart
~~~~~~~~~~~~~~~~

A write to address 0x05 (``sequence_restart``) restarts the sequence number. The register stores nothing and its
value bits are ignored. Like every configuration write, it applies to the codewords opened after the beat that carries
it: the first codeword opened after that beat gets sequence 0, the next 1, and so on, modulo 65,536. Every codeword
opened before the beat keeps its number, whatever its state.

=====================================================  ================================================================
Case                                                   Outcome
=====================================================  ================================================================
A write between two codewords                          The codeword before keeps its number. The next one gets 0.
A write as the last beat of a configuration packet,    The hard page's codeword gets 0. The page is not stalled.
with a hard page's first beat in the next cycle
A write between the pages of an open codeword          The open codeword keeps its number. The next codeword gets 0.
A write before a soft page that opens a codeword       The codeword gets 0 and flag NOHARD.
(NOHARD)
Two or more writes with no codeword opened between     They act as one write: the next codeword gets 0.
them
A write in a packet with writes to other registers     Each write takes effect. The next codeword gets 0 and the
                                                       values of the other writes.
A write in the first cycle after a reset ends          Taken as any write: the first codeword gets 0, as it would after
                                                       the reset alone, and the second gets 1.
A reset after a write                                  The reset restarts the sequence number at 0 as well. Codewords
                                                       in flight are dropped, as at any reset.
A write while earlier codewords decode or drain, with  No effect on them: their status words keep their numbers, and
``bm_axis_tready`` held low                            the first codeword opened after the write gets 0.
65,536 codewords opened after a write                  The numbers run from 0 to 65,535, and the next codeword gets 0.
=====================================================  ================================================================

Dropped configuration write (release 1.7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to an address from 0x06 to 0xFF writes nothing, and in release 1.7 it sets ``DROPPED``, bit 53 of the status
word, in the codeword that opens next. The bit is 1 when such a write was dropped after the previous codeword opened
(or after the last reset, for the first codeword) and before this codeword opened. Like any configuration write, it
acts on the codeword that opens after the beat that carries it, so every codeword opened before that beat keeps its
bit, whatever its state. Release 1.6 reads the bit as zero.

``DROPPED`` is a notice and not an error flag. A codeword with ``DROPPED`` alone is decoded and reported as usual, and
only the five error flags decide that a codeword is not decoded. A write that the type rule drops is no write at all,
so it sets nothing.

=====================================================  ================================================================
Case                                                   Outcome
=====================================================  ================================================================
A write between two codewords                          The codeword before keeps its bit. The next one gets
                                                       ``DROPPED``, and the one after it 0 unless another write comes.
A write between the pages of an open codeword          The open codeword keeps its bit, also when a hard page then cuts
                                                       it. The next codeword gets ``DROPPED``.
A write as the last beat of a configuration packet,    The hard page's codeword gets ``DROPPED``. The page is not
with a hard page's first beat in the next cycle        stalled.
A write before a soft page that opens a codeword       The codeword gets ``DROPPED`` and flag NOHARD, so it is not
(NOHARD)                                               decoded.
Two or more writes with no codeword opened between     They set one flag. The next codeword gets ``DROPPED``.
them
Writes to known and unknown addresses in one packet    Each known write takes effect, and the next codeword gets
                                                       ``DROPPED`` and the values of the known writes.
A write to ``sequence_restart`` (0x05)                 The address is in the table, so no flag. The restart neither
                                                       sets nor clears ``DROPPED``.
A configuration beat that the type rule drops, behind  No write and no flag.
a type change in a configuration packet or inside a
page packet
Writes to 0x05, 0x06, 0x07, 0x08, 0x80 and 0xFF        0x05 sets no flag, as no address from 0x00 to 0x05 does. Each
                                                       of the others sets ``DROPPED``, as every address from 0x06 to
                                                       0xFF does.
A reset after a write and before the next opening      The reset clears the flag, and the first codeword after it
                                                       gets 0. Codewords in flight are dropped, as at any reset.
A write in the first cycle after a reset ends          Taken as any write: the first codeword gets ``DROPPED``.
A write while earlier codewords load, decode or        No effect on them: their status words keep their bits, and the
drain, with ``bm_axis_tready`` held low                first codeword opened after the write gets ``DROPPED``.
A write before a codeword with an error flag           The codeword is not decoded, as its flags say. Its status word
                                                       holds the error flags and ``DROPPED``.
=====================================================  ================================================================

Output packets
--------------

Codewords leave in the order in which they were opened, one packet each, and the packets of two codewords never
interleave. A packet is 128 data beats followed by one status beat.

======  =====================  ==================  ==================  ============================================
Beat    ``bm_axis_tdata``      ``bm_axis_tuser``   ``bm_axis_tlast``   Content
======  =====================  ==================  ==================  ============================================
0       data                   1                   0                   Block columns 0 and 1
i       data                   0                   0                   Block columns 2i (bits 31:0) and 2i + 1
                                                                       (bits 63:32), bit ``k`` of a column in lane
                                                                       ``k``
128     status                 0                   1                   Status word
======  =====================  ==================  ==================  ============================================

The data are the decoded hard decisions of block columns 0 to 255, the 8,192 data bits. Parity is not sent.

Status word
~~~~~~~~~~~

=======  ==================  ============================================================================
Bits     Field               Value
=======  ==================  ============================================================================
15:0     ``sequence``        Number of codewords opened before this one since the later of the last reset
                             and the last write to ``sequence_restart``, modulo 65,536
16       ``converged``       1 when the syndrome was zero at the end of decoding
19:17    zero
23:20    ``passes``          Flip passes run, not counting a cancelled pass
41:24    ``flips``           Bit flips over all passes
47:42    zero
48       ``SHORT``           A page ended before its 288th beat
49       ``LONG``            A page had more than 288 beats
50       ``ORDER``           A page came out of order, or a hard page cut the codeword short
51       ``TYPE``            A page packet changed type
52       ``NOHARD``          The codeword was opened by a soft page
53       ``DROPPED``         A write to an address outside the register table was dropped between the
                             previous codeword's opening, or the last reset, and this one's (release 1.7,
                             zero in release 1.6)
63:54    zero
=======  ==================  ============================================================================

Flow control
~~~~~~~~~~~~

The egress holds at most two beats in a two-entry buffer, and the port shows the older one. ``bm_axis_tready`` goes
only to the entries' two valid flags and the read pointer. ``bm_axis_tvalid`` is the older entry's valid flag, and
``bm_axis_tdata``, ``bm_axis_tuser`` and ``bm_axis_tlast`` come from that entry through a multiplexer that the read
pointer selects, so every port output comes from flops through at most that multiplexer. The drain hands the egress a
beat whenever an entry is free, so it sees the buffer manager's ready only through the valid flags, one cycle late.
The second entry takes the one beat that the drain can still hand over at the edge where ``bm_axis_tready`` is low,
so the skid depth is one beat.

=============================================  ===============================================================
Case                                           At the port
=============================================  ===============================================================
``bm_axis_tready`` high in every cycle         One beat per cycle, so a packet takes 129 cycles.
``bm_axis_tready`` low at an edge where a      The beat stays on the port with ``bm_axis_tvalid`` high and its
beat is offered                                data, ``bm_axis_tuser`` and ``bm_axis_tlast`` unchanged. No other
                                               beat is offered until it is taken.
``bm_axis_tready`` high again                  The waiting beat is taken at the first rising edge with
                                               ``bm_axis_tready`` high, and the next beat is offered right after
                                               that edge, from the other entry. Beats then follow one per cycle
                                               while ``bm_axis_tready`` stays high.
=============================================  ===============================================================

So ``bm_axis_tready`` rising costs no cycle. For example, with beat 5 offered and ``bm_axis_tready`` low at edges 20
to 22 and high from edge 23, beat 5 is taken at edge 23, beat 6 at edge 24 and beat 7 at edge 25, as if the port had
been ready from edge 23 on.

Reset
-----

``rst_n`` is synchronized for both assertion and release by two flops. The internal reset is asserted at the second
rising edge of ``clk`` after ``rst_n`` falls and released at the second rising edge after ``rst_n`` rises. It must be
low for at least 8 rising edges, which covers the synchronizer, the two levels of clock gates and one reset edge.

While the internal reset is asserted, ``ch_axis_tready`` and ``bm_axis_tvalid`` are low, so no beat is accepted or sent.
A beat that is accepted at the edge where the internal reset rises is lost with the rest of the state. A reset drops
every codeword in flight, including one whose output packet has started, frees all three slots, restores every
configuration register to its reset value, restarts the sequence number at 0 and clears a pending ``DROPPED``. After
the release, the first channel beat starts a packet, and a beat offered in the first cycle after the release is
accepted without loss, as in any other cycle. A packet cut by a reset is never continued: its next beats at the
channel port form a new packet, and the buffer manager discards a cut output packet by the next ``bm_axis_tuser``.

Throughput
----------

With both ports always ready and every codeword ending at two passes, one codeword is decoded every 864 cycles, the time
that the channel takes to send its three pages. While a loaded codeword waits behind the one in decode, every pass after
the second takes four cycles beyond its 288. With none waiting, it takes 288. An output packet takes 129 cycles when
``bm_axis_tready`` stays high.

Where events can meet
---------------------

=====================================================  ================================================================
Events                                                 Outcome
=====================================================  ================================================================
A configuration write and the first beat of a page     Packets are handled in order, so a write in a packet before the
                                                       page applies to it and a write after does not.
A configuration write while codewords decode or drain  No effect on them. Each slot keeps its own copy.
A new codeword while all three slots are busy          The opening beat waits in the ingress until a slot is free. One
                                                       more beat is taken behind it, and ``ch_axis_tready`` is then low
                                                       until the slot is free, at the latest until the cycle after the
                                                       buffer manager takes the oldest codeword's status beat.
Back-pressure on ``bm_axis_tready``                    The output waits. Once the decoded slots are all full the
                                                       decoder stops and then the channel port stalls. Nothing is lost.
Reset while a page is arriving                         The page's remaining beats after the release are a new packet.
                                                       By the rules above they form a short page of their type.
Reset while a packet is being sent                     The packet stops with no status beat. Its codeword is lost.
Reset in the first cycle after another reset ends      Handled as any reset, with the minimum length counted afresh.
=====================================================  ================================================================
