# ============================================================================
# macros.tcl
# SRAM band, keep-outs and tap cells
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage floorplan
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAMs by row slot and column phase
# ----------------------------------------------------------------------------
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp $sram_name_pattern [$inst getName] -> slot phase]} {
    error "macros: no slot and phase in the name [$inst getName]"
  }
  if {[dict exists $srams $slot $phase]} {
    error "macros: two SRAMs for slot $slot phase $phase"
  }
  dict set srams $slot $phase $inst
}
for {set slot 0} {$slot < $sram_slots} {incr slot} {
  foreach phase {0 1} {
    if {![dict exists $srams $slot $phase]} {
      error "macros: no SRAM for slot $slot phase $phase"
    }
  }
}
if {[dict size $srams] != $sram_slots} {
  error "macros: SRAMs for [dict size $srams] slots, $sram_slots expected"
}

# ----------------------------------------------------------------------------
# Band along the north edge
# ----------------------------------------------------------------------------
# Each slot is a facing pair: the even phase is mirrored (MY), so that the
# pins of both SRAMs face the channel between them. The pairs are centred on
# the middle of the core, where the input pins enter.
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_centre [expr {($core_left + $core_right) / 2.0}]

set master [[ord::get_db] findMaster $sram_master]
set sram_width [microns [$master getWidth]]
set sram_height [microns [$master getHeight]]
set pair_width [expr {2 * $sram_width + $pair_channel}]
set pair_pitch [expr {$pair_width + $pair_gap}]
set band_width [expr {$sram_slots * $pair_width + ($sram_slots - 1) * $pair_gap}]
if {$band_width > $core_right - $core_left} {
  error "macros: band of [format %.2f $band_width] um does not fit the core"
}

# A band may instead end a margin short of the core's east edge
set band_shift 0.0
if {[info exists band_east_margin]} {
  set band_shift [expr {$core_right - $band_east_margin - ($core_centre + $band_width / 2.0)}]
}

set band_bottom [expr {floor(($core_top - $sram_height) / $macro_y_grid) * $macro_y_grid}]
for {set slot 0} {$slot < $sram_slots} {incr slot} {
  set channel_centre [expr {$core_centre + $band_shift + ($slot - ($sram_slots - 1) / 2.0) * $pair_pitch}]
  set even_x [expr {round(($channel_centre - $pair_channel / 2.0 - $sram_width) / $macro_x_grid) * $macro_x_grid}]
  set odd_x [expr {round(($even_x + $sram_width + $pair_channel) / $macro_x_grid) * $macro_x_grid}]

  set even [dict get $srams $slot 0]
  $even setOrient MY
  $even setLocation [dbu $even_x] [dbu $band_bottom]
  $even setPlacementStatus FIRM

  set odd [dict get $srams $slot 1]
  $odd setOrient R0
  $odd setLocation [dbu $odd_x] [dbu $band_bottom]
  $odd setPlacementStatus FIRM

  puts [format "macros: slot %d at x %.3f (MY) and %.3f (R0), channel %.3f um" \
    $slot $even_x $odd_x [expr {$odd_x - $even_x - $sram_width}]]
}

check_macros [concat {*}[lmap slot [dict values $srams] {dict values $slot}]]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# A halo and a hard placement blockage surround every SRAM. The gaps between
# the backs of two pairs are too narrow for rows with taps, so they are
# blocked whole, where the pairs do not abut.
foreach slot [dict keys $srams] {
  foreach phase {0 1} {
    set inst [dict get $srams $slot $phase]
    set box [$inst getBBox]
    set halo [dbu $macro_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
    odb::dbBlockage_create $block \
      [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {[$box yMin] - $halo}] \
      [expr {min([$box xMax] + $halo, [$core xMax])}] [$core yMax]
  }
}

# Every wire between a pair's channel and the south band passes the
# channel's mouth, so a soft blockage keeps the placer's logic out of the
# lowest rows of each channel.
if {$channel_mouth_depth > 0} {
  foreach slot [dict keys $srams] {
    set even [[dict get $srams $slot 0] getBBox]
    set odd [[dict get $srams $slot 1] getBBox]
    set mouth [odb::dbBlockage_create $block [expr {[$even xMax] + $halo}] [expr {[$even yMin] - $halo}] \
      [expr {[$odd xMin] - $halo}] [expr {[$even yMin] + [dbu $channel_mouth_depth]}]]
    $mouth setSoft
  }
}

for {set slot 0} {$slot < $sram_slots - 1} {incr slot} {
  set west [[dict get $srams $slot 1] getBBox]
  set east [[dict get $srams [expr {$slot + 1}] 0] getBBox]
  if {[$east xMin] > [$west xMax]} {
    odb::dbBlockage_create $block [$west xMax] [expr {[$west yMin] - $halo}] [$east xMin] [$core yMax]
  }
}

# ----------------------------------------------------------------------------
# West end
# ----------------------------------------------------------------------------
# The ring's port registers and its reset synchronizer are held to the strip
# west of the SRAM band, beside their pins. Other cells may share the strip.
# The staging registers are left free, because holding them there too added
# half again to the wire length, on the copy into the active configuration,
# and overflowed global routing.
set west_edge [expr {[[[dict get $srams 0 0] getBBox] xMin] - [dbu $macro_halo]}]
set region [odb::dbRegion_create $block west_end]
odb::dbBox_create $region [$core xMin] [$core yMin] $west_edge [$core yMax]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region west_end]
set members 0
foreach inst [$block getInsts] {
  foreach pattern $west_end_instances {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
      break
    }
  }
}
if {$members == 0} {
  error "macros: no cell matches the west end patterns {$west_end_instances}"
}
puts "macros: $members cells held to the west end"

