# Shift mode, port budgets, macro, reset crossing and scan, shared by every sign-off configuration of the block

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port budgets beside the specification's
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# SRAM macro
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# Reset input
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func", "shift"]
reason = "The reset pin is asynchronous to clk and passes the two-flop synchronizer for assertion and release. In shift, scan_en is timed as a signal, so the synchronizer's functional input is a crossing there too."

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flops are swapped for scan flops after the floorplan and stitched into chains after placement, so the RTL ties scan_out low."
