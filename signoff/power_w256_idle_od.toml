# ============================================================================
# power_w256_idle_od.toml
# Idle power of the derivative's overdrive bin, 833 ps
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
# At 833 ps the ring reset run holds a committed configuration with no frame
# in flight from 5605.9 to 6533.0 ns, while the host reads back the staging
# registers after its second ring reset.
[power]
workload = "test=ring_reset +period_ns=0.833"
from_ns  = 5613
to_ns    = 6527
