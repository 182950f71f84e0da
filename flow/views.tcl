# ============================================================================
# views.tcl
# Timing model of the routed engine at one corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# Each corner is written in a session of its own. With several corners
# loaded, every model would take the slow corner's clock to output, which
# hides hold misses at the top level.
set corner [setting_from_env VIEW_CORNER ""]
if {$corner ni $report_corners} {
  error "views: VIEW_CORNER is '$corner', not one of $report_corners"
}
load_stage final [list $corner]

set view_dir [file join $results_dir views]
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Constraints without driving cells
# ----------------------------------------------------------------------------
# A driving cell on the clock port would be counted into every arc of the
# model, and the top level adds its own, so those lines are left out of
# copies of the constraint files.
set removed 0
foreach source_file [glob [file join [file dirname $sdc_file] *.sdc]] {
  set channel [open $source_file]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      incr removed
    } else {
      lappend kept $line
    }
  }
  set channel [open [file join $view_dir [file tail $source_file]] w]
  puts -nonewline $channel [join $kept \n]
  close $channel
}
puts "views: $removed set_driving_cell lines left out"

set ::clock_tree_built 1
read_constraints [file join $view_dir [file tail $sdc_file]]
read_spef [file join $results_dir final $design_name.spef]

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
  [file join $view_dir ${design_name}_$corner.lib]
report_worst_slack -max
report_worst_slack -min
