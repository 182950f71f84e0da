# ============================================================================
# fill.tcl
# Last fill with decap cells after the routed repairs
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage vt_recovery
set report_dir [file join $results_dir fill]
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Decap fill
# ----------------------------------------------------------------------------
# The decap cells are spacers like the fillers, so every routed repair
# removes them. They therefore go in only here, after the last repair, and
# stay only if the router's check finds the layout clean with them.
remove_fillers
filler_placement [concat $decap_cells $fill_cells]
check_placement -verbose

set drc_report [file join $report_dir drc_decap.rpt]
file delete $drc_report
detailed_route -check_only -output_drc $drc_report -verbose 0
set violations [detailed_route_num_drvs]
puts "fill: $violations violations with decap cells"

if {$violations > 0} {
  puts "fill: decap cells taken out again, plain fillers only"
  remove_fillers
  filler_placement $fill_cells
  check_placement -verbose
  detailed_route -check_only -output_drc [file join $report_dir drc_fillers.rpt] -verbose 0
  if {[detailed_route_num_drvs] > 0} {
    error "fill: [detailed_route_num_drvs] violations with plain fillers"
  }
}

# ----------------------------------------------------------------------------
# Decap count
# ----------------------------------------------------------------------------
set counts [dict create]
set decap_width 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  foreach pattern $decap_cells {
    if {[string match $pattern $master]} {
      dict incr counts $master
      set decap_width [expr {$decap_width + [microns [[$inst getMaster] getWidth]]}]
      break
    }
  }
}
set channel [open [file join $report_dir summary.rpt] w]
puts $channel [format "%-24s %d" violations_with_decap $violations]
puts $channel [format "%-24s %s" decap_kept [expr {$violations == 0 ? "yes" : "no"}]]
dict for {master count} $counts {
  puts $channel [format "%-24s %d" $master $count]
}
puts $channel [format "%-24s %.2f um" decap_row_length $decap_width]
close $channel

save_stage fill
