# ============================================================================
# power_idle.toml
# Idle power of the base bin, 943 ps
# ============================================================================

include = ["signoff/dwc_engine.toml"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The ring reset run holds a committed configuration with no frame in flight
# from 5743.4 to 6697.7 ns, while the host reads back the staging registers
# after its second ring reset.
[power]
workload = "test=ring_reset"
from_ns  = 5750
to_ns    = 6690
