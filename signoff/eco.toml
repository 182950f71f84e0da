# ============================================================================
# eco.toml
# Sign-off settings shared by both bins of the clamp ECO
# ============================================================================

# The patched RTL and bench are applied to a copy under build/eco/src by
# make eco-src, and the ECO's layout is the release 1.1 layout changed by
# the scripted stages under flow/function_eco.
design = "eco/design.json"

[files]
synth = "build/eco/synth/dwc_engine.v"
def   = "build/eco/layout/final/dwc_engine.def"
gds   = "build/eco/layout/final/dwc_engine.gds"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.staging_activation"]
to     = ["u_config_active.active_*"]
reason = "the ACTIVATION staging register is copied under the clock gate that the synchronized commit request opens, like every other staging register; the ring refuses its writes from the request until the acknowledge has fallen, and its default load waits a ring period after the request fell"

# ----------------------------------------------------------------------------
# What the ECO may change
# ----------------------------------------------------------------------------
# The frozen table, with the new clock sinks and the removed start cells by
# name, is written by make eco-frozen into signoff/eco_frozen.toml. Its
# start is the routed DEF of release 1.1, which make rebuilds byte for byte.
# The bounds follow the netlist update, which brings 411 cells (60 scan
# flops, one clock gate and 350 gates), retires 62 cells of the replaced
# cones and changes the pins of 590 nets. Repair and hold cells may add up
# to half as many cells again, and rerouting may reach twice as many nets.
[[goal]]
figure = "cells_added"
max = 650

[[goal]]
figure = "cells_removed"
max = 80

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1200

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# The released bench on the ECO's RTL must see more than the differences
# that the ECO explains, if the patched RTL loads a wrong default
[[fault]]
name    = "activation_default_zero"
patch   = "tests/faults/activation_default_zero.patch"
build   = "make eco-src"
command = "make eco-released-bench"
says    = "runs with an unexpected difference"