# ----------------------------------------------------------------------------
# Unit regions
# ----------------------------------------------------------------------------
# Each entry holds a unit to boxes given in fractions of the core, as
# {name {{left bottom right top} ...} register_patterns}. The netlist is flat, so
# a unit is found by its registers' names, and a gate joins the unit when
# every register that its output reaches belongs to that unit alone. The
# placer closes a region to every other cell.
proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
}

set unit_of [dict create]
foreach {name boxes patterns} $unit_regions {
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![sequential $inst]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set unit_of [$inst getName] $name
        break
      }
    }
  }
}

# Walk back from each register through gates, marking every gate and
# register reached with the unit of the register the walk started from
# ("free" for a register of no unit). A gate reached from one unit alone
# joins it. A free register that feeds one unit alone joins it too, which
# brings the unit's configuration and crossbar registers along, and the
# walk is repeated for them.
proc mark_fan_in {inst unit} {
  upvar #0 gate_units gate_units source_units source_units
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set current [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set gate [$driver getInst]
      set key [$gate getName]
      if {[sequential $gate]} {
        if {![dict exists $source_units $key] || $unit ni [dict get $source_units $key]} {
          dict lappend source_units $key $unit
        }
        continue
      }
      if {![dict exists $gate_units $key]} {
        dict set gate_units $key [list $unit]
        lappend pending $gate
      } elseif {$unit ni [dict get $gate_units $key]} {
        dict lappend gate_units $key $unit
        lappend pending $gate
      }
    }
  }
}

for {set pass 0} {$pass < $region_passes} {incr pass} {
  set gate_units [dict create]
  set source_units [dict create]
  foreach inst [$block getInsts] {
    if {![sequential $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set unit [expr {[dict exists $unit_of $name] ? [dict get $unit_of $name] : "free"}]
    mark_fan_in $inst $unit
  }
  if {$pass == $region_passes - 1} {
    break
  }
  set joined 0
  dict for {name units} $source_units {
    if {![dict exists $unit_of $name] && [llength $units] == 1 && $units ne "free"
        && ![[[$block findInst $name] getMaster] isBlock]} {
      dict set unit_of $name $units
      incr joined
    }
  }
  puts "macros: pass $pass, $joined registers join the unit that they feed"
}

foreach {name boxes patterns} $unit_regions {
  set region [odb::dbRegion_create $block $name]
  set box_area 0.0
  foreach fractions $boxes {
    lassign $fractions left bottom right top
    set box_left [expr {[$core xMin] + round($left * [$core dx])}]
    set box_bottom [expr {[$core yMin] + round($bottom * [$core dy])}]
    set box_right [expr {[$core xMin] + round($right * [$core dx])}]
    set box_top [expr {[$core yMin] + round($top * [$core dy])}]
    odb::dbBox_create $region $box_left $box_bottom $box_right $box_top
    set box_area [expr {$box_area + [microns [expr {$box_right - $box_left}]] * [microns [expr {$box_top - $box_bottom}]]}]
  }
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set registers 0
  set gates 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    set key [$inst getName]
    if {[dict exists $unit_of $key] && [dict get $unit_of $key] eq $name} {
      incr registers
    } elseif {[dict exists $gate_units $key] && [dict get $gate_units $key] eq [list $name]} {
      incr gates
    } else {
      continue
    }
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  if {$registers == 0} {
    error "macros: no register matches the region $name patterns {$patterns}"
  }
  puts [format "macros: region %s holds %d registers and %d gates, %.0f um2 in a box of %.0f um2" \
    $name $registers $gates $area $box_area]
}

# ----------------------------------------------------------------------------
# Tap cells
# ----------------------------------------------------------------------------
# Endcaps are tap cells too, so the short rows of the channels keep their
# taps. Rows left in the gaps between pairs are dropped by their width.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

save_stage macros
