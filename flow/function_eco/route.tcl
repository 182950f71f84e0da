# ============================================================================
# route.tcl
# Detailed routing of the ECO's nets and fill
# ============================================================================

source [file join [file dirname [info script]] eco_common.tcl]

read_libraries $timing_corners
read_db [file join $eco_results repair $design_name.odb]
set_layout_context
set ::clock_tree_built 1
read_constraints $sdc_file

set report_dir [file join $eco_results route]
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Entry check
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
set entry_slack [worst_slack -max -corner SS]
puts [format "route: worst setup slack at global routing %.1f ps (floor %.1f ps)" \
  $entry_slack $route_setup_floor]
if {$entry_slack < $route_setup_floor} {
  error "route: setup misses by more than the floor at global routing"
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# The router keeps the wires of the nets that the ECO left alone and wires
# the nets that lost theirs
set drc_report [file join $report_dir drc.rpt]
file delete $drc_report
detailed_route -output_drc $drc_report -or_seed $route_seed -verbose 1

set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"
if {$violations > 0} {
  error "route: $violations violations left, listed in $drc_report"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_cells
check_placement -verbose

set figures [design_figures]
set channel [open [file join $report_dir summary.rpt] w]
puts $channel [format "%-24s %d" placed_cells [dict get $figures cells]]
puts $channel [format "%-24s %.1f um2" cell_area [dict get $figures cell_area]]
puts $channel [format "%-24s %.1f %%" utilization [dict get $figures utilization]]
puts $channel [format "%-24s %d" router_violations $violations]
puts $channel [format "%-24s %.0f um" wire_length [routed_wire_length]]
close $channel

save_stage route
