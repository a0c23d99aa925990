checks-02: the project's own checks on route-05
===============================================

The checks of ``tools/checks.mk`` ran on the routed layout of route-05, the first whose scan outputs pass through a
gate held by ``scan_en`` and a buffer. Every check passed. The chain tracer now passes those gates once it sees their
other input come from ``scan_en``, and counts the clock-cell inverters (``CKINVDC``) that repair put into chain 4.

================================================  =======================  ==============  ============
Check                                             Target                   route-05        Limit
================================================  =======================  ==============  ============
Shift of 0011 and a lone one through every chain  ``check-scan-shift``     40 pass         40
Chains intact, longest chain                      ``check-gating``         40, 267         40, 400
Flops behind clock gates                          ``check-gating``         99.98%          92%
Control outputs known after reset, RTL            ``check-outputs-known``  pass            none unknown
Control outputs known after reset, netlist        ``check-outputs-known``  pass            none unknown
Port registers' spread about the mean arrival     ``check-clock``          17.7 ps         41.7 ps
Partial over full load, standard cells            ``check-power``          39.6%           40%
Idle over full load, standard cells               ``check-power``          4.1%            15%
================================================  =======================  ==============  ============

With the scan outputs held low in function, ``scan_out`` is known from the release of reset on, where checks-01 saw
it unknown for 888 cycles.

========  ==============  ===========  ==========
Load      Standard cells  Clock tree   Macros
========  ==============  ===========  ==========
Full      23.98 mW        4.53 mW      5.77 mW
Partial   9.50 mW         2.10 mW      3.34 mW
Idle      0.97 mW         0.62 mW      1.16 mW
========  ==============  ===========  ==========

With the macros, partial load takes 43.2% of full load and idle 7.2%, and with sign-off's 3 mW added to each macro
70.2% and 51.3%. The macro figures rest on a typical-only view and are estimates. The ECO stage (eco-01) changed a
few cells after these runs and was not measured again.
