# ============================================================================
# stage_slack_routed.tcl
# Stage slack of the routed database at one period
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

# The constraints read the period from CORE_PERIOD_PS
set stage_slack_report [setting_from_env STAGE_SLACK_REPORT ""]
if {$stage_slack_report eq "" || ![info exists ::env(CORE_PERIOD_PS)]} {
  error "stage_slack_routed: set STAGE_SLACK_REPORT and CORE_PERIOD_PS"
}

load_stage final
set ::clock_tree_built 1
read_constraints $sdc_file
read_spef [file join $results_dir final $design_name.spef]

set period [get_property [get_clocks $core_clock] period]
if {abs($period - $::env(CORE_PERIOD_PS)) > 0.01} {
  error "stage_slack_routed: core_clk has a period of $period ps, not $::env(CORE_PERIOD_PS) ps"
}
puts "stage_slack_routed: core_clk timed at $period ps"

source [file join [file dirname [info script]] stage_slack.tcl]
