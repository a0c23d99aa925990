# Release 1.5: release 1.4 with the sequence restart, brought in by a functional ECO on its routed layout
include = ["signoff/ldpc_decoder.limits.toml", "signoff/ldpc_decoder.common.toml"]
design = "eco/design.json"

# Build outputs
# The synthesis netlist is the patched RTL's, so equivalence proves the ECO's netlist against it.
[files]
synth = "build/eco-synth/ldpc_decoder.v"
def = "build/eco-layout/route/ldpc_decoder.def"
gds = "build/eco-layout/gds/ldpc_decoder.gds"

[power]
workload = "test=workload,interval_from=3,max_interval=864,cases=cases"

# Release 1.4's final layout, as make rebuilds it
# The 19 gates that the stage removes fed only the old cones of the sequence counter's data pins (the stage's
# placement report lists them). The patch adds no flop, so the clock tree keeps every sink.
[frozen]
start = "build/route/ldpc_decoder.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_059844_", "_059873_", "_059875_", "_068332_", "_068333_", "_068334_", "_068335_", "_068336_",
          "_068337_", "_068338_", "_068339_", "_068340_", "_068341_", "_068342_", "_069578_", "_069579_",
          "_069580_", "_069601_", "_069689_"]
reason = "The functional ECO of release 1.5 replaces the cones of the sequence counter and its clock gate enable and removes the 19 gates of the old cones, which fed nothing else. Every other cell, the ports, pins, outline and clock tree stay as release 1.4 built them."

# Goals on the frozen figures
# The patched synthesis's cones of the changed pins stop at 46 nets that the start layout already has (23 of them
# gate outputs, each compared with the new cone's net over every value of its leaves), so they add 32 gates, and the
# start layout loses 19. The nets that this predicts are the 32 new ones, the 19 of the removed gates and 55 that
# gain or lose loads, 106 in all. On top of that the stage may add a buffer for each register output whose new loads
# lie far from it and the repair a few more, up to 10 cells with their nets here (9 on this build), and the router
# may move wires of other nets that cross the new cells' places to reach their pins, up to 30 here (25 on this
# build); clock wires stay fixed.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 19

[[goal]]
figure = "cells_added"
max = 42

[[goal]]
figure = "nets_rerouted"
max = 146
