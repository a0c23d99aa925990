views-01: the hand-off views read back by the tools that consume them
=====================================================================

The views of eco-02 in ``build/views/`` were read back, each by a tool that consumes it, with the commands of the
``check-views`` rule run directly into a scratch folder (``make views`` itself was not run, so the views are those that
signoff-05 and signoff-06 handed over). The router read the kit's, the macro's and the block's abstracts and linked
the netlist view. OpenSTA read each corner's Liberty view in a session of its own, with the block alone in a wrapper,
and in another session the netlist with that corner's SPEF. Both sessions read the views' SDC, with its port delays
counted from the ``clk`` pin in place of the register nearest the mean arrival, which the wrapper does not have.
KLayout opened the GDS. The whole check takes about three minutes.

::

    abstract ldpc_decoder.lef: 411.534 x 106.110 um, die of ldpc_decoder.def 411.534 x 106.110 um
    netlist ldpc_decoder.v linked: 58530 instances, 189 ports, 57931 nets
    abstract pins equal netlist ports: 189, with their directions
    GDS top cell ldpc_decoder: 411.534 x 106.110 um, 205 cells
    ldpc_decoder_slow.spef: every net matched and every driven net annotated
    ldpc_decoder_fast.spef: every net matched and every driven net annotated
    FAIL slow ch_axis_tdata[12] late: slack 616.6 ps in the view, 624.1 ps flat
    FAIL slow ch_axis_tdata[16] late: slack 609.4 ps in the view, 622.2 ps flat
    FAIL fast ch_axis_tdata[16] late: slack 564.6 ps in the view, 571.1 ps flat
    VIEWS FAIL

The abstract, netlist, SPEF and GDS views load and agree with each other. Of the 582 port figures (setup and hold at
the 78 timed inputs, late and early clock to output at the 68 timed outputs, at both corners), 574 agree with flat
timing within 1 ps. The other eight are setup figures of channel data inputs, where the view asks 1.1 to 12.8 ps more
than flat timing. Three of them exceed the tolerance of 5 ps, so the check fails. The fast view has the fast
corner's delays (clock to output 396 ps against 749 ps at SS), so writing one corner a session served.

=========================  ================  ==========  ==========  ==========  ==========
Ports                      Figure            SS, flat    SS, view    FF, flat    FF, view
=========================  ================  ==========  ==========  ==========  ==========
``ch_axis_tdata``          setup             -96.5 ps    -96.4 ps    -76.6 ps    -76.6 ps
``ch_axis_tdata``          hold              347.5 ps    347.6 ps    194.2 ps    194.3 ps
``ch_axis_tuser``          setup             -134.2 ps   -134.1 ps   -89.1 ps    -89.2 ps
``ch_axis_tlast``          setup             -100.3 ps   -100.2 ps   -70.4 ps    -70.4 ps
``ch_axis_tvalid``         setup             -57.5 ps    -57.0 ps    -41.2 ps    -41.3 ps
``ch_axis_tvalid``         hold              305.7 ps    305.8 ps    168.1 ps    168.3 ps
``bm_axis_tready``         setup             -70.0 ps    -70.0 ps    -46.1 ps    -46.1 ps
``bm_axis_tready``         hold              304.6 ps    304.6 ps    170.4 ps    170.4 ps
``scan_in``                setup             -136.5 ps   -136.6 ps   -98.6 ps    -98.5 ps
``bm_axis_tdata``          clock to output   748.7 ps    749.0 ps    395.8 ps    396.3 ps
``bm_axis_tdata``          earliest output   639.4 ps    639.1 ps    343.8 ps    343.8 ps
``bm_axis_tvalid``         clock to output   734.9 ps    735.2 ps    404.2 ps    404.6 ps
``ch_axis_tready``         clock to output   720.4 ps    720.5 ps    412.1 ps    412.5 ps
=========================  ================  ==========  ==========  ==========  ==========

Each row gives the largest figure of its group from the ``clk`` pin's edge, as the views' tables hold it. A setup
figure is negative because the clock reaches the registers some 400 ps after the pin at SS. ``clk``, ``scan_en``,
``test_mode`` and ``scan_out`` have no timed path in the functional mode in either session.

Tolerance
---------

The check allows 5 ps. That is half the hold uncertainty, so a view error inside it cannot take more than half of the
hold margin that the chip keeps at the block's ports. Table lookup adds nothing here, since the SDC gives the inputs no
driver and both sessions time them at the tables' first slew, and the two timers agree within 1 ps on all but eight
figures.

Findings
--------

The three misses are the view's pessimism on nets with a slow edge. ``ch_axis_tdata[16]`` enters through a
``BUFx2`` that drives 15.4 fF, and its output slew is 125 ps. On the same SPEF the router's timer, which wrote the
views, gives that buffer and the ``AO32`` behind it 175.2 ps, where OpenSTA gives 162.6 ps (12.6 ps less). Sign-off
times the layout with OpenSTA, so the view asks up to 12.8 ps more setup at these inputs than sign-off does. It is the
safe side for setup, but it is not the layout's figure. Two ways would close it: write the Liberty views with
OpenSTA's ``write_timing_model`` from the final DEF and the views' SPEF, or resize the first buffer of these three
inputs so that no port net has a slow edge.

The view's output arcs carry no on-chip derate, while its setup and hold arcs include the block's own. With the
SDC's 5% derates applied to the block's cell in the wrapper, as to any cell, clock to output matched flat timing
within 1 ps. With the derates set to 1 on the block's cell, the view's late clock to output came out 33 to 35 ps
shorter and its early one as much longer than flat timing.

``rst_n`` is bound by ``set_max_delay -ignore_clock_latency``, and the view's arc for it counts from the clock pin,
so the view's slack is larger by the latency of the synchronizer's first flop (344.0 ps at SS, 195.2 ps at FF).
Less that latency the two agree within 0.1 ps. The check compares ``rst_n`` in that way, as the make rule states, and
the chip must give ``rst_n`` a bound of its own.

Failing on bad input
--------------------

The check was run once on a copy of the views with a truncated SS Liberty view (its first 200,000 bytes) and an SS
SPEF whose first net was renamed. It failed with exit code 1. The SS Liberty session stopped on a read error, and the
lines of the summary that concern the bad views were these.

::

    Error: 1866 .../bad-views/ldpc_decoder_slow.lib line 5877, unterminated string constant
    FAIL ldpc_decoder_slow.spef: 35 warnings of the reader, 1 drivers unannotated, 0 partly
    FAIL   Warning 1650: .../bad-views/ldpc_decoder_slow.spef line 113320, net _00001_stray not found.
    FAIL .../bad/model_slow.rpt: report ends early
    VIEWS FAIL

A missing view stops the check before any tool runs (``FAIL view missing or empty``), a report cut short fails with
``report ends early``, and a figure that cannot be read as a number fails with ``not a number``.

What was not checked
--------------------

The GDS holds each macro as an empty cell, so its content was not checked beyond the top cell and the outline. The
abstract's obstructions and antenna data were not checked against the layout. The SDC view was checked only in that
both timing sessions read it without an error. The capture setting of scan (``test_mode`` at 1, ``scan_en`` at 0)
has no view and was not timed.
