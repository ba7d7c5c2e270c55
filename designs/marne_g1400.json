{
  "top": "marne",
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
    "rtl/lane/marne_lane_window.v",
    "rtl/mem/marne_acc_ram.v",
    "rtl/mem/marne_hold_ram.v",
    "rtl/top/marne.v",
    "rtl/top/marne_accumulate.v",
    "rtl/top/marne_aligner.v",
    "rtl/top/marne_apb.v",
    "rtl/top/marne_boundary.v",
    "rtl/top/marne_clock_divider.v",
    "rtl/top/marne_combiner.v",
    "rtl/top/marne_crg.v",
    "rtl/top/marne_gearbox.v",
    "rtl/top/marne_hold_ctrl.v",
    "rtl/top/marne_readout.v",
    "rtl/top/marne_regfile.v",
    "rtl/top/marne_revision.v",
    "rtl/top/marne_sequencer.v",
    "rtl/top/marne_stitch.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_s",
      "period_ns": 0.714286,
      "target_ns": 0.714286
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "marne_tb",
    "files": [
      "tb/model/marne_model_pkg.sv",
      "tb/model/marne_top_model_pkg.sv",
      "tb/marne_tb_pkg.sv",
      "tb/marne_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gearbox +seed=1",
      "+test=gearbox +seed=2",
      "+test=discard",
      "+test=count",
      "+test=spacing",
      "+test=backpressure",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_core +seed=2",
      "+test=reset_apb",
      "+test=reset_both"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/model/marne_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "marne_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/marne_g1400.tcl",
    "sdc": [
      "constraints/marne.sdc"
    ]
  },
  "goal": {
    "figure": "bench_acq_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
