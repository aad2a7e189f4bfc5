# Riohacha-PWP slice partition: limits from the specification
kind = "block"
kit = "asap7"
# ceiling: twice the slice's planned size of about 13,100 cells, measured at synthesis with the queue depth at 48
cells = 26200

[timing]

# core clock, 850 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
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

# slice share of the 3% static drop per rail
[limits]
ir_drop_pct = 1.0

[power]
corner = "SS"
workload = "test=workload"
macro_mw.fakeregfile_64x64 = 1.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# outline frozen with the RTL, 153.36 x 60.48 um
[[goal]]
figure = "die_area_um2"
max = 9275.22

# power on the hazard-free workload at SS, one slice with its six register files (release 1.1)
[[goal]]
figure = "power_mw"
max = 25.0
