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

# ----------------------------------------------------------------------------
# Committed hand-off views
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "views/w256/dwc_engine_w256.lef"
built     = "build/w256/handoff/dwc_engine_w256.lef"

# The Liberty models do not depend on the period, so both bins share them
[[rebuilt]]
committed = "views/w256/dwc_engine_w256_*.lib"
built     = "build/w256/handoff/dwc_engine_w256_*.lib"

[[rebuilt]]
committed = "views/w256/od/dwc_engine_w256_od_*.sdc"
built     = "build/w256/handoff/od/dwc_engine_w256_od_*.sdc"
