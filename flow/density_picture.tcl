# ============================================================================
# density_picture.tcl
# Placement density map of the placed design
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set picture_file [file normalize [file join $results_dir place ${design_name}_density.png]]

proc draw {} {
  global tech_lef cell_lefs macro_lefs results_dir design_name picture_file picture_width

  file delete -force $picture_file
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def [file join $results_dir place $design_name.def]
  set die [[ord::get_db_block] getDieArea]
  set margin 2.0
  set area [list \
    [expr {[ord::dbu_to_microns [$die xMin]] - $margin}] [expr {[ord::dbu_to_microns [$die yMin]] - $margin}] \
    [expr {[ord::dbu_to_microns [$die xMax]] + $margin}] [expr {[ord::dbu_to_microns [$die yMax]] + $margin}]]

  # Cell area over each bin of 2 x 2 um, the SRAMs counting as full
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_heatmap Placement GridX 2
  gui::set_heatmap Placement GridY 2
  gui::set_heatmap Placement ShowLegend 1
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::fit
  save_image -area $area -width $picture_width $picture_file
  puts "picture written to $picture_file"
}

if {[catch draw message]} {
  puts stderr "density_picture: $message"
  exit 1
}
exit
