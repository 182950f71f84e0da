# ============================================================================
# base.toml
# Sign-off settings of the 512-pixel base macro
# ============================================================================

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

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

[[fault]]
name    = "held_start_dropped"
patch   = "tests/faults/held_start_dropped.patch"
command = "make bench-rtl BENCH_RUN=+test=config"
says    = "output beat of frame"
