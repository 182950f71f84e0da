# ============================================================================
# engine.toml
# Sign-off settings shared by every configuration
# ============================================================================

patience = 3

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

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

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# Each fault damages a netlist or DEF in the copy's build, or patches a
# design input, and the project's own check on that input must then fail.
[[fault]]
name    = "stage_multicycle"
patch   = "tests/faults/stage_multicycle.patch"
build   = "make -f Makefile -f tests/faults/stage_retime.mk stage-retime"
command = "python3 scripts/stage_spread.py build/layout/final/stage_slack_943.rpt"
says    = "FAIL: stage spread"
needs   = ["build/layout/final/dwc_engine.odb", "build/layout/final/dwc_engine.spef"]

[[fault]]
name    = "chain_balance_splice"
build   = "python3 tests/faults/scan_rewire.py build/layout/final/dwc_engine.v splice"
command = "make check-scan SCAN_NETLIST=build/layout/final/dwc_engine.v"
says    = "FAIL chain balance"
needs   = ["build/layout/final/dwc_engine.v"]

[[fault]]
name    = "chain_balance_setting"
patch   = "tests/faults/chain_balance_setting.patch"
command = "python3 scripts/check_floorplan.py --settings flow/settings.tcl --floorplan build/layout/floorplan/dwc_engine.def --placed build/layout/place/dwc_engine.def"
says    = "scan_chain_balance is 0.20"
needs   = ["build/layout/floorplan/dwc_engine.def", "build/layout/place/dwc_engine.def"]

[[fault]]
name    = "vt_mix_slvt"
build   = "python3 tests/faults/slvt_swap.py build/layout/final/dwc_engine.def"
command = "make check-vt VT_LAYOUT=build/layout/final/dwc_engine.def"
says    = "is over 25 %"
needs   = ["build/layout/final/dwc_engine.def"]

[[fault]]
name    = "utilization_upsized"
build   = "python3 tests/faults/cell_upsize.py build/layout/floorplan/dwc_engine.def"
command = "python3 scripts/check_floorplan.py --settings flow/settings.tcl --floorplan build/layout/floorplan/dwc_engine.def --placed build/layout/place/dwc_engine.def"
says    = "FAIL utilization"
needs   = ["build/layout/floorplan/dwc_engine.def", "build/layout/place/dwc_engine.def"]

[[fault]]
name    = "scan_enable_tied"
build   = "python3 tests/faults/scan_rewire.py build/layout/final/dwc_engine.v tie-enable"
command = "make check-scan SCAN_NETLIST=build/layout/final/dwc_engine.v"
says    = "scan_shift: FAIL"
needs   = ["build/layout/final/dwc_engine.v"]

[[fault]]
name    = "ring_hop_unreset"
patch   = "tests/faults/ring_hop_reset.patch"
command = "make check-reset-rtl"
says    = "X ring_out_hop"

[[fault]]
name    = "ring_reset_flag_kept"
patch   = "tests/faults/ring_reset_flag_kept.patch"
command = "make released-bench"
says    = "runs with an unexpected difference"

[[fault]]
name    = "macro_gate_write"
patch   = "tests/faults/macro_gate_write.patch"
command = "make bench-rtl"
says    = "clocked in a cycle without its access"

[[fault]]
name    = "window_load_late"
patch   = "tests/faults/window_load_late.patch"
command = "make bench-rtl"
says    = "which was not read in the cycle before"

[[fault]]
name    = "state_gate_reserve"
patch   = "tests/faults/state_gate_reserve.patch"
command = "make bench-rtl"
says    = "state changed while its clock gate was closed"
