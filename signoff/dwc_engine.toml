# ============================================================================
# dwc_engine.toml
# Sign-off configuration of the base bin, 943 ps
# ============================================================================

include = ["signoff/dwc_engine.limits.toml", "signoff/engine.toml", "signoff/base.toml"]

design = "design.json"

[files]
synth = "build/synth/dwc_engine.v"
def   = "build/layout/final/dwc_engine.def"
gds   = "build/layout/final/dwc_engine.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# Both modes read the bin's core period, which also bounds the crossings
[[mode]]
name = "func"
sdc  = ["constraints/dwc_engine_func.sdc"]
vars = { CORE_PERIOD_PS = "943" }

[[mode]]
name = "shift"
sdc  = ["constraints/dwc_engine_shift.sdc"]
vars = { CORE_PERIOD_PS = "943" }

# ----------------------------------------------------------------------------
# Committed hand-off views
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "views/dwc_engine.lef"
built     = "build/handoff/dwc_engine.lef"

[[rebuilt]]
committed = "views/dwc_engine_*.lib"
built     = "build/handoff/dwc_engine_*.lib"

[[rebuilt]]
committed = "views/dwc_engine_*.sdc"
built     = "build/handoff/dwc_engine_*.sdc"
