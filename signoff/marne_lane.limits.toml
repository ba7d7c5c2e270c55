# Marne-ETS lane partition: the specification's limits.
kind = "block"
kit = "asap7"
cells = 44000                      # twice the planned 22,000 of the lane's own

[timing]

# Scan shift: every clock at 100 MHz, dividers bypassed
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Functional: setup uncertainty 3% of each period, hold 10 ps
[[timing.clock]]
name = "clk_s"
modes = ["func"]
period_ns = 0.833333
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk_h"
modes = ["func"]
period_ns = 1.666667
uncertainty_ns = [0.010, 0.050]

[limits]
ir_drop_pct = 1.0                  # the lane's share of the 3% per rail

[routing]
top_layer = "M6"

# Outline at RTL freeze: the 56% starting utilization gives a die of 5,164 um2
[[goal]]
figure = "die_area_um2"
max = 5200
