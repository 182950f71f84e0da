# ============================================================================
# global_place.tcl
# First timing-driven global placement, ahead of stitching
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage spares
read_constraints $sdc_file

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

save_stage global_place
