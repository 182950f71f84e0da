# ============================================================================
# final.tcl
# Routed database, netlist, abstract and extracted timing
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage fill $report_corners
set ::clock_tree_built 1
read_constraints $sdc_file

set final_dir [file join $results_dir final]
file mkdir $final_dir

# ----------------------------------------------------------------------------
# Layout and abstract
# ----------------------------------------------------------------------------
# Everything that describes the layout is written before extraction
save_stage final
write_abstract_lef -bloat_occupied_layers [file join $final_dir $design_name.lef]

set wire_length [routed_wire_length]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
set spef_file [file join $final_dir $design_name.spef]
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef_file
read_spef $spef_file

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_stage final $report_corners
set offsets [report_clock_sinks [file join $final_dir clock_sinks.rpt] $report_corners]

set channel [open [file join $final_dir summary.rpt] a]
puts $channel [format "%-24s %.0f um" wire_length $wire_length]
puts $channel [format "%-24s %.1f ps" sram_clock_offset [dict get $offsets sram]]
puts $channel [format "%-24s %.1f ps" port_register_offset [dict get $offsets port]]
close $channel

set stage_slack_report [file join $final_dir stage_slack.rpt]
source [file join [file dirname [info script]] .. scripts stage_slack.tcl]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Taps and fillers have no Liberty view, so they are removed from the
# session, after the database and reports are written, and left out of the
# netlist that is handed on.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    odb::dbInst_destroy $inst
  }
}
write_verilog [file join $final_dir $design_name.v]
