# ============================================================================
# hold_shift.tcl
# Scan shift hold repair of the ECO on routed wires
# ============================================================================

source [file join [file dirname [info script]] eco_common.tcl]

# The new flops' scan hops are timed only in shift mode, so their hold is
# repaired there first, padding only the ends under the margin
read_libraries $timing_corners
read_db [file join $eco_results route $design_name.odb]
set_layout_context
set ::clock_tree_built 1
read_constraints $shift_sdc_file
keep_scan_enable_tree

repair_routed_eco eco_shift [list -hold -hold_margin $eco_hold_margin {*}$hold_repair_options] $eco_hold_floor

save_stage eco_shift
