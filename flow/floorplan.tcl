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
# The core holds the synthesized cells and macros at the starting
# utilization, four times as wide as tall: height = sqrt(area / 4) and
# width = 4 * height, each rounded up to whole rows and sites.
set block [ord::get_db_block]
set design_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set design_area [expr {$design_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]

set core_area [expr {$design_area / $start_utilization}]
set core_height [expr {ceil(sqrt($core_area / $outline_aspect) / $row_height) * $row_height}]
set core_width [expr {ceil($outline_aspect * $core_height / $site_width) * $site_width}]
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
