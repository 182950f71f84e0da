# ============================================================================
# eco.tcl
# Functional setup and hold repair on the routed design
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage eco_shift $timing_corners
set ::clock_tree_built 1
read_constraints $sdc_file
keep_scan_enable_tree

repair_routed eco [list -setup_margin $setup_margin -hold_margin $eco_hold_margin {*}$hold_repair_options] $eco_hold_floor

save_stage eco
