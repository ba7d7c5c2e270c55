[tasks]
mutant
bad

[options]
mode prove
timeout 1800

[engines]
abc pdr

[script]
mutant: read_verilog -DCHANGED=marne_lane_gearbox_m100 -formal proof_lane_gearbox.sv
bad: read_verilog -DCHANGED=marne_lane_gearbox_bad -formal proof_lane_gearbox.sv
read_verilog marne_lane_gearbox.v
mutant: read_verilog lane_gearbox_m100.v
bad: read_verilog lane_gearbox_bad.v
prep -top proof_lane_gearbox
setundef -zero -init
opt_merge -share_all

[files]
proof_lane_gearbox.sv
../../../rtl/lane/marne_lane_gearbox.v
mutant: lane_gearbox_m100.v
bad: lane_gearbox_bad.v
