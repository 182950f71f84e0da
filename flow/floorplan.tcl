# ============================================================================
# floorplan.tcl
# Outline, rows and tracks of the engine
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $netlist_file
link_design $design_name

# The revision's tie cells must stay one to a bit, or repair merges ties
# of equal value and a revision change would need a new cell
set revision_ties 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {*.u_tie.g_*.u_*} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr revision_ties
  }
}
if {$revision_ties != 16} {
  error "floorplan: $revision_ties revision tie cells found, 16 expected"
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core was sized at RTL freeze, when the synthesized cells and macros
# filled it at the starting utilization, four times as wide as tall. Later
# netlists keep that outline, so that the abstract and the pins stay put.
set block [ord::get_db_block]
set design_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set design_area [expr {$design_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

lassign $core_outline core_width core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_script
set_layout_context

puts [format "floorplan: design area %.1f um2, core %.3f x %.3f um, utilization %.2f %%" \
  $design_area $core_width $core_height [expr {100.0 * $design_area / ($core_width * $core_height)}]]

save_stage floorplan
