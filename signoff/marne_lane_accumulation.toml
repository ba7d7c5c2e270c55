# Lane power and IR drop over the top workload's first accumulation, measured where the lane stands
include = ["signoff/marne_lane.limits.toml", "signoff/marne_accumulation_window.toml"]
design = "designs/marne_lane_accumulation.json"
related_clocks = [["clk_s", "clk_h"]]

[vars]
corner = "TT"

[files]
synth = "build/marne_lane/synth.v"
def = "build/marne_lane/final.def"
gds = "build/marne_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/marne_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/marne_lane.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after global placement"

# The top's memories, for the top's bench
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# The top's window (make accumulation-window). Every lane runs as the routed netlist, and the
# power is that of lane 0.
[power]
corner = "$corner"
