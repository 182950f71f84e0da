# ============================================================================
# picture.tcl
# Layout picture of a stage from its DEF
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage [setting_from_env PICTURE_STAGE place]
set picture_file [file normalize [file join $results_dir $stage $design_name.png]]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def [file join $results_dir $stage $design_name.def]

# ----------------------------------------------------------------------------
# What is drawn
# ----------------------------------------------------------------------------
# Cells, macros, blockages and pins only. The straps of the grid would cover
# the whole block at this scale, and taps and endcaps add nothing.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# The offscreen view has no size of its own, so the die is named as the area.
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
gui::fit
save_image -area $area -width 1200 $picture_file
puts "picture written to $picture_file"
exit
