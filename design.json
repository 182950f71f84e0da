{
  "top": "dwc_engine",
  "files": [
    "rtl/dwc_pkg.sv",
    "rtl/clock_gate.sv",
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
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dwc_engine_tb",
    "files": ["tb/models/fakeram_256x64.sv", "tb/dwc_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/dwc_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/dwc_engine_func.sdc"]},
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
