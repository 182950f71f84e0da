# ============================================================================
# engine.toml
# Sign-off settings shared by both macros
# ============================================================================

patience = 3

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_14_1"]
reason = "lockup latch of the scan chain that passes from core_clk to ring_clk, open while core_clk is low"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.commit_request", "u_ring_node.clear_request",
          "u_config_active.commit_acknowledge", "u_config_active.clear_echo",
          "u_config_active.config_valid", "u_config_active.status_sticky"]
reason = "four-phase commit and status-clear handshakes and independent sticky status levels, each bit through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.g_channel[*].g_tap[*].staging_weight", "u_ring_node.g_channel[*].staging_bias",
          "u_ring_node.g_channel[*].staging_scale", "u_ring_node.g_channel[*].staging_shift",
          "u_ring_node.staging_zero_point", "u_ring_node.staging_stride2", "u_ring_node.staging_dilation2",
          "u_ring_node.staging_last_column", "u_ring_node.staging_last_row",
          "u_ring_node.staging_activation"]
to     = ["u_config_active.active_*"]
reason = "staging registers are copied under the clock gate that the synchronized commit request opens; the ring refuses staging writes from the request until the acknowledge has fallen, and the ring reset loads ACTIVATION's defaults only a ring period after the request fell, so they are stable at the copy"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_core_reset.first_stage", "u_core_reset.second_stage",
          "u_input_port_reset.first_stage", "u_input_port_reset.second_stage",
          "u_output_port_reset.first_stage", "u_output_port_reset.second_stage"]
reason = "the core reset enters the core's reset synchronizers only"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["ring_rst_n"]
to     = ["u_ring_reset.first_stage", "u_ring_reset.second_stage",
          "u_ring_port_reset.first_stage", "u_ring_port_reset.second_stage"]
reason = "the ring reset enters the ring's reset synchronizers only"
