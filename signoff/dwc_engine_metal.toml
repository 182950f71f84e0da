# ============================================================================
# dwc_engine_metal.toml
# Sign-off of the metal-only rehearsal in the base bin, 943 ps
# ============================================================================

include = ["signoff/dwc_engine.limits.toml", "signoff/engine.toml", "signoff/base.toml", "signoff/metal.toml"]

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
