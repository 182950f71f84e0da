{
  "top": "dwc_engine_w256",
  "files": [
    "rtl/dwc_w256_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/revision_tie.sv",
    "rtl/bit_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/row_sram.sv",
    "rtl/row_memory.sv",
    "rtl/stream_ingress.sv",
    "rtl/sequencer.sv",
    "rtl/window_crossbar.sv",
    "rtl/channel_lane.sv",
    "rtl/requantizer.sv",
    "rtl/output_buffer.sv",
    "rtl/ring_node.sv",
    "rtl/config_active.sv",
    "rtl/dwc_engine.sv"
  ],
  "defines": {
    "DWC_ENGINE_W256": "1",
    "DWC_ENGINE_NAME": "dwc_engine_w256"
  },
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
      "tb/dwc_reference_pkg.sv",
      "tb/dwc_engine_tb.sv"
    ],
    "inc": [],
    "defines": {
      "BENCH_MAX_WIDTH": "256",
      "BENCH_PART_CODE": "DC34",
      "BENCH_REVISION": "01"
    },
    "data": [
      "tests/cases"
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
      "+test=cases +cases=err_long_row,err_priority,err_short_frame,err_short_row,err_stray_beat,frames_d2,h1_d2,rq_clamp_inverted,rq_clamp_relu6,rq_corners,rq_zero_point,s1_d1,s1_d2,s2_d1,s2_d2,w1_d2,w2_s2_d2,w5_d2,w256_s1_d1,w256_s1_d2,w256_s2_d1,w256_s2_d2,rq_round_01,rq_round_02,rq_round_03,rq_round_04,rq_round_05,rq_round_06,rq_round_07,rq_round_08,rq_round_09,rq_round_10,rq_round_11,rq_round_12,rq_round_13,rq_round_14,rq_round_15,rq_round_16,rq_round_17,rq_round_18,rq_round_19,rq_round_20",
      "+test=corners",
      "+test=random +seed=1",
      "+test=clamp"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dwc_model.py",
  "macros": [
    "fakeram7_128x64"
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
