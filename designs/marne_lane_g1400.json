{
  "top": "marne_lane",
  "files": [
    "rtl/common/marne_clock_gate.v",
    "rtl/common/marne_reset_sync.v",
    "rtl/common/marne_sync.v",
    "rtl/lane/marne_lane.v",
    "rtl/lane/marne_lane_control.v",
    "rtl/lane/marne_lane_correlator.v",
    "rtl/lane/marne_lane_fit.v",
    "rtl/lane/marne_lane_gearbox.v",
    "rtl/lane/marne_lane_input.v",
    "rtl/lane/marne_lane_lag_unit.v",
    "rtl/lane/marne_lane_peak.v",
    "rtl/lane/marne_lane_template.v",
    "rtl/lane/marne_lane_window.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_s",
      "period_ns": 0.714286,
      "target_ns": 0.714286
    },
    {
      "port": "clk_h",
      "period_ns": 1.428572,
      "target_ns": 1.428572
    }
  ],
  "reset": {
    "port": "rst_s_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_h_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "marne_lane_tb",
    "files": [
      "tb/model/marne_model_pkg.sv",
      "tb/marne_lane_bench.sv",
      "tb/marne_lane_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic +seed=1",
      "+test=sweep +seed=1",
      "+test=ties +seed=1",
      "+test=extremes +seed=1",
      "+test=invalid +seed=1 +hphase=1",
      "+test=spacing +seed=1 +hphase=1",
      "+test=arm +seed=1",
      "+test=reset +seed=1 +hphase=1",
      "+test=reset_s +seed=1",
      "+test=reset_h +seed=1 +hphase=1",
      "+test=template +seed=1",
      "+test=mixed +seed=3 +hphase=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/model/marne_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/marne_lane_g1400.tcl",
    "sdc": [
      "constraints/marne_lane.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
