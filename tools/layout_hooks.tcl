# ============================================================================
# layout_hooks.tcl
# Layout tool options beyond OpenROAD's commands
# ============================================================================

# Hold repair at global routing and on routed wires pads only the ends
# under the margin. Without the option the layout tool also pads ends that
# meet the margin, which put 892 hold buffers on functional paths for 12
# ends that missed, and in scan shift took 9 ps from a functional setup
# path. At global routing it added 714 hold buffers where 224 ends were
# under the margin.
set hold_repair_options {-hold_missed_only}
