views-13: inputs that one signal reaches, timed one by one in the views
=======================================================================

The view check of release 1.6 failed at SS on two figures (views-12). The slow Liberty view asked 5.6 ps more setup
at ``ch_axis_tlast`` than flat timing of the netlist and SPEF (-143.9 against -149.5 ps from the clock port's edge),
and gave ``bm_axis_tvalid`` an early clock-to-output 5.7 ps sooner (611.8 against 617.5 ps). At FF the two differed
by 1.8 and 3.4 ps. The same ``ch_axis_tlast`` figure had failed in release 1.1 (views-04) and on the trial layout of
views-05, and its cause was never found.

What the figures showed
-----------------------

The router's timer, which writes the views, was run flat on release 1.6's final database with the views' SPEF and
the check's constraints (port delays from the clock port), beside the check's own OpenSTA session:

=================================  ==========  ==============  ============
Figure at SS                       OpenSTA     Router, flat    Liberty view
=================================  ==========  ==============  ============
``ch_axis_tlast`` setup            -149.5 ps   -149.6 ps       -143.9 ps
``bm_axis_tvalid`` early output    617.5 ps    612.3 ps        611.8 ps
=================================  ==========  ==============  ============

So the two timers agree on ``ch_axis_tlast`` and the model writer adds 5.6 ps there, while on ``bm_axis_tvalid`` the
router's own flat timing already has the view's figure. Both timers give the first net of ``ch_axis_tlast``, which
views-01 and views-05 had suspected, the same 24.4 ps and 142 ps of slew.

The other suspects were ruled out by the same session. The check times the wrapper with no driver, so both the data
and the clock slew sit on the tables' first index point (0 ps) and nothing is interpolated on the setup side. The
router's flat setup figure, swept over the input slew at the index points, stayed 4.3 to 5.7 ps under the view's
row, and over the clock slew exactly 5.7 ps under its column. A fault in the clock port's latency would not follow the
data slew, and one in the 5% derate would scale with the path (8.4 ps on the 168.8 ps data path, 1.3 ps on its
wires), not stay near constant. On ``bm_axis_tvalid`` the load of 4.2 fF lies between the table's points of 1.44 and
11.52 fF, but the interpolated value with the wrapper's early derate is 611.8 ps, within 0.5 ps of the router's flat
figure, so the table's points do not explain it either.

What the two paths share is a gate that one signal reaches on two inputs. ``ch_axis_tlast`` reaches
``AOI22xp33`` ``_055849_`` through a NAND2 on A2 and through an inverter on B2, and the two branches reach the flop
behind it 7.7 ps apart (498.9 and 491.2 ps). The early path of ``bm_axis_tvalid`` enters ``OAI22xp5`` ``_065517_``
on B1 from ``u_bm_egress.read_pointer`` and on A1 through an inverter on the same net. The router times such inputs as
switching together unless one of its own settings turns that off. OpenSTA, which sign-off and the chip use, times
each input alone. In the router's flat session with that setting off, ``bm_axis_tvalid``'s early output became
617.6 ps, OpenSTA's figure, because the OAI22's fall took 20.4 ps again in place of 16.1. The flat figure of
``ch_axis_tlast`` did not move, so for that port the setting could only act inside the model writer.

Hypothesis: the view writer takes in the joint switching of inputs that one signal reaches, which flat timing, as
sign-off runs it, does not count. Writing the views with that setting off and nothing else changed brings both
figures within the 5 ps.

The run
-------

The recipe of ``make views`` was run by hand into a scratch folder, with four threads, on release 1.6's final
database, with that setting turned off by a hook before ``write_timing_model`` and nothing else changed, and
``check-views`` read the result back. A session took 11 s at SS and 9 s at FF. The abstract, netlist, SDC and both
SPEF files came out equal to the release's, so only the Liberty views changed. After the hook was committed
(``tools/views_timing.tcl``, sourced by ``flow/views.tcl``, and held in the views' stamp), ``make views`` ran on the
release build itself with the same result::

   bm_axis_tvalid         clock-to-output, early      617.5    617.1   -0.4        0.4
   ch_axis_tlast          setup                      -149.5   -149.6   -0.1        0.1
   ch_axis_tvalid         hold                        329.6    329.8    0.2        0.2
   tolerance 5.0 ps
   VIEWS PASS

=====================================  ==================  ==================
Figure, flat against the Liberty view  Release 1.6          One by one
=====================================  ==================  ==================
``ch_axis_tlast`` setup, SS            5.6 ps               0.1 ps
``bm_axis_tvalid`` early output, SS    5.7 ps               0.4 ps
``ch_axis_tvalid`` hold, SS            1.7 ps               0.2 ps
``ch_axis_tlast`` setup, FF            1.8 ps               0.1 ps
``bm_axis_tvalid`` early output, FF    3.4 ps               0.1 ps
Largest of the other figures           1.3 ps SS, 0.7 FF    1.3 ps SS, 0.7 FF
Figures beyond 5 ps                    2                    0
View check                             VIEWS FAIL           VIEWS PASS
=====================================  ==================  ==================

The cause is found and mended where it was, in how the views are written. The check, its 5 ps and the constraints are
unchanged, and ``views_liberty_match`` is no longer in ``signoff/pending``. The largest remaining difference is 1.3 ps,
on the late clock-to-output of ``bm_axis_tdata``, as before the change.

Notes
-----

Before the run, one session wrote the slow view again without any change, to see that the hand-written session
matched the recipe. It gave the release's figures, but for ``bm_axis_tuser``'s early output, 0.3 ps apart between the
two writes.

The views no longer count the joint switching, and neither does sign-off. Where it is real, ``bm_axis_tvalid``'s
earliest output at SS comes up to 5.3 ps sooner than both say (the router's flat figure), so a chip that wants the
stricter reading keeps that much hold margin there. The block's hold slack at that port is +126.9 ps at FF.

Not checked: whether the channel-input misses of views-01 and views-03, or the ``ch_axis_tlast`` misses of views-04
and views-05, had the same cause. Those layouts were not built again. The ECO layout's views take the same hook
through ``make eco-views`` and were not written here.
