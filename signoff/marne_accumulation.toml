# Top-level power and IR drop over the workload's first accumulation
include = "signoff/marne.toml"

[vars]
corner = "TT"

# From the first accepted trigger (beat 9679, 8,062.6 ns) to the last accumulation write of
# the first bank (11,501.6 ns), ten ns before its readout starts. The times are those of the
# workload run with clk_s at 0.833333 ns, and a change to the bench's stimulus moves them.
[power]
corner = "$corner"
from_ns = 8062.0
to_ns = 11502.0

# Each lane counts with its own power over the same window, not with its own bench's whole
# run. make check-lane-window-power holds this figure to the lane's run within 1%.
macro_mw.marne_lane = 3.70
