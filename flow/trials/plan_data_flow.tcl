# ============================================================================
# plan_data_flow.tcl
# Trial: lanes and output buffer along the data flow
# ============================================================================

# Lanes 0 to 3 from west to east, each with its requantizer and crossbar
# registers, and the output buffer at the south centre between lanes 1
# and 2, under the pins of the output stream. Lanes 1 and 2 reach over the
# output buffer. Registers that feed one lane alone join it.
set unit_regions {
  output_buffer {{0.415 0.0 0.585 0.21}} {u_output_buffer.*}
  lane_0 {{0.005 0.000 0.245 0.360}} {g_lane*\\\[0*\\\].u_channel_lane.* g_lane*\\\[0*\\\].u_requantizer.* u_window_crossbar.g_lane*\\\[0*\\\].*}
  lane_1 {{0.255 0.000 0.410 0.360} {0.410 0.220 0.497 0.360}} {g_lane*\\\[1*\\\].u_channel_lane.* g_lane*\\\[1*\\\].u_requantizer.* u_window_crossbar.g_lane*\\\[1*\\\].*}
  lane_2 {{0.590 0.000 0.745 0.360} {0.503 0.220 0.590 0.360}} {g_lane*\\\[2*\\\].u_channel_lane.* g_lane*\\\[2*\\\].u_requantizer.* u_window_crossbar.g_lane*\\\[2*\\\].*}
  lane_3 {{0.755 0.000 0.995 0.360}} {g_lane*\\\[3*\\\].u_channel_lane.* g_lane*\\\[3*\\\].u_requantizer.* u_window_crossbar.g_lane*\\\[3*\\\].*}
}
set region_passes          2
