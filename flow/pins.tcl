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

# The stream pins sit at the middle of their edge, above the ingress and
# below the output buffer.
set die [$block getDieArea]
set centre [expr {([microns [$die xMin]] + [microns [$die xMax]]) / 2.0}]
set stream_from [expr {$centre - $stream_pin_span / 2.0}]
set stream_to [expr {$centre + $stream_pin_span / 2.0}]

set_io_pin_constraint -pin_names [dict get $port_side north] -region top:$stream_from-$stream_to
set_io_pin_constraint -pin_names [dict get $port_side south] -region bottom:$stream_from-$stream_to
set_io_pin_constraint -pin_names [dict get $port_side west] -region left:*

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

save_stage pins
