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
    "top": "marne_tb",
    "files": [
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
      "rtl/top/marne_sequencer.v",
      "rtl/top/marne_stitch.v",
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
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/model/marne_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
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
