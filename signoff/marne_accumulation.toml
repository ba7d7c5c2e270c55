# Top-level power and IR drop over the workload's first accumulation
include = ["signoff/marne.toml", "signoff/marne_accumulation_window.toml"]

[vars]
corner = "TT"

# The window, from the first trigger of bank 0 to the start of its readout, is the generated
# file's (make accumulation-window).
[power]
corner = "$corner"

# Each lane counts with its own power over the same window, not with its own bench's whole
# run. make check-lane-window-power holds this figure to the lane's run within 1%.
macro_mw.marne_lane = 3.70
