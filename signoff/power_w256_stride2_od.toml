# ============================================================================
# power_w256_stride2_od.toml
# Stride-2, dilation-2 stream power of the derivative's overdrive bin, 833 ps
# ============================================================================

# The overdrive bin's own configuration sets power.workload, which an
# including file can't override, so its files and modes are repeated here.
include = ["signoff/dwc_engine_w256_od.limits.toml", "signoff/engine.toml", "signoff/w256.toml"]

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
# The replay case w256_power_s2_d2 at the bin's period
[power]
workload = "+test=cases +cases=w256_power_s2_d2 +period_ns=0.833"
