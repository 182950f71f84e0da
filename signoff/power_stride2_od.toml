# ============================================================================
# power_stride2_od.toml
# Stride-2, dilation-2 stream power of the overdrive bin, 833 ps
# ============================================================================

# The overdrive bin's own configuration sets power.workload, which an
# including file can't override, so its files and modes are repeated here.
include = ["signoff/dwc_engine_od.limits.toml", "signoff/engine.toml", "signoff/base.toml"]

design = "design.json"

[files]
synth = "build/synth/dwc_engine.v"
def   = "build/layout/final/dwc_engine.def"
gds   = "build/layout/final/dwc_engine.gds"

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
# The replay case power_s2_d2 streams three frames of eight 512-pixel rows
# without gaps. It is given as plusargs, because the bench's own cases run is
# named after its other cases.
[power]
workload = "+test=cases +cases=power_s2_d2 +period_ns=0.833"
