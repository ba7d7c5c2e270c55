[tasks]
lags24
lags22
lags18
lags14
bad

[options]
mode prove
depth 8
timeout 1800
multiclock on

[engines]
smtbmc yices

[script]
lags24: read_slang -DPROOF_LAGS=24 -DOTHER=marne_lane_correlator_release --top proof_correlator proof_correlator.sv icg_model.v marne_clock_gate.v lag_unit_cut.v marne_lane_correlator.v release_correlator.v
lags22: read_slang -DPROOF_LAGS=22 -DOTHER=marne_lane_correlator_release --top proof_correlator proof_correlator.sv icg_model.v marne_clock_gate.v lag_unit_cut.v marne_lane_correlator.v release_correlator.v
lags18: read_slang -DPROOF_LAGS=18 -DOTHER=marne_lane_correlator_release --top proof_correlator proof_correlator.sv icg_model.v marne_clock_gate.v lag_unit_cut.v marne_lane_correlator.v release_correlator.v
lags14: read_slang -DPROOF_LAGS=14 -DOTHER=marne_lane_correlator_release --top proof_correlator proof_correlator.sv icg_model.v marne_clock_gate.v lag_unit_cut.v marne_lane_correlator.v release_correlator.v
bad: read_slang -DPROOF_LAGS=24 -DOTHER=marne_lane_correlator_bad --top proof_correlator proof_correlator.sv icg_model.v marne_clock_gate.v lag_unit_cut.v marne_lane_correlator.v release_correlator_bad.v
prep -top proof_correlator
opt_merge -share_all

[files]
proof_correlator.sv
icg_model.v
lag_unit_cut.v
marne_clock_gate.v
marne_lane_correlator.v
~bad: release_correlator.v
bad: release_correlator_bad.v
