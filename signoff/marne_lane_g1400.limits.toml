# Marne-ETS lane partition, 1.4 GHz grade: the specification's limits.
# clk_s runs at 1.4 GHz and clk_h at half of it; scan shift is that of the
# 1.2 GHz grade.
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

# Functional: setup uncertainty 3% of each period, hold 10 ps. Periods are
# rounded up and uncertainties down in the sixth decimal, so that the exact
# periods and 3% of them meet the bars; clk_h is twice the clk_s bar, as the
# divider derives it from an SDC written at that bar.
[[timing.clock]]
name = "clk_s"
modes = ["func"]
period_ns = 0.714286
uncertainty_ns = [0.010, 0.021428]

[[timing.clock]]
name = "clk_h"
modes = ["func"]
period_ns = 1.428572
uncertainty_ns = [0.010, 0.042857]

[limits]
ir_drop_pct = 1.0                  # the lane's share of the 3% per rail

[routing]
top_layer = "M6"

# Outline: the 1.2 GHz grade's lane footprint
[[goal]]
figure = "die_area_um2"
max = 5200
