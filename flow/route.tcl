# ============================================================================
# route.tcl
# Detailed routing and filler cells
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage global_route $timing_corners
set ::clock_tree_built 1
read_constraints $sdc_file

set report_dir [file join $results_dir route]
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Entry check
# ----------------------------------------------------------------------------
# Detailed routing is long, so it starts only from a clean global route
# whose setup timing is nearly met.
estimate_parasitics -global_routing
set entry_slack [worst_slack -max -corner SS]
puts [format "route: worst setup slack at global routing %.1f ps (floor %.1f ps)" \
  $entry_slack $route_setup_floor]
if {$entry_slack < $route_setup_floor} {
  error "route: setup misses by more than the floor at global routing"
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The ASAP7 technology LEF states no antenna rules, so there is nothing to
# repair. Should a LEF with rules be used, the stage stops here.
set antenna_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    lappend antenna_layers [$layer getName]
  }
}
if {[llength $antenna_layers] > 0} {
  error "route: antenna rules on $antenna_layers need a repair step"
}
puts "route: no antenna rules in the technology LEF, no antenna repair"

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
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

# The database and DEF are written before any extraction, which would drop
# the router's patches.
save_stage route
