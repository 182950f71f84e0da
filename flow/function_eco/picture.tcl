# ============================================================================
# picture.tcl
# Layout picture of the ECO's new cells
# ============================================================================

source [file join [file dirname [info script]] eco_common.tcl]

set picture_file [file normalize [file join $eco_results final eco_cells.png]]

# As in the release's picture script, any error ends the run, because the
# GUI would otherwise wait with its window open
proc draw {} {
  global tech_lef cell_lefs macro_lefs eco_results design_name picture_file picture_width

  file delete -force $picture_file
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def [file join $eco_results final $design_name.def]
  set block [ord::get_db_block]

  # Start cells are read by name, since the session holds no database of
  # the start
  set start {}
  set channel [open [start_cells_file]]
  foreach line [split [string trim [read $channel]] \n] {
    dict set start [lindex $line 0] 1
  }
  close $channel

  set flops 0
  set gates 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    if {[$inst findITerm CLK] ne "NULL"} {
      gui::highlight_inst $name 4
      incr flops
    } else {
      gui::highlight_inst $name 1
      incr gates
    }
  }
  puts "picture: $flops new flops and gates with a clock pin, $gates other new cells"

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::fit
  set die [$block getDieArea]
  set margin [expr {[ord::dbu_to_microns [$die dx]] / 100.0}]
  set area [list [expr {[ord::dbu_to_microns [$die xMin]] - $margin}] [expr {[ord::dbu_to_microns [$die yMin]] - $margin}] \
    [expr {[ord::dbu_to_microns [$die xMax]] + $margin}] [expr {[ord::dbu_to_microns [$die yMax]] + $margin}]]
  save_image -area $area -width $picture_width $picture_file
  puts "picture written to $picture_file"
}

if {[catch draw message]} {
  puts stderr "picture: $message"
  exit 1
}
exit
