# ============================================================================
# power_stride2.toml
# Stride-2, dilation-2 stream power of the base bin, 943 ps
# ============================================================================

include = ["signoff/dwc_engine.toml"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The replay case power_s2_d2 streams three frames of eight 512-pixel rows
# without gaps. It is given as plusargs, because the bench's own cases
# run is named after its other cases.
[power]
workload = "+test=cases +cases=power_s2_d2"
