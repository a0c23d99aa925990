# Release 1.7: release 1.6's layout with the dropped-write flag, made in its metal layers from the spare cells
include = ["signoff/ldpc_decoder.limits.toml", "signoff/ldpc_decoder.func.toml", "signoff/ldpc_decoder.common.toml"]
design = "eco/design.json"

# Build outputs
# The synthesis netlist is the patched RTL's, so equivalence proves the ECO's netlist against it.
[files]
synth = "build/eco-synth/ldpc_decoder.v"
def = "build/eco-metal/route/ldpc_decoder.def"
gds = "build/eco-metal/gds/ldpc_decoder.gds"

[power]
workload = "test=workload,interval_from=3,max_interval=864,cases=cases"

# Release 1.6's final layout, as make rebuilds it
# The four spare flops that the change takes move their clock pins from their group's tie net to a leaf below the
# gate that their RTL registers name, so the clock tree gains four sinks. Its cells, places and every other sink stay.
[frozen]
start = "build/route/ldpc_decoder.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]
except = ["spare_x02_y0_flop_0", "spare_x02_y0_flop_1", "spare_x03_y0_flop_0", "spare_x03_y0_flop_1"]
reason = "A metal-only change on release 1.6's spare cells. Every cell, fill included, stays where release 1.6 placed it, the supply layers M8 and M9 are held, and the clock tree's only change is the four spare flops that join its leaves as the registers of the dropped-write flag (eco/spares.txt)."

# Goals on the frozen figures
# The change takes 15 spares and moves pins alone. It reroutes the 15 nets that it makes, the 18 nets of release
# 1.6 that gain or lose a pin and the tie-low nets of its two groups (eco/README.rst).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 35
