kind = "block"
kit = "asap7"
cells = 100000

# The 1.3 GHz speed grade of ldpc_decoder: release 1.7's function, laid out again for the deserialized clock of a
# 5,200 MT/s channel bus (1:4), in release 1.6's outline and pins. Every other target is the specification's.

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each macro's 3 mW at 1.2 GHz, scaled with the clock.
[power]
corner = "SS"
macro_mw.fakeram7_64x256 = 3.25

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.769
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The port budgets keep their share of the period: 330 ps of 833 (39.6%) and 375 ps of 833 (45.0%).
[[timing.port]]
name = "ch_axis_*"
modes = ["func"]
input_ns = [0.0, 0.305]
output_ns = [0.0, 0.305]

[[timing.port]]
name = "bm_axis_*"
modes = ["func"]
input_ns = [0.0, 0.347]
output_ns = [0.0, 0.347]

[[goal]]
figure = "bench_codeword_cycles"
max = 864

# Release 1.6's outline (411.534 x 106.11 um), so that the grade takes the same place in the chip.
[[goal]]
figure = "die_area_um2"
max = 43700
