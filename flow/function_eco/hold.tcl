# ============================================================================
# hold.tcl
# Functional setup and hold repair of the ECO on routed wires
# ============================================================================

source [file join [file dirname [info script]] eco_common.tcl]

read_libraries $timing_corners
read_db [file join $eco_results eco_shift $design_name.odb]
set_layout_context
set ::clock_tree_built 1
read_constraints $sdc_file
keep_scan_enable_tree

repair_routed_eco eco [list -setup_margin $setup_margin -hold_margin $eco_hold_margin {*}$hold_repair_options] $eco_hold_floor

save_stage eco
