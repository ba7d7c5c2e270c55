# Marne-ETS top level, 1.4 GHz grade: the specification's limits.
# clk_s runs at 1.4 GHz and the divided clocks follow it; pclk, scan shift and
# every port budget in ns are those of the 1.2 GHz grade.
kind = "block"
kit = "asap7"
cells = 34000                      # twice the planned 17,000 of the top's own

[timing]

# Scan shift: every clock at 100 MHz, dividers bypassed
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Functional: setup uncertainty 3% of each period, hold 10 ps. Periods are
# rounded up and uncertainties down in the sixth decimal, so that the exact
# periods and 3% of them meet the bars; clk_h and clk_q are two and four
# times the clk_s bar, as the dividers derive them from an SDC written at it.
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

# clk_q and its forwarded copy at the readout port
[[timing.clock]]
name = ["clk_q", "axis_aclk"]
modes = ["func"]
period_ns = 2.857144
uncertainty_ns = [0.010, 0.085714]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Digitizer inputs
[[timing.port]]
name = ["dig*"]
modes = ["func"]
input_ns = [0.0, 0.330]

# Readout, timed from the forwarded clock at its pin
[[timing.port]]
name = ["axis_tdata*", "axis_tvalid", "axis_tlast"]
modes = ["func"]
output_ns = [0.0, 1.65]
against = "pin"

# APB4
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "pstrb*", "pprot*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 5.0]

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% per rail

[routing]
top_layer = "M7"

# Macro power scaled from the 1.2 GHz grade's figures with each macro's clock
[power]
macro_mw.fakeram_256x64 = 2.34     # 2.0 mW at clk_q 300 MHz, now 350 MHz
macro_mw.fakeram7_128x64 = 1.75    # 1.5 mW at clk_h 600 MHz, now 700 MHz

# Sustained workload: clk_h cycles per accepted acquisition
[[goal]]
figure = "bench_acq_interval_cycles"
max = 128

# Outline: the 1.2 GHz grade's, so that either grade fits the same slot
[[goal]]
figure = "die_area_um2"
max = 80000
