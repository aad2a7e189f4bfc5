# Top level sign-off
include = "signoff/pwp_top.limits.toml"
design = "designs/pwp_top.json"

[vars]
build = "build"
patience = 3

[files]
synth = "$build/pwp_top/synth/pwp_top.v"
def = "$build/pwp_top/final.def"
gds = "$build/pwp_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pwp_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pwp_top_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]

# Each slice by the abstract that the top was routed against: the flow opens the plain abstract's obstruction around
# each pin where the slice's routed layout has no wire of another net (flow/top/slice_abstract.py). The plain
# obstruction stands 23 nm past the slice's outline and meets every wire that reaches a pin; the merged GDS is the
# check of what the windows claim.
[[macro]]
name = "pwp_slice"
lef = "$build/pwp_top/slice_abstract/pwp_slice.lef"
gds = "$build/pwp_slice/final.gds"
lib = { slow = "$build/pwp_slice/views/pwp_slice_SS.lib", typical = "$build/pwp_slice/views/pwp_slice_TT.lib", fast = "$build/pwp_slice/views/pwp_slice_FF.lib" }

[[macro]]
name = "pwp_slice_east"
lef = "$build/pwp_top/slice_abstract/pwp_slice_east.lef"
gds = "$build/pwp_slice_east/final.gds"
lib = { slow = "$build/pwp_slice_east/views/pwp_slice_east_SS.lib", typical = "$build/pwp_slice_east/views/pwp_slice_east_TT.lib", fast = "$build/pwp_slice_east/views/pwp_slice_east_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

# Register bits that no register holds
[[allow]]
what = "unread_input"
names = [
  "axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]", "axil_wstrb[2]", "axil_wstrb[3]",
  "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]",
  "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]",
  "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]"
]
reason = "registers are 32-bit words at word-aligned addresses, so the two low address bits are ignored, and no register holds a bit above 15, so the upper data bytes and their strobes are not stored"

# Reset synchronizers, functional mode
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "rst_axil_n"]
modes = ["func"]
reason = "asynchronous reset inputs, synchronized for assertion and release"

# Scan shift: test_mode takes the raw reset ports past the synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n", "rst_axil_n"]
modes = ["shift"]
reason = "in test mode the reset ports drive the reset nets directly, under the tester's control"

# Port budgets in shift mode, the same as in functional mode
[[timing.port]]
name = "rast_*"
modes = ["shift"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "tbuf_*"
modes = ["shift"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "lane_*"
modes = ["shift"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "axil_*"
modes = ["shift"]
input_ns = [0.0, 1.18]
output_ns = [0.0, 1.18]

# Tester ports: scan data in both modes, resets in shift mode, where they act directly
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

[[timing.port]]
name = "rst_*"
modes = ["shift"]
input_ns = [0.0, 0.7]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
