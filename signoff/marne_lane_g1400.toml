# Lane partition sign-off configuration, 1.4 GHz grade
# The 1.2 GHz grade's configuration with the grade's limits, clocks, layout and goals.
include = "signoff/marne_lane_g1400.limits.toml"
design = "designs/marne_lane_g1400.json"

# clk_h is the top's divide-by-2 of clk_s, so the two keep a fixed phase
related_clocks = [["clk_s", "clk_h"]]

[files]
synth = "build/marne_lane_g1400/synth.v"
def = "build/marne_lane_g1400/final.def"
gds = "build/marne_lane_g1400/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/marne_lane.sdc"]
vars = { MARNE_GRADE = "1400" }

[[mode]]
name = "shift"
sdc = ["constraints/marne_lane.sdc"]
vars = { MARNE_GRADE = "1400" }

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

# Goals of the 1.4 GHz grade
# Release 1.2's lane drew 3.58 mW at 1.2 GHz, about 4.17 mW scaled with the clocks, and took
# 2,849.8 um2 of cells. The goals leave room for the faster cells and the repair that the
# shorter periods need. They are never relaxed; a goal missed after three attempts goes into
# the pending list.
[[goal]]
figure = "power_mw"
max = 4.45

[[goal]]
figure = "cell_area_um2"
max = 3135
