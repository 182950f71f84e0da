# ============================================================================
# dwc_engine_w256_od.toml
# Sign-off of the derivative's overdrive bin, 833 ps
# ============================================================================

include = ["signoff/dwc_engine_w256_od.limits.toml", "signoff/engine.toml", "signoff/w256.toml"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# Both modes read the bin's core period, which also bounds the crossings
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
