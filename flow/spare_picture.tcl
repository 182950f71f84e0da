# ============================================================================
# spare_picture.tcl
# Layout picture of the spare cell groups
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set picture_file [file normalize [file join $results_dir spares spare_groups.png]]

# As in the release's picture script, any error ends the run, because the
# GUI would otherwise wait with its window open
proc draw {} {
  global tech_lef cell_lefs macro_lefs results_dir design_name picture_file picture_width

  file delete -force $picture_file
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def [file join $results_dir final $design_name.def]
  set block [ord::get_db_block]

  # Groups by the domain of their flops, as the spares stage's table gives
  # it: ring_clk in one colour, core_clk in another, the revision ties in a
  # third
  set domain [dict create]
  set channel [open [file join $results_dir spares groups.rpt]]
  foreach line [split [read $channel] \n] {
    if {[regexp {^([0-9]+)\s+\S+\s+\S+\s+(\S+)\s+[0-9]+$} $line -> number root]} {
      dict set domain [format "spare_g%02d" $number] $root
    }
  }
  close $channel
  if {[dict size $domain] == 0} {
    error "no group in the spares stage's table"
  }
  set cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(spare_g[0-9]+)_} $name -> group]} {
      gui::highlight_inst $name [expr {[dict get $domain $group] eq "ring_clk" ? 1 : 3}]
      incr cells
    } elseif {[string match {*.u_tie.g_*} $name]} {
      gui::highlight_inst $name 5
    }
  }
  puts "picture: $cells spare cells in [dict size $domain] groups"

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
