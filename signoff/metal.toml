# ============================================================================
# metal.toml
# Sign-off settings shared by both bins of the metal-only rehearsal
# ============================================================================

# The patched RTL and bench are applied to a copy under build/metal/src by
# make metal-src, and the rehearsal's layout is the release layout
# rewired by the stage under flow/metal_eco.
design = "metal/design.json"

# The release's layout folder, which a trial may name with -D release=FOLDER
[vars]
release = "build/layout"

[files]
synth = "build/metal/synth/dwc_engine.v"
def   = "build/metal/layout/final/dwc_engine.def"
gds   = "build/metal/layout/final/dwc_engine.gds"

# ----------------------------------------------------------------------------
# What the rehearsal may change
# ----------------------------------------------------------------------------
# Only connections of spare and tie cells change, so every cell, fill and
# tap included, keeps its master and place, and the clock tree keeps its
# cells and sinks. The spare flop that the change uses was already a leaf
# of the ring_clk tree.
[frozen]
start  = "$release/final/dwc_engine.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
reason = "a metal-only change of spare and tie cell connections on the routed release 1.4"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The bound is the rewiring stage's own count of the nets whose pins it
# changes, 26, read from its summary before the layout's sign-off. On
# release 1.3 it was 22, with one spare buffer at the driver of the
# refused-write decode. On release 1.4 the flag's group stands 168.6 um
# from that decode, where one buffer left 347 ps of slew at the group, so
# the tap is repeated every 90 um at most, and the STATUS clear tap of
# 62.1 um gets a buffer of its own (331 ps without it).
[[goal]]
figure = "nets_rerouted"
max = 26
