# ============================================================================
# dwc_engine_eco.toml
# Sign-off of the clamp ECO in the base bin, 943 ps
# ============================================================================

include = ["signoff/dwc_engine.limits.toml", "signoff/engine.toml", "signoff/eco.toml", "signoff/eco_frozen.toml"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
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
committed = "views/eco/dwc_engine.lef"
built     = "build/eco/handoff/dwc_engine.lef"

[[rebuilt]]
committed = "views/eco/dwc_engine_*.lib"
built     = "build/eco/handoff/dwc_engine_*.lib"

[[rebuilt]]
committed = "views/eco/dwc_engine_*.sdc"
built     = "build/eco/handoff/dwc_engine_*.sdc"
