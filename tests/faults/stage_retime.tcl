# ============================================================================
# stage_retime.tcl
# Stage slack report of the routed database, timed again
# ============================================================================

source [file join [file dirname [info script]] .. .. flow common.tcl]

load_stage final
set ::clock_tree_built 1
read_constraints $sdc_file
read_spef [file join $results_dir final $design_name.spef]

set stage_slack_report [file join $results_dir final stage_slack.rpt]
source [file join [file dirname [info script]] .. .. scripts stage_slack.tcl]
