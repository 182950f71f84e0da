# ============================================================================
# picture.tcl
# Layout pictures of a stage, coloured by unit
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage [setting_from_env PICTURE_STAGE place]
set picture_file [file normalize [file join $results_dir $stage $design_name.png]]
set routing_file [file normalize [file join $results_dir $stage ${design_name}_routing.png]]

proc box_center {box axis} {
  if {$axis eq "x"} {
    return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  return [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Lowest and highest port position along an edge
proc pin_span {block patterns axis} {
  set positions {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend positions [box_center [$bterm getBBox] $axis]
        break
      }
    }
  }
  if {[llength $positions] == 0} {
    error "no port matches $patterns"
  }
  set positions [lsort -real $positions]
  return [list [lindex $positions 0] [lindex $positions end]]
}

# An error in a script that runs with the GUI leaves the window open and the
# run waiting, so every error ends the run here. The GUI then exits with
# status 0 whatever is asked, so the old pictures are removed first and a
# failed run leaves none.
proc draw {} {
  global tech_lef cell_lefs macro_lefs results_dir stage design_name
  global picture_file routing_file picture_width sram_name_pattern
  global north_pins south_pins west_pins

  file delete -force $picture_file $routing_file
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def [file join $results_dir $stage $design_name.def]
  set block [ord::get_db_block]

  # --------------------------------------------------------------------------
  # Frame
  # --------------------------------------------------------------------------
  # Bands around the die hold the port rulers and the key. Their sizes are in
  # pixels, so that the text fits at any picture width.
  set die [$block getDieArea]
  set die_left [ord::dbu_to_microns [$die xMin]]
  set die_bottom [ord::dbu_to_microns [$die yMin]]
  set die_right [ord::dbu_to_microns [$die xMax]]
  set die_top [ord::dbu_to_microns [$die yMax]]

  set west_band  24
  set east_band  4
  set north_band 24
  set south_band 66
  set pixel [expr {($die_right - $die_left) / ($picture_width - $west_band - $east_band)}]
  set area [list \
    [expr {$die_left - $west_band * $pixel}] [expr {$die_bottom - $south_band * $pixel}] \
    [expr {$die_right + $east_band * $pixel}] [expr {$die_top + $north_band * $pixel}]]

  # SRAM names
  foreach inst [$block getInsts] {
    if {![regexp $sram_name_pattern [$inst getName] -> slot phase]} {
      continue
    }
    set x [box_center [$inst getBBox] x]
    set y [box_center [$inst getBBox] y]
    add_label -position [list $x [expr {$y + 7 * $pixel}]] -anchor center -color white -size 11 \
      "slot $slot"
    add_label -position [list $x [expr {$y - 7 * $pixel}]] -anchor center -color white -size 11 \
      [lindex {even odd} $phase]
  }

  # Port rulers
  set north [pin_span $block $north_pins x]
  set y [expr {$die_top + 4 * $pixel}]
  gui::add_ruler [lindex $north 0] $y [lindex $north 1] $y "input stream" north_pins
  set south [pin_span $block $south_pins x]
  set y [expr {$die_bottom - 20 * $pixel}]
  gui::add_ruler [lindex $south 0] $y [lindex $south 1] $y "output stream" south_pins
  set west [pin_span $block $west_pins y]
  set x [expr {$die_left - 4 * $pixel}]
  gui::add_ruler $x [lindex $west 0] $x [lindex $west 1] "ring, clocks, scan" west_pins

  # Die, SRAM outlines, labels and rulers
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Rulers" visible true
  gui::fit

  # --------------------------------------------------------------------------
  # Routing picture
  # --------------------------------------------------------------------------
  # Signal and clock wires on M2 to M7 over the SRAM outlines, once routed.
  # The grid on M1, M8 and M9 would cover the whole block at this scale.
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    gui::set_display_controls "Layers/*" visible true
    foreach layer {M1 M8 M9} {
      gui::set_display_controls "Layers/$layer" visible false
    }
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
    set routing_area [lreplace $area 1 1 [expr {$die_bottom - 32 * $pixel}]]
    save_image -area $routing_area -width $picture_width $routing_file
    puts "picture written to $routing_file"
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
  }

  # --------------------------------------------------------------------------
  # Units
  # --------------------------------------------------------------------------
  # The GUI fixes the colours of its eight highlight groups. The key repeats
  # them as drawn, at the opacity of the fill.
  set units {
    {g_lane*.u_channel_lane.*  1  "channel lanes"    #c8c800}
    {g_lane*.u_requantizer.*   4  "requantizers"     #c80000}
    {u_output_buffer.*         3  "output buffer"    #c800c8}
    {u_window_crossbar.*       2  "window crossbar"  #00c8c8}
    {u_ring_node.*             7  "ring node"        #0000c8}
    {u_config_active.*         6  "config active"    #640064}
    {u_sequencer.*             5  "sequencer"        #006400}
    {u_stream_ingress.*        0  "stream ingress"   #00c800}
  }

  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set name [$inst getName]
    set unit($name) -1
    foreach entry $units {
      if {[string match [lindex $entry 0] $name]} {
        set unit($name) [lindex $entry 1]
        break
      }
    }
    if {$unit($name) < 0 && ![string match u_* $name]} {
      lappend cells $name
    }
  }

  # Synthesis keeps the unit in the names of registers only. Every other
  # cell joins the unit of most of its neighbours on nets of 16 pins or
  # fewer, which leaves out clock, reset, scan and select nets.
  set max_net_pins 16
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set members {}
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[info exists unit($name)]} {
        lappend members $name
      }
    }
    if {[llength $members] < 2 || [llength $members] > $max_net_pins} {
      continue
    }
    foreach name $members {
      lappend neighbours($name) {*}$members
    }
  }

  for {set pass 0} {$pass < 20} {incr pass} {
    set changed 0
    foreach name $cells {
      if {$unit($name) >= 0 || ![info exists neighbours($name)]} {
        continue
      }
      array unset votes
      foreach other $neighbours($name) {
        if {$unit($other) >= 0} {
          incr votes($unit($other))
        }
      }
      set best -1
      set best_votes 0
      foreach {group count} [array get votes] {
        if {$count > $best_votes} {
          set best $group
          set best_votes $count
        }
      }
      if {$best >= 0} {
        set unit($name) $best
        incr changed
      }
    }
    if {$changed == 0} {
      break
    }
  }

  foreach entry $units {
    select -type Inst -name [lindex $entry 0] -highlight [lindex $entry 1]
  }
  set unassigned 0
  foreach name $cells {
    if {$unit($name) >= 0} {
      gui::highlight_inst $name $unit($name)
    } else {
      incr unassigned
    }
  }
  puts "picture: $unassigned of [llength $cells] unnamed cells left without a unit"

  # Lane numbers at the median of each lane's channel lane registers
  foreach inst [$block getInsts] {
    if {[regexp {^g_lane\\?\[([0-9]+)\\?\]\.u_channel_lane\.} [$inst getName] -> lane]} {
      lappend lane_x($lane) [box_center [$inst getBBox] x]
      lappend lane_y($lane) [box_center [$inst getBBox] y]
    }
  }
  foreach lane [lsort -integer [array names lane_x]] {
    set middle [expr {[llength $lane_x($lane)] / 2}]
    set x [lindex [lsort -real $lane_x($lane)] $middle]
    set y [lindex [lsort -real $lane_y($lane)] $middle]
    add_label -position [list $x $y] -anchor center -color white -size 12 "lane $lane"
  }

  # Key in two rows of four
  set column_width [expr {($die_right - $die_left) / 4}]
  set index 0
  foreach entry $units {
    set x [expr {$die_left + ($index % 4) * $column_width + 8 * $pixel}]
    set y [expr {$die_bottom - (36 + 18 * ($index / 4)) * $pixel}]
    add_label -position [list $x $y] -anchor "left center" -color [lindex $entry 3] -size 14 \
      "\u25a0"
    add_label -position [list [expr {$x + 20 * $pixel}] $y] -anchor "left center" \
      -color white -size 11 [lindex $entry 2]
    incr index
  }

  # --------------------------------------------------------------------------
  # Units picture
  # --------------------------------------------------------------------------
  # Cells by unit and the SRAM outlines only, with the wires hidden because
  # at this scale they would cover the cells
  save_image -area $area -width $picture_width $picture_file
  puts "picture written to $picture_file"
}

if {[catch draw message]} {
  puts stderr "picture: $message"
  exit 1
}
exit
