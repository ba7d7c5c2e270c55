# Sign-off configuration of the metal-only ECO on the routed top, 1.2 GHz grade
include = "signoff/marne.limits.toml"
design = "designs/marne_eco.json"
patience = 4

# Clocks of one source, timed together
related_clocks = [["clk_s", "clk_h", "clk_q", "axis_aclk"]]

[files]
synth = "build/marne_eco/synth.v"
def = "build/marne_eco/final.def"
gds = "build/marne_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/marne.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/marne.sdc"]

# Drivers and loads of the block's ports
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Ready of the readout, timed like its outputs
[[timing.port]]
name = ["axis_tready"]
modes = ["func"]
input_ns = [0.0, 1.65]

# Scan shift: every port on its chain's clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 1.0]

# Scan inputs in functional mode: scan_en is 0, so they reach only the scan selects' unused
# inputs; the constraints still give them a budget, so that no input is left untimed
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.0]

# Interrupt, on the APB clock
[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "marne_lane"
lef = "build/marne_lane/marne_lane.lef"
gds = "build/marne_lane/final.gds"
lib = { slow = "build/marne_lane/marne_lane_SS.lib", typical = "build/marne_lane/marne_lane_TT.lib", fast = "build/marne_lane/marne_lane_FF.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after global placement"

# Inputs of the APB4 interface that the block does not need
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pprot", "penable"]
reason = "registers are whole 32-bit words, so the byte offset in paddr[1:0] is not read; the block has no protection levels, so pprot is not read; a transfer starts in its setup phase on psel and completes with pready in the access phase, so penable carries nothing the block needs"

# Clock domain crossings between the core clocks and pclk
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_crg.u_rst_sync.u_sync.stage1"]
reason = "the asynchronous core reset reaches only its two-stage synchronizer in the clock unit"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_crg.u_preset_sync.u_sync.stage1"]
reason = "the asynchronous APB reset reaches only its two-stage synchronizer in the clock unit"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_regfile.acknowledge", "u_apb.bank_done_ack", "u_sequencer.bank_done_req", "u_crg.stage_top_h"]
reason = "toggle handshakes of register accesses and of the bank-done flag, and the core's out-of-reset level, each into a two-stage synchronizer of the receiving clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.discard_req", "u_apb.discard_ack"]
reason = "request and acknowledge of the discard interrupt, each into a two-stage synchronizer of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb.command_write", "u_apb.command_wdata", "u_apb.command_strb", "u_apb.command_addr"]
reason = "the access is held in pclk registers from the request toggle until its acknowledge; the register file reads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.response_rdata", "u_regfile.response_error"]
reason = "the answer is held in core registers from the acknowledge toggle until the next request; the APB side reads it only on the synchronized acknowledge"

# Directed runs of the discard interrupt and of IRQ_SET, in the patched bench
# The bench's own list holds twelve runs, as many as a bench may hold, so these eight run here.
[[extra_bench]]
top = "marne_tb"
files = ["build/eco/tb/model/marne_model_pkg.sv", "build/eco/tb/model/marne_top_model_pkg.sv", "build/eco/tb/marne_tb_pkg.sv", "build/eco/tb/marne_tb.sv"]
inc = ["build/eco/tb"]
timescale = "1ns/1ps"
plusargs = ["+test=discard_irq", "+test=discard_clear", "+test=discard_rate", "+test=discard_reset", "+test=discard_scan",
    "+test=irq_set", "+test=irq_set_done", "+test=irq_set_reset"]

# The routed base is the start: a metal-only change keeps every cell, fill included, in its
# place, and the pins, outline and clock tree
[frozen]
start = "build/marne/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "IRQ_SET and metal revision 1 are a metal-only ECO on the signed-off base: spare gates are connected and the revision bit is rewired, and every other net keeps its wiring"

# Goals of the ECO, set before its first run
# No cell may be added, removed, moved or resized. The script changes the pins of 53 nets:
# 22 nets of the base (the three flops' old data nets, the state, pready and reset nets and the
# APB inputs), the outputs of its 22 spare gates, the two revision tie nets and the tie nets of
# the seven clusters that the gates come from. Only those may be rerouted. The goal was 52 with
# six clusters; the script now passes over spare gates whose pins have fewer than two M2 tracks
# clear of the held wiring (AOI21 and OAI21 of spare_28 to spare_30 in this base), so the gates
# take one cluster more and its tie net is routed again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 53

# Hand-off views (make handoff, then make handoff-commit), the same as the layout gives
[[rebuilt]]
committed = "handoff/marne.lef"
built = "build/handoff/marne.lef"

[[rebuilt]]
committed = "handoff/marne_*.lib"
built = "build/handoff/marne_*.lib"

[[rebuilt]]
committed = "handoff/marne_*.sdc"
built = "build/handoff/marne_*.sdc"

# Goals of the base, kept
# Release 1.2 recovery goals
# Release 1.1 drew 116.0 mW and took 5,845.7 um2 of cells (run 031). The memories'
# clocks ran on every edge while ce was high in under a fifth of the cycles, and the
# layout added some 16,300 buffers to data nets, so the goals take about 5% of the
# power and 10% of the cell area back. They are never relaxed; a goal missed after
# three attempts goes into the pending list.
[[goal]]
figure = "power_mw"
max = 110.0

[[goal]]
figure = "cell_area_um2"
max = 5260
