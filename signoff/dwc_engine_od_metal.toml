# ============================================================================
# dwc_engine_od_metal.toml
# Sign-off of the metal-only rehearsal in the overdrive bin, 833 ps
# ============================================================================

include = ["signoff/dwc_engine_od.limits.toml", "signoff/engine.toml", "signoff/base.toml", "signoff/metal.toml"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dwc_engine_func.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc  = ["constraints/dwc_engine_shift.sdc"]
vars = { CORE_PERIOD_PS = "833" }

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The workload runs core_clk at the bin's period
[power]
workload = "test=workload +period_ns=0.833"
