signoff-02: the grid fix and the scan-out gates
===============================================

This whole sign-off ran on the layout of route-04, which takes the grid's M5 to M8 stacks down to six rows of cuts
(the remedy of route-03) and gates each scan output with ``scan_en``. The gate holds the scan outputs low in
function, because 39 of the 40 chains end on check-array flops that no reset clears, and the four-state run of the
netlist saw ``scan_out`` unknown for 888 cycles after reset (checks-01). The run was made with ``--record`` and
wrote ``runs/signoff.csv``. It took 11 minutes.

::

    SIGNOFF FAIL ldpc_decoder (not signed off): 26 passed; failed: drc, electrical, record;
      not applicable: frozen, antenna, rebuilt, levels, faults

    FAIL  drc          3 of 4 items passed, 601 s
            fail pending/rule/M6.W.2: nothing fails under the pending row ldpc_decoder:drc:rule/M6.W.2: remove the row
    FAIL  electrical   12 of 13 items passed, 232 s
            fail port_buffers: 40 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row ldpc_decoder:record: remove the row

The M6.W.2 markers are gone, and the record now exists, so both pending rows were stale and are removed. The one
real miss is new: each scan output is now driven by its AND gate, and sign-off wants a buffer or pad at every port
that switches. The next layout puts a buffer between each gate and its port (signoff-03).

===================================  ============  ============
Figure                               signoff-01    signoff-02
===================================  ============  ============
Setup slack, func, SS                +18.6 ps      +8.5 ps
Hold slack, FF                       +3.7 ps       +1.1 ps
Clock latency, mean at SS            399 ps        381 ps
Clock skew                           49.2 ps       47.5 ps
Port register skew                   17.5 ps       12.3 ps
DRC markers beyond the stock rules   148           0
IR drop                              0.57%         0.67%
Power, workload at SS                53.6 mW       53.5 mW
Utilization                          55.3%         55.3%
===================================  ============  ============

Setup lost 10 ps with the new placement, as the draws of place-03 spread by about that much. The deck again ran on
93 of the die's 462 windows.
