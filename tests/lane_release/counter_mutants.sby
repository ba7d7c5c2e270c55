[tasks]
seed2_m99
seed3_m16
seed3_m22
load39
load36
load34
load46
load54
load6

[options]
mode prove
depth 8
timeout 1800
multiclock on

[engines]
smtbmc yices

[script]
seed2_m99: read_slang -DPROOF_LAGS=24 -DOTHER_COUNTS -DOTHER=marne_lane_correlator_seed2_m99 --top proof_correlator proof_correlator.sv icg_model.v marne_clock_gate.v lag_unit_cut.v marne_lane_correlator.v correlator_seed2_m99.v
seed3_m16: read_slang -DPROOF_LAGS=24 -DOTHER_COUNTS -DOTHER=marne_lane_correlator_seed3_m16 --top proof_correlator proof_correlator.sv icg_model.v marne_clock_gate.v lag_unit_cut.v marne_lane_correlator.v correlator_seed3_m16.v
seed3_m22: read_slang -DPROOF_LAGS=24 -DOTHER_COUNTS -DOTHER=marne_lane_correlator_seed3_m22 --top proof_correlator proof_correlator.sv icg_model.v marne_clock_gate.v lag_unit_cut.v marne_lane_correlator.v correlator_seed3_m22.v
load39: read_slang -DPROOF_LAGS=24 -DOTHER_COUNTS -DOTHER=marne_lane_correlator_load_flip -DLOAD_FLIP=1 --top proof_correlator proof_correlator.sv icg_model.v marne_clock_gate.v lag_unit_cut.v marne_lane_correlator.v correlator_load_flip.v
load36: read_slang -DPROOF_LAGS=24 -DOTHER_COUNTS -DOTHER=marne_lane_correlator_load_flip -DLOAD_FLIP=2 --top proof_correlator proof_correlator.sv icg_model.v marne_clock_gate.v lag_unit_cut.v marne_lane_correlator.v correlator_load_flip.v
load34: read_slang -DPROOF_LAGS=24 -DOTHER_COUNTS -DOTHER=marne_lane_correlator_load_flip -DLOAD_FLIP=4 --top proof_correlator proof_correlator.sv icg_model.v marne_clock_gate.v lag_unit_cut.v marne_lane_correlator.v correlator_load_flip.v
load46: read_slang -DPROOF_LAGS=24 -DOTHER_COUNTS -DOTHER=marne_lane_correlator_load_flip -DLOAD_FLIP=8 --top proof_correlator proof_correlator.sv icg_model.v marne_clock_gate.v lag_unit_cut.v marne_lane_correlator.v correlator_load_flip.v
load54: read_slang -DPROOF_LAGS=24 -DOTHER_COUNTS -DOTHER=marne_lane_correlator_load_flip -DLOAD_FLIP=16 --top proof_correlator proof_correlator.sv icg_model.v marne_clock_gate.v lag_unit_cut.v marne_lane_correlator.v correlator_load_flip.v
load6: read_slang -DPROOF_LAGS=24 -DOTHER_COUNTS -DOTHER=marne_lane_correlator_load_flip -DLOAD_FLIP=32 --top proof_correlator proof_correlator.sv icg_model.v marne_clock_gate.v lag_unit_cut.v marne_lane_correlator.v correlator_load_flip.v
prep -top proof_correlator
opt_merge -share_all

[files]
proof_correlator.sv
icg_model.v
lag_unit_cut.v
../../rtl/common/marne_clock_gate.v
../../rtl/lane/marne_lane_correlator.v
seed2_m99: correlator_seed2_m99.v
seed3_m16: correlator_seed3_m16.v
seed3_m22: correlator_seed3_m22.v
load39: correlator_load_flip.v
load36: correlator_load_flip.v
load34: correlator_load_flip.v
load46: correlator_load_flip.v
load54: correlator_load_flip.v
load6: correlator_load_flip.v
