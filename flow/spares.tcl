# ============================================================================
# spares.tcl
# Spare cell groups placed ahead of the standard cells
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage scan_swap
read_constraints $sdc_file
set block [ord::get_db_block]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set report_dir [file join $results_dir spares]
file mkdir $report_dir

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------
# It only shows where each clock domain's registers lie, and is undone
# below. It is not timing driven, because that repairs the netlist.
global_placement -routability_driven -density $place_density -random_seed $place_seed

set registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [clock_root [$inst findITerm CLK]] [$inst getName]]
}
set roots [lsort -unique [lmap register $registers {lindex $register 2}]]

set channel [open [file join $report_dir registers.csv] w]
puts $channel "instance,x_um,y_um,domain"
foreach register $registers {
  lassign $register x y root name
  puts $channel [format "%s,%.2f,%.2f,%s" $name [microns $x] [microns $y] $root]
}
close $channel

# ----------------------------------------------------------------------------
# Standard-cell area
# ----------------------------------------------------------------------------
# Sampled on every row at a fixed step, outside the placement blockages that
# surround the SRAMs
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc blocked {x1 y1 x2 y2} {
  foreach box $::blockages {
    lassign $box left bottom right top
    if {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom} {
      return 1
    }
  }
  return 0
}

set sample_step [dbu $spare_sample_step]
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$box dy]]
}
set row_ys [lsort -integer [dict keys $segments]]

set samples {}
for {set index 0} {$index < [llength $row_ys]} {incr index $spare_sample_rows} {
  set row_y [lindex $row_ys $index]
  foreach segment [dict get $segments $row_y] {
    lassign $segment left right orient height
    set y [expr {$row_y + $height / 2}]
    for {set x $left} {$x < $right} {incr x $sample_step} {
      if {![blocked $x $row_y [expr {$x + 1}] [expr {$row_y + $height}]]} {
        lappend samples [list $x $y]
      }
    }
  }
}
puts "spares: [llength $samples] sample points of the standard-cell area"

# ----------------------------------------------------------------------------
# Group sites
# ----------------------------------------------------------------------------
# A regular grid over the core, each point moved to the nearest sample of
# the standard-cell area
set core [$block getCoreArea]
set column_pitch [expr {double([$core dx]) / $spare_columns}]
set row_pitch [expr {double([$core dy]) / $spare_rows}]

proc nearest_sample {x y} {
  set best ""
  set best_distance Inf
  foreach sample $::samples {
    lassign $sample sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$distance < $best_distance} {
      set best $sample
      set best_distance $distance
    }
  }
  return $best
}

set sites {}
for {set grid_row 0} {$grid_row < $spare_rows} {incr grid_row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * $column_pitch}]
    set y [expr {[$core yMin] + ($grid_row + 0.5) * $row_pitch}]
    lappend sites [nearest_sample $x $y]
  }
}

# ----------------------------------------------------------------------------
# Domains of each group
# ----------------------------------------------------------------------------
# Every group holds flops of each clock domain. The registers of both
# domains mix along the south edge, and they move by up to about 10 um
# between this placement and the placed design, so a group with the flops of
# one domain left registers of the other beyond reach. The domain held by
# most of the registers nearest the site comes first.
set reach [dbu $spare_reach]
set domains {}
foreach site $sites {
  lassign $site x y
  set by_distance {}
  foreach register $registers {
    lassign $register rx ry root
    lappend by_distance [list [expr {hypot($rx - $x, $ry - $y)}] $root]
  }
  set votes [dict create]
  foreach root $roots {
    dict set votes $root 0
  }
  foreach item [lrange [lsort -real -index 0 $by_distance] 0 [expr {$spare_domain_registers - 1}]] {
    dict incr votes [lindex $item 1]
  }
  lappend domains [lsort -command [list apply {{votes a b} {
    expr {[dict get $votes $b] - [dict get $votes $a]}
  }} $votes] $roots]
}

# ----------------------------------------------------------------------------
# Undo the first placement
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus NONE
  }
}

