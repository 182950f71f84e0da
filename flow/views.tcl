# ============================================================================
# views.tcl
# Timing model of the routed engine at one corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# Each corner is written in a session of its own. With several corners
# loaded, every model would take the slow corner's clock to output, which
# hides hold misses at the top level.
set corner  [setting_from_env VIEW_CORNER ""]
set sdc_in  [setting_from_env VIEW_SDC ""]
set lib_out [setting_from_env VIEW_LIB ""]
if {$corner ni $report_corners || ![file exists $sdc_in] || $lib_out eq ""} {
  error "views: VIEW_CORNER is '$corner', VIEW_SDC is '$sdc_in' and VIEW_LIB is '$lib_out'; a corner\
    of $report_corners, the corner's stand-alone functional constraints and the model's file are needed"
}
load_stage final [list $corner]

set view_dir [file dirname $lib_out]
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Constraints without driving cells
# ----------------------------------------------------------------------------
# A driving cell on the clock port would be counted into every arc of the
# model, and the top level adds its own, so the model is written from a copy
# of the stand-alone constraints without them. That file sources nothing,
# and the constraints as read back must still hold no driving cell.
set channel [open $sdc_in]
set lines [split [read $channel] \n]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
puts "views: [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines left out"

set model_sdc [file join $view_dir ${design_name}_model_$corner.sdc]
set channel [open $model_sdc w]
puts -nonewline $channel [join $kept \n]
close $channel

set ::clock_tree_built 1
read_constraints $model_sdc
read_spef [file join $results_dir final $design_name.spef]

set read_back [file join $view_dir ${design_name}_model_$corner.read_back.sdc]
write_sdc $read_back
set channel [open $read_back]
set text [read $channel]
close $channel
if {[regexp {set_driving_cell|set_input_transition} $text]} {
  error "views: the model's constraints still give a port a driving cell or transition"
}

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $lib_out
report_worst_slack -max
report_worst_slack -min
