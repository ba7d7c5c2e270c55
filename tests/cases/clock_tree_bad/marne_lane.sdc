# Lane constraints with clk_s arriving 600 ps late, for the clock tree check's failing case

source constraints/marne_lane.sdc
set_clock_latency -source 600 [get_clocks clk_s]
