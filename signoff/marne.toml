# Top-level sign-off configuration
include = "signoff/marne.limits.toml"
design = "designs/design.json"
patience = 4

# Clocks of one source, timed together
related_clocks = [["clk_s", "clk_h", "clk_q", "axis_aclk"]]

[files]
synth = "build/marne/synth.v"
def = "build/marne/final.def"
gds = "build/marne/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/marne.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/marne.sdc"]

# Drivers and loads of the block's ports
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Ready of the readout, timed like its outputs
[[timing.port]]
name = ["axis_tready"]
modes = ["func"]
input_ns = [0.0, 1.65]

# Scan shift: every port on its chain's clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 1.0]

# Interrupt, on the APB clock
[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "marne_lane"
lef = "build/marne_lane/marne_lane.lef"
gds = "build/marne_lane/final.gds"
lib = { slow = "build/marne_lane/marne_lane_SS.lib", typical = "build/marne_lane/marne_lane_TT.lib", fast = "build/marne_lane/marne_lane_FF.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after global placement"
