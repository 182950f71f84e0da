# ============================================================================
# global_route.tcl
# Global routing, repair on routed estimates
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage cts $timing_corners
set ::clock_tree_built 1
read_constraints $sdc_file
keep_scan_enable_tree

set report_dir [file join $results_dir global_route]
file mkdir $report_dir

dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The router's final congestion table is read back from its log. A run
# without that table counts as a failure, as does any overflow in the pass
# that detailed routing starts from. The first pass only guides the repair,
# which moves cells again, so its overflow is reported and not judged.
proc route_globally {pass {judged 1}} {
  set log [file join $::report_dir global_route_$pass.log]
  file delete $log
  set congestion [file join $::report_dir congestion_$pass.rpt]
  tee -quiet -file $log [list global_route -verbose -congestion_iterations $::congestion_iterations \
    -congestion_report_file $congestion]
  set channel [open $log]
  set text [read $channel]
  close $channel
  set table [string first "Final congestion report" $text]
  if {$table < 0 || ![regexp -line -start $table \
        {^Total\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} \
        $text -> resource demand usage worst_horizontal worst_vertical overflow]} {
    error "global_route: no congestion table in $log"
  }
  if {![regexp {Total wirelength: ([0-9.]+) um} $text -> wire_length]} {
    error "global_route: no wire length in $log"
  }
  puts "global_route: $pass pass, overflow $overflow, usage $usage %, wire length $wire_length um"
  if {$overflow > 0 && $judged} {
    error "global_route: $overflow gcell edges overflow after the $pass pass"
  }
  return [list $overflow $wire_length]
}

# ----------------------------------------------------------------------------
# First routes and repair
# ----------------------------------------------------------------------------
route_globally first 0
estimate_parasitics -global_routing
report_stage global_route/before_repair $timing_corners

# Hold is padded here only where the estimate misses, and the routed
# repair keeps the margin on the extracted wires
repair_design
repair_stages $global_hold_margin $hold_repair_options
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Routes of the repaired design
# ----------------------------------------------------------------------------
lassign [route_globally final] overflow wire_length
estimate_parasitics -global_routing
report_stage global_route $timing_corners

set channel [open [file join $report_dir summary.rpt] a]
puts $channel [format "%-24s %d" overflow $overflow]
puts $channel [format "%-24s %.0f um" wire_length $wire_length]
close $channel

save_stage global_route
