# ============================================================================
# power_w256_stride2.toml
# Stride-2, dilation-2 stream power of the derivative's base bin, 943 ps
# ============================================================================

include = ["signoff/dwc_engine_w256.toml"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The replay case w256_power_s2_d2 streams three frames of eight 256-pixel
# rows without gaps.
[power]
workload = "+test=cases +cases=w256_power_s2_d2"
