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
workload = "test=workload,interval_from=3,max_interval=864,cases=build/eco-src/tests/cases"

# Release 1.4's final layout, as make rebuilds it
# The 34 gates that the stage removes fed only the old cones of the sequence counter's data pins (the stage's
# placement report lists them). The patch adds no flop, so the clock tree keeps every sink.
[frozen]
start = "build/route/ldpc_decoder.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_059675_", "_059676_", "_059677_", "_059678_", "_059679_", "_059680_", "_059681_", "_059682_",
          "_059683_", "_059684_", "_059685_", "_059686_", "_059844_", "_059871_", "_059872_", "_059873_",
          "_059874_", "_059875_", "_068332_", "_068333_", "_068334_", "_068335_", "_068336_", "_068337_",
          "_068338_", "_068339_", "_068340_", "_068341_", "_068342_", "_069578_", "_069579_", "_069580_",
          "_069601_", "_069689_"]
reason = "The functional ECO of release 1.5 replaces the cones of the sequence counter and its clock gate enable and removes the 34 gates of the old cones, which fed nothing else. Every other cell, the ports, pins, outline and clock tree stay as release 1.4 built them."

# Goals on the frozen figures
# Synthesis of the patched RTL puts 55 gates in the changed cones, and the frozen netlist loses 34. The nets that it
# predicts are the cones' 55 new nets, the 34 nets of the removed gates and 43 nets that gain or lose loads, 132 in
# all. The repair of the new nets may add buffers, up to 6 here, and the router may move wires of other nets that
# cross the new cells' places to reach their pins, up to 30 here; clock wires stay fixed.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 34

[[goal]]
figure = "cells_added"
max = 61

[[goal]]
figure = "nets_rerouted"
max = 162
