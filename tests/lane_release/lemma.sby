[tasks]
lags24
lags14
bad

[options]
mode prove
depth 4
timeout 900
multiclock on

[engines]
smtbmc yices

[script]
lags24: read_slang -DPROOF_LAGS=24 -DRELEASE=marne_lane_correlator_release --top sample_lemma sample_lemma.sv icg_model.v marne_clock_gate.v marne_lane_lag_unit.v marne_lane_correlator.v release.v
lags14: read_slang -DPROOF_LAGS=14 -DRELEASE=marne_lane_correlator_release --top sample_lemma sample_lemma.sv icg_model.v marne_clock_gate.v marne_lane_lag_unit.v marne_lane_correlator.v release.v
bad: read_slang -DPROOF_LAGS=24 -DRELEASE=marne_lane_correlator_release --top sample_lemma sample_lemma.sv icg_model.v marne_clock_gate.v marne_lane_lag_unit.v marne_lane_correlator.v release_bad.v
prep -top sample_lemma

[files]
sample_lemma.sv
icg_model.v
marne_clock_gate.v
marne_lane_lag_unit.v
marne_lane_correlator.v
~bad: release.v
bad: release_bad.v
