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
