# ============================================================================
# w256.toml
# Sign-off settings of the 256-pixel derivative
# ============================================================================

design = "w256/design.json"

[files]
synth = "build/w256/synth/dwc_engine_w256.v"
def   = "build/w256/layout/final/dwc_engine_w256.def"
gds   = "build/w256/layout/final/dwc_engine_w256.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# The base's faults plant the checks that both macros share. This one takes
# the derivative's refusal of a last column that its row memory cannot hold
# out of the ring node, which the bench's configuration run must catch.
[[fault]]
name    = "geometry_refusal_dropped"
patch   = "tests/faults/geometry_refusal_dropped.patch"
command = "make w256-bench-rtl BENCH_RUN=+test=config"
says    = "answered with RESPONSE"
