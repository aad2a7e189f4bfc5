# Eastern slice partition sign-off
# The slice's logic in the transposed outline; its settings and port budgets are the northern slice's
# The IR run feeds the straps only at the top's via stacks, which the power-grid stage writes
include = ["signoff/pwp_slice_east.limits.toml", "$build/pwp_slice_east/power_sources.toml"]
design = "designs/pwp_slice_east.json"

[vars]
build = "build"

[files]
synth = "$build/pwp_slice_east/synth/pwp_slice_east.v"
def = "$build/pwp_slice_east/final.def"
gds = "$build/pwp_slice_east/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pwp_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pwp_slice_shift.sdc"]

# The slice's own pins, which the top's bench cannot see, on the eastern module
[[extra_bench]]
top = "pwp_slice_tb"
files = ["tb/fakeregfile_64x64.sv", "tb/pwp_tb_pkg.sv", "tb/pwp_slice_tb.sv"]
plusargs = ["+test=ports"]
timescale = "1ns/1ps"
defines = ["SLICE_MODULE=pwp_slice_east"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

# Port budgets toward the tile buffer and toward the top, in both modes
[[timing.port]]
name = "tbuf_*"
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "quad_*"
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "pack_*"
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.7]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.7]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]

# Chain ends in functional mode, which nothing outside samples
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
