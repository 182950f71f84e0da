# ============================================================================
# dwc_engine_od_eco.toml
# Sign-off of the clamp ECO in the overdrive bin, 833 ps
# ============================================================================

include = ["signoff/dwc_engine_od.limits.toml", "signoff/engine.toml", "signoff/eco.toml", "signoff/eco_frozen.toml"]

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

# ----------------------------------------------------------------------------
# Committed hand-off views
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "views/eco/dwc_engine.lef"
built     = "build/eco/handoff/dwc_engine.lef"

# The Liberty models do not depend on the period, so both bins share them
[[rebuilt]]
committed = "views/eco/dwc_engine_*.lib"
built     = "build/eco/handoff/dwc_engine_*.lib"

[[rebuilt]]
committed = "views/eco/od/dwc_engine_od_*.sdc"
built     = "build/eco/handoff/od/dwc_engine_od_*.sdc"
