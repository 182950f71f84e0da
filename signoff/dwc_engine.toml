# ============================================================================
# dwc_engine.toml
# Sign-off configuration of the engine
# ============================================================================

include = "signoff/dwc_engine.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/dwc_engine.v"
def   = "build/layout/final/dwc_engine.def"
gds   = "build/layout/final/dwc_engine.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dwc_engine_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dwc_engine_shift.sdc"]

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
