views-02: Liberty views written by OpenSTA in place of the router
=================================================================

In views-01 the router's Liberty views asked up to 12.8 ps more setup than flat timing at three channel data inputs,
because the router's timer gives their long first net more delay than OpenSTA does. OpenROAD's own timer was tried
for these two views. For each corner, one OpenROAD session read the kit's and the macro's LEFs, the final DEF of
eco-02, the views' SPEF of that corner and the views' SDC without its ``set_driving_cell`` lines, and wrote the view
with ``write_timing_model``. A session took under two minutes. The abstract, netlist, SPEF and GDS views stayed as
the router wrote them. The commands of the ``check-views`` rule were then run directly on the new views, and once more
on the router's views, which gave the figures of views-01 again. ``make views`` was not run.

Result
------

The check fails on 446 of the 582 port figures, against 3 with the router's views.

::

    slow: port figures in ps from the clock port's edge, flat against the Liberty view
      ports                  figure                       flat     view   diff worst diff
      bm_axis_tready         setup                       -70.0    -99.6  -29.5       29.5
      bm_axis_tvalid         clock-to-output, early      594.6    658.7   64.0       64.0
      bm_axis_tvalid         clock-to-output, late       734.9    733.6   -1.4        1.4
      ch_axis_tdata[*]       hold                        347.5    323.3  -24.2       27.3
      ch_axis_tdata[*]       setup                       -96.5   -125.0  -28.5       29.2
    VIEWS FAIL

======================  ===============  ==========  ===========  ============  ==========  ===========  ============
Ports                   Figure           SS, flat    SS, router   SS, OpenSTA   FF, flat    FF, router   FF, OpenSTA
======================  ===============  ==========  ===========  ============  ==========  ===========  ============
``ch_axis_tdata[16]``   setup            -144.2 ps   -131.4 ps    -171.1 ps     -93.1 ps    -86.6 ps     -108.0 ps
``ch_axis_tdata``       hold             347.5 ps    347.6 ps     323.3 ps      194.2 ps    194.3 ps     180.2 ps
``bm_axis_tready``      setup            -70.0 ps    -70.0 ps     -99.6 ps      -46.1 ps    -46.1 ps     -62.6 ps
``bm_axis_tdata``       clock to output  748.7 ps    749.0 ps     747.1 ps      395.8 ps    396.3 ps     394.4 ps
``bm_axis_tvalid``      earliest output  594.6 ps    594.1 ps     658.7 ps      324.3 ps    324.3 ps     358.5 ps
Largest difference                                   12.8 ps      64.0 ps                   6.5 ps       37.4 ps
Figures beyond 5 ps                                  2            223                       1            223
======================  ===============  ==========  ===========  ============  ==========  ===========  ============

The ``ch_axis_tdata[16]`` row is that port alone. The other rows give the largest figure of the group, as in
views-01.

Findings
--------

``write_timing_model`` leaves out the on-chip derates. A session whose SDC had no ``set_timing_derate`` lines wrote a
file identical to the one with them. The setup and hold arcs thus lack the block's own 5% on the data path and on the
clock tree, about 28 ps at SS and 15 ps at FF, and both are on the unsafe side. On ``ch_axis_tdata[16]`` the view's
slack exceeds flat timing by 26.9 ps at SS, no more than at the other channel inputs, so OpenSTA's view does not
carry the long-net error of views-01. What remains there is the missing derate.

Each output has a single arc, of the late delay. The early clock to output is therefore 28 to 64 ps later in the view
than in flat timing at SS (13 to 37 ps at FF), which hides hold misses at the chip. The late clock to output agrees
within 2.4 ps, since the derate on the block's cell in the wrapper stands in for the one the view lacks.

The router's views stay. ``make views`` is unchanged, and the trial's script was not added to the flow. The
router's three misses ask more setup than sign-off does, so they are on the safe side, while OpenSTA's views are
optimistic for setup and hold at every port. Resizing the first buffer of the three inputs, the other way that
views-01 names, remains open.

Wider channel input nets
------------------------

A further trial routed the channel inputs' port nets at twice the M4 and M5 width and spacing, so that their
resistance, and with it the slew on which the two timers differ, would fall. On the final power-02 layout rebuilt so,
the view check failed on 30 figures of 10 channel inputs, differing by 6 to 20 ps, 18 of the figures at SS and 12 at
FF, the view again the more pessimistic. The same layout without the wider nets fails on 24 figures (views-03), so
the wider nets did not help and were not kept.

Content of the two views
------------------------

The library and cell names are the same (``ldpc_decoder_slow``, ``ldpc_decoder``). The 189 signal pins have the same
capacitances, but for 0.1 aF of rounding on ``scan_out``. Neither view has leakage. ``write_timing_model`` gave
an area of 22,403.057 um2, where the router gives 22,396.202 um2, the sum of the cells' Liberty areas (fill, decap and
tap cells have no Liberty view). It also wrote ``VDD`` and ``VSS`` as signal inputs. For the check, the session set the
area to that sum and turned the two supplies into ``pg_pin`` groups with a ``voltage_map``. What the
extra 6.855 um2 counts is not known.

Further differences remain. OpenSTA's output tables index the load alone and its check arcs are scalars, where the
router's tables also index the input slew. OpenSTA's view has no ``max_transition`` or ``max_capacitance`` on its
pins (the router's gives 320 ps and 92.16 fF) and no minimum pulse width on ``clk``. It adds clock tree path arcs on
``clk`` (356.2 ps early and 410.9 ps late at SS).

What was not checked
--------------------

The OpenSTA views were written from the router's SPEF of eco-02, without an extraction of their own. The session
without derates was run at SS only. The abstract, netlist, SPEF and GDS were checked as in views-01 and passed again.
