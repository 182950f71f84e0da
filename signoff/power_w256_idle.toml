# ============================================================================
# power_w256_idle.toml
# Idle power of the derivative's base bin, 943 ps
# ============================================================================

include = ["signoff/dwc_engine_w256.toml"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The ring reset run holds a committed configuration with no frame in flight
# from 6120.6 to 6956.1 ns, while the host reads back the staging registers
# after its second ring reset.
[power]
workload = "test=ring_reset"
from_ns  = 6127
to_ns    = 6950
