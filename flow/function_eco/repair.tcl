# ============================================================================
# repair.tcl
# Timing repair of the ECO's cells at global routing
# ============================================================================

source [file join [file dirname [info script]] eco_common.tcl]

read_libraries $timing_corners
read_db [file join $eco_results update $design_name.odb]
set_layout_context
set ::clock_tree_built 1
read_constraints $sdc_file
keep_scan_enable_tree

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Only the ECO's cells and nets are repaired: start cells keep their size,
# place and pins, so every path that the patch does not reach keeps the
# timing it was signed off with. Repair aims at the layout's period, the
# overdrive bin's.
estimate_parasitics -global_routing
report_stage repair/before_repair $timing_corners

keep_start_cells 1
lock_start_cells 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
lock_start_cells 0
legalize_new_cells
global_route -end_incremental
keep_start_cells 0

estimate_parasitics -global_routing
report_stage repair $timing_corners
save_stage repair
