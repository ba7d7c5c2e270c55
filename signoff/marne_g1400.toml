# Top-level sign-off configuration, 1.4 GHz grade
# The 1.2 GHz grade's configuration with the grade's limits, clocks, layout, lane and goals.
include = "signoff/marne_g1400.limits.toml"
design = "designs/marne_g1400.json"
patience = 4

# Clocks of one source, timed together
related_clocks = [["clk_s", "clk_h", "clk_q", "axis_aclk"]]

[files]
synth = "build/marne_g1400/synth.v"
def = "build/marne_g1400/final.def"
gds = "build/marne_g1400/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/marne.sdc"]
vars = { MARNE_GRADE = "1400" }

[[mode]]
name = "shift"
sdc = ["constraints/marne.sdc"]
vars = { MARNE_GRADE = "1400" }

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

# The lane of this grade, judged by its own run
[[macro]]
name = "marne_lane"
lef = "build/marne_lane_g1400/marne_lane.lef"
gds = "build/marne_lane_g1400/final.gds"
lib = { slow = "build/marne_lane_g1400/marne_lane_SS.lib", typical = "build/marne_lane_g1400/marne_lane_TT.lib", fast = "build/marne_lane_g1400/marne_lane_FF.lib" }
report = "build/signoff/marne_lane_g1400/report.json"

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

# Directed runs of the discard interrupt, IRQ_SET, the readout start and the BANK_DONE crossing
# The bench's own list holds twelve runs, as many as a bench may hold, so these ten run here.
[[extra_bench]]
top = "marne_tb"
files = ["tb/model/marne_model_pkg.sv", "tb/model/marne_top_model_pkg.sv", "tb/marne_tb_pkg.sv", "tb/marne_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=discard_irq", "+test=discard_clear", "+test=discard_rate", "+test=discard_reset", "+test=discard_scan",
    "+test=irq_set", "+test=irq_set_done", "+test=irq_set_reset", "+test=flush_rearm", "+test=reset_bank_done"]

# Hand-off views (make handoff GRADE=1400, then make handoff-commit), the same as the layout gives
[[rebuilt]]
committed = "handoff/g1400/marne.lef"
built = "build/handoff_g1400/marne.lef"

[[rebuilt]]
committed = "handoff/g1400/marne_*.lib"
built = "build/handoff_g1400/marne_*.lib"

[[rebuilt]]
committed = "handoff/g1400/marne_*.sdc"
built = "build/handoff_g1400/marne_*.sdc"

# Goals of the 1.4 GHz grade
# Release 1.2's top drew 88.7 mW at 1.2 GHz, about 104 mW scaled with the clocks, and took
# 4,758.9 um2 of cells. The goals are release 1.2's: the faster cells and the repair that
# the shorter periods need come out of the margin that release 1.2 left. They are never
# relaxed; a goal missed after three attempts goes into the pending list.
[[goal]]
figure = "power_mw"
max = 110.0

[[goal]]
figure = "cell_area_um2"
max = 5260
