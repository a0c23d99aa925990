checks-03: the project's own checks on the release build
========================================================

``make signoff views`` ran from a clean clone of commit ``a37afb4`` (signoff-08). It rebuilt the layout from
synthesis to GDS in about 4 minutes on 8 threads, the same layout as power-02's final run and signoff-07, and ran
the own checks of ``tools/checks.mk`` and ``tools/pnr.mk`` before the sign-off command. All but the power check passed.

================================================  =======================  ==============  ============
Check                                             Target                   checks-03       Limit
================================================  =======================  ==============  ============
Shift of 0011 and a lone one through every chain  ``check-scan-shift``     40 pass         40
Chains intact, longest chain                      ``check-gating``         40, 267         40, 400
Flops behind clock gates                          ``check-gating``         99.98%          92%
Control outputs known after reset, RTL            ``check-outputs-known``  pass            none unknown
Control outputs known after reset, netlist        ``check-outputs-known``  pass            none unknown
Port registers' spread about the mean arrival     ``check-clock``          17.8 ps         41.7 ps
Partial over full load, macros counted            ``check-power``          42.7%           40%
Idle over full load, standard cells               ``check-power``          3.6%            15%
Floorplan, pins, keep-outs, chains, layers        ``check-layout``         0 failed        none
SLVT share of the cells                           ``threshold-mix``        0%              35%
================================================  =======================  ==============  ============

::

    FAIL power_partial_ratio 42.7% of workload with the macros (at most 40%), 38.6% in standard cells, 69.5% with
         27.0 mW added for the macros
    PASS power_idle_ratio 3.6% of workload in standard cells (at most 15%), 6.4% with the macros, 50.2% with 27.0 mW
         added for the macros

========  ==============  ===============  ================  =====================  ==================
Load      Standard cells  of it the clock  Macros, timer     Macros, bus pins       Whole block
========  ==============  ===============  ================  =====================  ==================
Full      22.25 mW        4.09 mW          5.77 mW           2.74 mW                30.75 mW
Partial   8.59 mW         1.91 mW          3.34 mW           1.21 mW                13.14 mW (42.7%)
Idle      0.81 mW         0.57 mW          1.16 mW           0.00 mW                1.97 mW (6.4%)
========  ==============  ===============  ================  =====================  ==================

The macro columns rest on the macro's typical-only view and are estimates. The bus-pin column is the internal power
that the view gives on the address and write-data pins, which the timer leaves out and the check adds from the
activity. The partial-load ratio is the open row ``power_partial_with_macros`` of ``signoff/pending``, after the three
attempts of power-02. The threshold mix is 85.7% RVT and 14.3% LVT of 54,782 placed cells, after the ECO stage's swap.