# ----------------------------------------------------------------------------
# Group cells
# ----------------------------------------------------------------------------
# The cells of a group fill the free sites of the site's row outward from
# the site, then of the rows above and below it in turn. Sites taken by taps
# or by other groups are skipped.
set occupied [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc row_index_at {y} {
  set index 0
  foreach row_y $::row_ys {
    lassign [lindex [dict get $::segments $row_y] 0] left right orient height
    if {$row_y <= $y && $y < $row_y + $height} {
      return $index
    }
    incr index
  }
  error "spares: no row at y $y"
}

proc free_span {row_y segment x width} {
  lassign $segment left right orient height
  if {$x < $left || $x + $width > $right || [blocked $x $row_y [expr {$x + $width}] [expr {$row_y + $height}]]} {
    return 0
  }
  if {[dict exists $::occupied $row_y]} {
    foreach span [dict get $::occupied $row_y] {
      lassign $span x1 x2
      if {$x < $x2 && $x + $width > $x1} {
        return 0
      }
    }
  }
  return 1
}

# Searches the rows near the site for the free position closest to it
proc place_spare {inst site} {
  lassign $site x y
  set width [[$inst getMaster] getWidth]
  set site_width [dbu $::site_width]
  set gap [expr {$::spare_gap_sites * $site_width}]
  set center_row [row_index_at $y]
  set best ""
  set best_distance Inf
  for {set offset -$::spare_row_span} {$offset <= $::spare_row_span} {incr offset} {
    set index [expr {$center_row + $offset}]
    if {$index < 0 || $index >= [llength $::row_ys]} {
      continue
    }
    set row_y [lindex $::row_ys $index]
    foreach segment [dict get $::segments $row_y] {
      set left [lindex $segment 0]
      set start [expr {$left + (($x - $left) / $site_width) * $site_width}]
      for {set step 0} {$step * $site_width <= [dbu $::spare_group_width]} {incr step} {
        foreach candidate [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
          set distance [expr {hypot($candidate - $x, $row_y - $y)}]
          if {$distance < $best_distance
              && [free_span $row_y $segment [expr {$candidate - $gap}] [expr {$width + 2 * $gap}]]} {
            set best [list $candidate $row_y [lindex $segment 2]]
            set best_distance $distance
          }
        }
      }
    }
  }
  if {$best eq ""} {
    error "spares: no room for [$inst getName] near ([microns $x], [microns $y])"
  }
  lassign $best px row_y orient
  $inst setOrient $orient
  $inst setLocation $px $row_y
  $inst setPlacementStatus FIRM
  dict lappend ::occupied $row_y [list [expr {$px - $gap}] [expr {$px + $width + $gap}]]
}

set flop_master [[ord::get_db] findMaster $spare_flop]
set tie_master [[ord::get_db] findMaster $spare_tie]
set report [open [file join $report_dir groups.rpt] w]
puts $report [format "%-6s %9s %9s  %-9s  %s" group x_um y_um domain cells]
set spare_cells 0
set spare_points {}
set group 0
foreach site $sites domain $domains {
  set prefix [format "spare_g%02d" $group]
  set tie [odb::dbInst_create $block $tie_master "${prefix}_tie"]
  set tie_net [odb::dbNet_create $block "${prefix}_tied"]
  [$tie findITerm L] connect $tie_net
  place_spare $tie $site
  set members 1

  # Flops take their domain's clock port, so the tree reaches them as
  # leaves. Scan input, output and enable are left to the stitching.
  set flop_index 0
  foreach root $domain {
    set clock_net [[$block findBTerm $root] getNet]
    for {set index 0} {$index < $spare_flops} {incr index} {
      set flop [odb::dbInst_create $block $flop_master "${prefix}_flop$flop_index"]
      [$flop findITerm CLK] connect $clock_net
      [$flop findITerm D] connect $tie_net
      place_spare $flop $site
      set box [$flop getBBox]
      lappend spare_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        $root]
      incr flop_index
      incr members
    }
  }

  # Gates have every input tied and their outputs open
  foreach {master_name count} $spare_gates {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    set kind [string tolower [lindex [split $master_name _] 0]]
    for {set index 0} {$index < $count} {incr index} {
      set gate [odb::dbInst_create $block $master "${prefix}_${kind}_$index"]
      foreach pin [$gate getITerms] {
        if {[$pin isInputSignal]} {
          $pin connect $tie_net
        }
      }
      $gate setDoNotTouch 1
      place_spare $gate $site
      incr members
    }
  }
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1

  lassign $site x y
  puts $report [format "%-6d %9.2f %9.2f  %-9s  %d" $group [microns $x] [microns $y] [lindex $domain 0] $members]
  incr spare_cells $members
  incr group
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
# Every sample of the standard-cell area must lie within the reach of some
# group's outline
set group_boxes [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_g([0-9]+)_} [$inst getName] -> number]} {
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    if {[dict exists $group_boxes $number]} {
      lassign [dict get $group_boxes $number] left bottom right top
      set x1 [expr {min($x1, $left)}]
      set y1 [expr {min($y1, $bottom)}]
      set x2 [expr {max($x2, $right)}]
      set y2 [expr {max($y2, $top)}]
    }
    dict set group_boxes $number [list $x1 $y1 $x2 $y2]
  }
}
set worst 0.0
set worst_sample ""
foreach sample $samples {
  lassign $sample sx sy
  set nearest Inf
  foreach box [dict values $group_boxes] {
    lassign $box x1 y1 x2 y2
    set dx [expr {max($x1 - $sx, 0, $sx - $x2)}]
    set dy [expr {max($y1 - $sy, 0, $sy - $y2)}]
    set nearest [expr {min($nearest, hypot($dx, $dy))}]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_sample $sample
  }
}
set worst [microns $worst]
puts $report [format "\n%d groups, %d spare cells, farthest point of the standard-cell area %.1f um from a group (limit %.1f um)" \
  $group $spare_cells $worst $spare_reach]

# Registers of each domain beyond the reach of every spare flop of their
# domain, measured between cell centres
set far_registers 0
puts $report ""
foreach root $roots {
  set beyond 0
  set total 0
  set farthest 0.0
  foreach register $registers {
    lassign $register x y register_root
    if {$register_root ne $root} {
      continue
    }
    incr total
    set nearest Inf
    foreach point $spare_points {
      lassign $point px py point_root
      if {$point_root eq $root} {
        set nearest [expr {min($nearest, hypot($px - $x, $py - $y))}]
      }
    }
    set farthest [expr {max($farthest, $nearest)}]
    if {$nearest > $reach} {
      incr beyond
    }
  }
  incr far_registers $beyond
  puts $report [format "%s: %d of %d registers beyond %.0f um of a spare flop of their domain, farthest %.1f um" \
    $root $beyond $total $spare_reach [microns $farthest]]
}
close $report
puts [format "spares: %d groups, %d cells, farthest point %.1f um from a group" $group $spare_cells $worst]
if {$worst > $spare_reach} {
  lassign $worst_sample sx sy
  error [format "spares: the point (%.2f, %.2f) is %.1f um from the nearest group, over %.1f um" \
    [microns $sx] [microns $sy] $worst $spare_reach]
}
if {$far_registers > 0} {
  error [format "spares: %d registers lie beyond %.1f um of a spare flop of their domain" $far_registers $spare_reach]
}

save_stage spares
