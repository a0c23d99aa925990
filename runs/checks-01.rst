checks-01: the project's own checks on route-02
===============================================

The checks of ``tools/checks.mk`` ran on the routed layout of route-02 (10,672 flops, 193 clock gates), and before
that on a placed design of the same hour. Each target takes the netlist and the DEF from ``CHECK_NETLIST`` and
``CHECK_DEF``, which default to the routed stage's files. The whole set took 10 minutes on 4 threads, of which the
power target took 7 and the clock target 2.

==============================  =============  ==============  ==============
Netlist and DEF                 Flops          Netlist sha256  DEF sha256
==============================  =============  ==============  ==============
Placed, 00:01                   10,672         8f98ce49...     285e9699...
Routed, route-02                10,672         83fef21c...     483896de...
==============================  =============  ==============  ==============

Results
-------

================================================  =======================  ==========  ==========  ============
Check                                             Target                   Placed      Routed      Limit
================================================  =======================  ==========  ==========  ============
Shift of 0011 and a lone one through every chain  ``check-scan-shift``     40 pass     40 pass     40
Chains intact, longest chain                      ``check-gating``         40, 267     40, 267     40, 400
Flops behind clock gates                          ``check-gating``         99.98%      99.98%      92%
Control outputs known after reset, RTL            ``check-outputs-known``  pass        pass        none unknown
Control outputs known after reset, netlist        ``check-outputs-known``  888 cycles  888 cycles  none unknown
Partial over full load, standard cells            ``check-power``          41.9%       39.7%       40%
Idle over full load, standard cells               ``check-power``          2.0%        4.1%        15%
Port registers' spread about the mean arrival     ``check-clock``          no tree     17.5 ps     41.7 ps
================================================  =======================  ==========  ==========  ============

Only the two flops of the reset synchronizer are clocked without a gate. The chains invert at each flop and at
the inverters that repair put into some of them, so each chain's parity is counted from the netlist. On the
routed design the clock reaches the registers after 382.5 to 431.7 ps (mean 398.9 ps) at SS, with 49.2 ps of skew.
The farthest port register is ``u_ch_ingress.main_valid``. These clock figures equal those of signoff-01.

Power
-----

The workload, partial and idle runs of the bench ran on the routed netlist in the simulator, with the kit's cell
models and no delays. Each run went twice. The first had to pass and marked every status beat, and the second
wrote the activity of the steady-state window alone. Every pin of the layout had activity. The timer read the DEF
at SS with extracted wires and the propagated tree. The SRAM has a typical view only, so the macro figures are
estimates.

========  ==============================================  ==============  ===========  ==========
Load      Window                                          Standard cells  Clock tree   Macros
========  ==============================================  ==============  ===========  ==========
Full      Status beats 3 to 12, 7,776 cycles              24.04 mW        4.27 mW      5.77 mW
Partial   Status beats 2 to 6, 6,912 cycles               9.55 mW         1.99 mW      3.34 mW
Idle      From 64 cycles after the last status beat       0.98 mW         0.61 mW      1.16 mW
          to the end, 2,936 cycles
========  ==============================================  ==============  ===========  ==========

Partial load takes 39.7% of full load in standard cells, 43.2% with the macros and 70.2% once sign-off's 3 mW is
added to each of the nine macros. Idle takes 4.1%, 7.2% and 51.3%. Partial load meets its limit by 0.3 points
only. On the placed design, with an ideal clock and estimated wires, it missed it at 41.9%.

The decode core runs a third of the time at partial load, and its registers draw 35% of their full-load power
there. What lifts the ratio is the logic that works for every codeword, whatever its passes. The routed figures
were split by the units in the instance names (repair buffers and the combinational cells carry no unit name).

=====================================  ==========  ===========  ==========  ============
Part                                   Full (mW)   Partial      Idle (mW)   Partial over
                                                   (mW)                     full
=====================================  ==========  ===========  ==========  ============
Unnamed logic and repair buffers       12.23       4.78         0.36        39%
Decode core registers and gates        6.76        2.36         0.07        35%
Clock tree buffers                     3.74        1.70         0.52        45%
Ingress, load unit and bit store       1.22        0.66         0.02        54%
Drain and egress                       0.08        0.04         0.00        53%
Macros                                 5.76        3.34         1.16        58%
=====================================  ==========  ===========  ==========  ============

Scan outputs in function
------------------------

``scan_out`` is unknown in function for the first 888 cycles after reset on both netlists, while the other control
outputs are known from the release on. 39 of the 40 chains end on check-array flops, which have no reset and take
their first value when the first initializing sweep writes their row. Chain 30 ends on the reset synchronizer. The
RTL ties ``scan_out`` low, so the RTL run passes. Ending each chain on a flop that reset clears, or holding
``scan_out`` low in function, would mend it.

Failures seen
-------------

Each check was run once on a bad input.

=====================  ================================================================================
Target                 Bad input and result
=====================  ================================================================================
check-scan-shift       The placed netlist with the scan input of flop 131 of chain 17 tied low. The
                       trace reported chain 17 broken after 131 flops, and the shift simulation found 9
                       of the 32 pattern bits wrong at ``scan_out[17]``, also with the intact table.
check-gating           The placed netlist with every clock gate replaced by a buffer (0.00% gated), and
                       with chain 1 fed from the end of chain 0 (39 chains intact, longest 533 flops).
check-outputs-known    Both netlists, as above.
check-power            The placed design, at 41.9% for partial load.
check-clock            The placed DEF, which has no tree. An earlier placed DEF with the clock propagated
                       over its unbuffered nets gave a spread of 2,202 ps about the mean.
=====================  ================================================================================

Not checked
-----------

Power and clock arrival were taken at SS in function only, since sign-off judges the other corners and modes. The
idle window is the quiet tail of the idle run, and the bench prints no marks of its own, so a monitor bound into
the bench marks the status beats.
