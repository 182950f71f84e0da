# ============================================================================
# w256.toml
# Sign-off settings of the 256-pixel derivative
# ============================================================================

design = "w256/design.json"

[files]
synth = "build/w256/synth/dwc_engine_w256.v"
def   = "build/w256/layout/final/dwc_engine_w256.def"
gds   = "build/w256/layout/final/dwc_engine_w256.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
