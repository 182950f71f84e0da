# ============================================================================
# eco_shift.tcl
# Scan shift hold repair on the routed design
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# Functional mode holds scan_en by case analysis, so no earlier repair sees
# its paths. In shift mode it switches at the test clock, and its branches
# into the SRAM enables need the SRAM's hold. Only the ends under the margin
# get cells, because shift timing cannot see what a cell costs a functional
# path. The functional repair that follows mends any such cost.
load_stage route $timing_corners
set ::clock_tree_built 1
read_constraints $shift_sdc_file
keep_scan_enable_tree

repair_routed eco_shift [list -hold -hold_margin $eco_hold_margin {*}$hold_repair_options] $eco_hold_floor

save_stage eco_shift
