# Riohacha-PWP top level: limits from the specification
kind = "block"
kit = "asap7"
# ceiling for the top's own logic, about 22,800 cells at synthesis
cells = 30000

[timing]

# core clock, 850 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# AXI4-Lite clock, core clock divided by two, and its forwarded copy
[[timing.clock]]
name = "clk_axil*"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "rast_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "tbuf_*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 1.18]
output_ns = [0.0, 1.18]

# top share of the 3% static drop per rail
[limits]
ir_drop_pct = 2.0

[power]
corner = "SS"
workload = "test=workload"

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# two quads accepted per cycle on the hazard-free workload
[[goal]]
figure = "bench_quads_per_kcycle"
min = 1980

# one warp every four cycles on the hazard-free workload
[[goal]]
figure = "bench_cycles_per_warp_x100"
max = 404

# outline frozen with the RTL: an L whose bounding box is 469.08 um square, notch 310.32 um
[[goal]]
figure = "die_area_um2"
max = 220036.05

# power on the hazard-free workload at SS, the whole block, each slice counted with its own run (release 1.1)
[[goal]]
figure = "power_mw"
max = 215.0
