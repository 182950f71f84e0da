# ============================================================================
# pins.tcl
# Port sides of the engine
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage pdn
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Sides
# ----------------------------------------------------------------------------
# Every port must fall on exactly one side, so a new port stops the stage
# rather than landing wherever the placer likes.
set sides [dict create north $north_pins south $south_pins west $west_pins]
set port_side [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set matched {}
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend matched $side
        break
      }
    }
  }
  if {[llength $matched] != 1} {
    error "pins: port $name matches sides {$matched}"
  }
  dict lappend port_side [lindex $matched 0] $name
}

# ----------------------------------------------------------------------------
# Positions
# ----------------------------------------------------------------------------
# Every pin keeps the shape and place that the abstract of release 1.2 gives
# it, so that the NPU takes this layout in its place. Release 1.1 placed
# those pins within the sides above, with the stream pins at the middle of
# their edges, and release 1.2 kept them.
source $pin_table_file

set die [$block getDieArea]
set placed [dict create]
foreach {name layer x1 y1 x2 y2} $pin_positions {
  if {[$block findBTerm $name] eq "NULL"} {
    error "pins: the pin table names $name, which is no port"
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]

  if {$y2 >= [microns [$die yMax]]} {
    set side north
  } elseif {$y1 <= [microns [$die yMin]]} {
    set side south
  } elseif {$x1 <= [microns [$die xMin]]} {
    set side west
  } else {
    set side east
  }
  dict set placed $name $side
}

dict for {side names} $port_side {
  foreach name $names {
    if {![dict exists $placed $name]} {
      error "pins: port $name has no place in the pin table"
    }
    if {[dict get $placed $name] ne $side} {
      error "pins: port $name lies on the [dict get $placed $name] edge, not the $side edge"
    }
  }
}
puts "pins: [dict size $placed] pins placed from [file tail $pin_table_file]"

save_stage pins
