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

set band_bottom [expr {floor(($core_top - $sram_height) / $macro_y_grid) * $macro_y_grid}]
for {set slot 0} {$slot < $sram_slots} {incr slot} {
  set channel_centre [expr {$core_centre + ($slot - ($sram_slots - 1) / 2.0) * $pair_pitch}]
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
# blocked whole.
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

for {set slot 0} {$slot < $sram_slots - 1} {incr slot} {
  set west [[dict get $srams $slot 1] getBBox]
  set east [[dict get $srams [expr {$slot + 1}] 0] getBBox]
  odb::dbBlockage_create $block [$west xMax] [expr {[$west yMin] - $halo}] [$east xMin] [$core yMax]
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
# Tap cells
# ----------------------------------------------------------------------------
# Endcaps are tap cells too, so the short rows of the channels keep their
# taps. Rows left in the gaps between pairs are dropped by their width.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

save_stage macros
