# ============================================================================
# output_buffer_centre.tcl
# Trial: output buffer alone at the south centre
# ============================================================================

# The output buffer under the pins of the output stream, every other unit
# left to the placer
set unit_regions {
  output_buffer {{0.40 0.0 0.60 0.40}} {u_output_buffer.*}
}
set region_passes          1
