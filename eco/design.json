{
  "top": "dwc_engine",
  "files": [
    "build/eco/src/rtl/dwc_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/bit_sync.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/row_sram.sv",
    "build/eco/src/rtl/row_memory.sv",
    "build/eco/src/rtl/stream_ingress.sv",
    "build/eco/src/rtl/sequencer.sv",
    "build/eco/src/rtl/window_crossbar.sv",
    "build/eco/src/rtl/channel_lane.sv",
    "build/eco/src/rtl/requantizer.sv",
    "build/eco/src/rtl/output_buffer.sv",
    "build/eco/src/rtl/ring_node.sv",
    "build/eco/src/rtl/config_active.sv",
    "build/eco/src/rtl/dwc_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dwc_engine_tb",
    "files": [
      "build/eco/src/tb/dwc_reference_pkg.sv",
      "build/eco/src/tb/dwc_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=modes",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=config",
      "+test=framing",
      "+test=ring",
      "+test=cases +case_dir=build/eco/src/tests/cases +cases=err_long_row,err_priority,err_short_frame,err_short_row,err_stray_beat,frames_d2,h1_d2,rq_clamp_inverted,rq_clamp_relu6,rq_corners,rq_zero_point,s1_d1,s1_d2,s2_d1,s2_d2,w1_d2,w2_s2_d2,w511_s2_d1,w512_s1_d2,w5_d2",
      "+test=corners",
      "+test=random +seed=1",
      "+test=clamp"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/dwc_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/dwc_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
