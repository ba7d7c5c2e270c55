# Top-level power and IR drop over the workload's first accumulation, 1.4 GHz grade
include = ["signoff/marne_g1400.toml", "signoff/marne_g1400_accumulation_window.toml"]

[vars]
corner = "TT"

# The window, from the first trigger of bank 0 to the start of its readout, is the generated
# file's (make accumulation-window GRADE=1400).
[power]
corner = "$corner"

# Each lane counts with its own power over the same window, not with its own bench's whole
# run. make check-lane-window-power GRADE=1400 holds this figure to the lane's run within 1%.
macro_mw.marne_lane = 4.35
