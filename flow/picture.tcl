# ============================================================================
# picture.tcl
# Layout picture of a stage from its DEF
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage [setting_from_env PICTURE_STAGE place]
set picture_file [file normalize [file join $results_dir $stage $design_name.png]]

# An error in a script that runs with the GUI leaves the window open and the
# run waiting, so every error ends the run here.
proc draw {} {
  global tech_lef cell_lefs macro_lefs results_dir stage design_name picture_file picture_width
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def [file join $results_dir $stage $design_name.def]

  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }

  # --------------------------------------------------------------------------
  # What is drawn
  # --------------------------------------------------------------------------
  # Before routing: cells, macros, blockages and pins. Once routed: macros
  # and the signal and clock wires on M2 to M7. The straps of the grid would
  # cover the whole block at this scale, and taps and fillers add nothing.
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {$routed} {
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    foreach layer {M1 M8 M9} {
      gui::set_display_controls "Layers/$layer" visible false
    }
  } else {
    gui::set_display_controls "Blockages/*" visible true
  }

  # The offscreen view has no size of its own, so the die is named as the
  # area.
  set die [[ord::get_db_block] getDieArea]
  set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  gui::fit
  save_image -area $area -width $picture_width $picture_file
  puts "picture written to $picture_file"
}

if {[catch draw message]} {
  puts stderr "picture: $message"
  exit 1
}
exit
