# Lane partition sign-off configuration
include = "signoff/marne_lane.limits.toml"
design = "designs/marne_lane.json"

# clk_h is the top's divide-by-2 of clk_s, so the two keep a fixed phase
related_clocks = [["clk_s", "clk_h"]]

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

# Drivers and loads of the block's ports
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Lane to top boundary: registers on both sides, 1,000 ps of the clk_h period to the top.
# The control ports' minimum input delay and the result ports' minimum output delay come
# from flat timing of the routed top, less the lag window's width that the lane's own
# analysis adds (make check-lane-boundary holds the top to them); the values are those at SS.
[[timing.port]]
name = ["dig_*"]
modes = ["func"]
input_ns = [0.0, 0.33]

[[timing.port]]
name = ["ctl_*", "rst_h_n"]
modes = ["func"]
input_ns = [0.08, 1.0]

[[timing.port]]
name = ["rst_s_n"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["rec_*", "est_*"]
modes = ["func"]
output_ns = [0.09, 1.0]

# Scan shift: every port on its chain's clock; the boundary ports as above
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.065, 0.33]
output_ns = [0.077, 1.0]

[[timing.port]]
name = ["dig_*", "rst_s_n", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 0.33]

[[timing.port]]
name = ["scan_out[3]"]
modes = ["shift"]
output_ns = [0.0, 1.0]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition's test interface carries scan_mode for the top; the lane has no divider or test mux to bypass, so nothing inside reads it"

# Release 1.2 recovery goals
# Release 1.1 drew 4.21 mW and took 2,965.1 um2 of cells (run 031), with some 1,564 hold
# buffers from the clk_h lag windows and a sample register clocked on every edge while it
# held zeros. The goals take about 6% of the power and 4% of the cell area back. They are
# never relaxed; a goal missed after three attempts goes into the pending list.
[[goal]]
figure = "power_mw"
max = 3.95

[[goal]]
figure = "cell_area_um2"
max = 2850
