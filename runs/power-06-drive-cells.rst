power-06: the fractional-drive cells decided on power, timing and routing
=========================================================================

The flow barred the fractional-drive cells (``*xp*``, ``*x1p*``) from synthesis and the repairs, first as the kit's
own flow does and after power-02 on the grounds that they lower full-load power more than partial-load power and
so raise the partial-load ratio. That reason judged a change by the ratio alone. A change that lowers power at
every load, closes timing and routes clean lowers the block's power, and the ratio has to be met by cutting the
energy per codeword and the power spent with no work pending. So the release commit was built again with the cells
allowed and nothing else changed, and the cells were judged on power, timing and routing.

Both runs went from synthesis through the ECO stage with four threads. Power is from ``make check-power``, with the
macros and their bus pins counted. The first column is the release commit built the same way, which repeated the
release figures to the last digit.

=============================  ===============  =======================
Figure                         Cells barred     Fractional drives used
=============================  ===============  =======================
Full load                      30.75 mW         28.40 mW
Partial load                   13.14 mW         12.30 mW
Idle                           1.97 mW          1.93 mW
Standard cells, full load      22.25 mW         19.89 mW
Standard cells, partial load   8.59 mW          7.75 mW
Standard cells, idle           0.81 mW          0.77 mW
Partial over full, macros      42.7%            43.3%
Idle over full, cells          3.6%             3.9%
Setup after the ECO stage      +14.8 ps         +12.6 ps
Hold after the ECO stage       +8.1 ps          +8.1 ps
Global route overflow          2 tracks         1 track
Router violations              0                0
Design area                    22,787 um2       22,210 um2
Placed cells                   54,782           59,820
LVT share                      14.3%            20.6%
=============================  ===============  =======================

Full load falls by 2.35 mW, partial load by 0.84 mW and idle by 0.04 mW. Timing closes with 2.2 ps less setup
margin and the same hold, the global routes leave one track short, which detailed routing clears, and the router
reports no violation. The cells are therefore allowed in synthesis and in every repair. The partial-load ratio rises
by 0.6 points, because the smaller cells save most where most logic switches, and the row
``power_partial_with_macros`` states the ratio with them.

Not run or not checked
----------------------

* Sign-off was not run on this layout, only the flow's own timing and the power check.
* The cells were judged on the release commit. The combined layout of release 1.1 uses them with the other changes,
  and its figures are in that release's records.
