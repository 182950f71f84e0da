# ============================================================================
# dwc_engine_w256.toml
# Sign-off of the derivative's base bin, 943 ps
# ============================================================================

include = ["signoff/dwc_engine_w256.limits.toml", "signoff/engine.toml", "signoff/w256.toml"]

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
committed = "views/w256/dwc_engine_w256.lef"
built     = "build/w256/handoff/dwc_engine_w256.lef"

[[rebuilt]]
committed = "views/w256/dwc_engine_w256_*.lib"
built     = "build/w256/handoff/dwc_engine_w256_*.lib"

[[rebuilt]]
committed = "views/w256/dwc_engine_w256_*.sdc"
built     = "build/w256/handoff/dwc_engine_w256_*.sdc"
