[tasks]
assumed
asserted

[options]
mode prove
depth 3
timeout 1500
multiclock on

[engines]
smtbmc yices

[script]
assumed: read_slang -DPROOF_LAGS=24 --top lane_miter lane_miter.sv icg_model.v lane.v release.v
asserted: read_slang -DPROOF_LAGS=24 -DSAMPLES_ASSERTED --top lane_miter lane_miter.sv icg_model.v lane.v release.v
prep -top lane_miter

[files]
lane_miter.sv
icg_model.v
lane.v
release.v
