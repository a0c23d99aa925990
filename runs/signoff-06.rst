signoff-06: make signoff from a clean checkout
==============================================

A fresh clone of the repository at commit ``acbfa78``, with an empty build folder and an empty HOME, ran ``make
signoff views``. The flow rebuilt everything from the RTL: synthesis, floorplan, scan, grid, placement, clock tree,
routing, the ECO stage, finish, the GDS merge and the hand-off views. The project's own checks and then the whole
sign-off ran on the result. It took about 45 minutes, of which the stages from floorplan to finish took 2.6 minutes,
the own checks about 12 and the sign-off 14.

::

    SIGNOFF PASS ldpc_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s

The layout came out the same as eco-02: setup +25.6 ps at SS, hold +1.2 ps at FF, 0.61% drop, 28.9 ps of skew,
55.1% utilization and 53.5 mW, so the record check matched ``runs/signoff.csv`` in every figure. Every own check
passed on this final layout.

======================================  ==========================================
Own check                               Result
======================================  ==========================================
Scan shift through every chain          40 chains, longest 267 flops
Control outputs known after reset       RTL and netlist
Flops behind clock gates                99.98%
Port registers about the mean arrival   within 41.7 ps
Partial over full load                  39.6% in standard cells, 43.2% with macros
Idle over full load                     4.1% in standard cells, 7.2% with macros
======================================  ==========================================
