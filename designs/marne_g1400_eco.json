{
  "top": "marne",
  "files": [
    "build/eco/rtl/common/marne_clock_gate.v",
    "build/eco/rtl/common/marne_reset_sync.v",
    "build/eco/rtl/common/marne_sync.v",
    "build/eco/rtl/lane/marne_lane.v",
    "build/eco/rtl/lane/marne_lane_control.v",
    "build/eco/rtl/lane/marne_lane_correlator.v",
    "build/eco/rtl/lane/marne_lane_fit.v",
    "build/eco/rtl/lane/marne_lane_gearbox.v",
    "build/eco/rtl/lane/marne_lane_input.v",
    "build/eco/rtl/lane/marne_lane_lag_unit.v",
    "build/eco/rtl/lane/marne_lane_peak.v",
    "build/eco/rtl/lane/marne_lane_template.v",
    "build/eco/rtl/lane/marne_lane_window.v",
    "build/eco/rtl/mem/marne_acc_ram.v",
    "build/eco/rtl/mem/marne_hold_ram.v",
    "build/eco/rtl/top/marne.v",
    "build/eco/rtl/top/marne_accumulate.v",
    "build/eco/rtl/top/marne_aligner.v",
    "build/eco/rtl/top/marne_apb.v",
    "build/eco/rtl/top/marne_boundary.v",
    "build/eco/rtl/top/marne_clock_divider.v",
    "build/eco/rtl/top/marne_combiner.v",
    "build/eco/rtl/top/marne_crg.v",
    "build/eco/rtl/top/marne_gearbox.v",
    "build/eco/rtl/top/marne_hold_ctrl.v",
    "build/eco/rtl/top/marne_readout.v",
    "build/eco/rtl/top/marne_regfile.v",
    "build/eco/rtl/top/marne_revision.v",
    "build/eco/rtl/top/marne_sequencer.v",
    "build/eco/rtl/top/marne_stitch.v"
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
      "build/eco/tb/model/marne_model_pkg.sv",
      "build/eco/tb/model/marne_top_model_pkg.sv",
      "build/eco/tb/marne_tb_pkg.sv",
      "build/eco/tb/marne_tb.sv"
    ],
    "inc": [
      "build/eco/tb"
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
    "config": "flow/marne_g1400_eco.tcl",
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
