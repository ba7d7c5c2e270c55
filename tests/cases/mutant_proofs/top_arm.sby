[tasks]
mutant
bad

[options]
mode prove
timeout 1800
multiclock on

[engines]
abc pdr

[script]
mutant: read_verilog -DCHANGED=marne_boundary_m28 -formal proof_top_arm.sv
bad: read_verilog -DCHANGED=marne_boundary_bad -formal proof_top_arm.sv
read_verilog kit_cells.v marne_sync.v marne_reset_sync.v marne_clock_divider.v marne_crg.v
read_verilog marne_hold_ctrl.v marne_boundary.v marne_lane_control.v
mutant: read_verilog top_boundary_m28.v
bad: read_verilog top_boundary_bad.v
prep -top proof_top_arm
setundef -zero -init
opt_merge -share_all

[files]
proof_top_arm.sv
kit_cells.v
../../../rtl/common/marne_sync.v
../../../rtl/common/marne_reset_sync.v
../../../rtl/top/marne_clock_divider.v
../../../rtl/top/marne_crg.v
../../../rtl/top/marne_hold_ctrl.v
../../../rtl/top/marne_boundary.v
../../../rtl/lane/marne_lane_control.v
mutant: top_boundary_m28.v
bad: top_boundary_bad.v
