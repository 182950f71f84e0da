rtl/dwc_pkg.sv
rtl/clock_gate.sv
rtl/revision_tie.sv
rtl/bit_sync.sv
rtl/reset_sync.sv
rtl/row_sram.sv
rtl/row_memory.sv
rtl/stream_ingress.sv
rtl/sequencer.sv
rtl/window_crossbar.sv
rtl/channel_lane.sv
rtl/requantizer.sv
rtl/output_buffer.sv
rtl/ring_node.sv
rtl/config_active.sv
rtl/dwc_engine.sv
