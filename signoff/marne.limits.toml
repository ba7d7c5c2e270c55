# Marne-ETS top level: the specification's limits.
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

# clk_q and its forwarded copy at the readout port
[[timing.clock]]
name = ["clk_q", "axis_aclk"]
modes = ["func"]
period_ns = 3.333333
uncertainty_ns = [0.010, 0.100]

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

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_128x64 = 1.5

# Sustained workload: clk_h cycles per accepted acquisition
[[goal]]
figure = "bench_acq_interval_cycles"
max = 128

# Outline at RTL freeze: the 52% starting utilization of the top around eight
# lane footprints gives a die of 79,868 um2
[[goal]]
figure = "die_area_um2"
max = 80000
