# ============================================================================
# dwc_engine_od.toml
# Sign-off configuration of the overdrive bin, 833 ps
# ============================================================================

include = ["signoff/dwc_engine_od.limits.toml", "signoff/engine.toml", "signoff/base.toml"]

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
committed = "views/dwc_engine.lef"
built     = "build/handoff/dwc_engine.lef"

# The Liberty models do not depend on the period, so both bins share them
[[rebuilt]]
committed = "views/dwc_engine_*.lib"
built     = "build/handoff/dwc_engine_*.lib"

[[rebuilt]]
committed = "views/od/dwc_engine_od_*.sdc"
built     = "build/handoff/od/dwc_engine_od_*.sdc"
