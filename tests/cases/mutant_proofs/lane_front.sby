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
mutant: read_verilog -DCHANGED=marne_lane_input_m28 -formal proof_lane_front.sv
bad: read_verilog -DCHANGED=marne_lane_input_bad -formal proof_lane_front.sv
read_verilog marne_lane_input.v marne_lane_gearbox.v marne_lane_control.v
mutant: read_verilog lane_input_m28.v
bad: read_verilog lane_input_bad.v
prep -top proof_lane_front
setundef -zero -init
opt_merge -share_all

[files]
proof_lane_front.sv
../../../rtl/lane/marne_lane_input.v
../../../rtl/lane/marne_lane_gearbox.v
../../../rtl/lane/marne_lane_control.v
mutant: lane_input_m28.v
bad: lane_input_bad.v
