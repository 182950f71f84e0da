# ============================================================================
# scan_stitch.tcl
# Scan chains by location and the scan enable tree
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage global_place
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chain domains
# ----------------------------------------------------------------------------
# The setting lists the chains in port order, each with the domains that it
# shifts through. The domains are taken in the order that they first appear.
set chain_domains {}
set domain_order {}
foreach {clocks count} $scan_chains {
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend chain_domains $clocks
  }
  foreach domain $clocks {
    if {$domain ni $domain_order} {
      lappend domain_order $domain
    }
  }
}

set domains [dict create]
foreach domain $domain_order {
  dict set domains $domain {}
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    error "scan_stitch: [$inst getName] is clocked from $root"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $x $y $inst]
}

# ----------------------------------------------------------------------------
# Chain split
# ----------------------------------------------------------------------------
# Each domain is sorted along x, in turn east to west and west to east, so
# that consecutive domains meet at the same end. The sequence is cut into
# chains of equal length, and a chain that spans two domains passes through
# a lockup latch. The split must be the one that the scan ports are
# constrained for, else the stage stops with the split that the flop counts
# give.
set sequence {}
set direction -decreasing
foreach domain $domain_order {
  foreach flop [lsort -integer -index 0 $direction [dict get $domains $domain]] {
    lappend sequence [list $domain {*}$flop]
  }
  set direction [expr {$direction eq "-decreasing" ? "-increasing" : "-decreasing"}]
}

set chain_total [llength $chain_domains]
set total [llength $sequence]
set segments {}
set found {}
for {set chain 0} {$chain < $chain_total} {incr chain} {
  set from [expr {$chain * $total / $chain_total}]
  set to [expr {($chain + 1) * $total / $chain_total - 1}]
  set parts [dict create]
  foreach item [lrange $sequence $from $to] {
    dict lappend parts [lindex $item 0] [lrange $item 1 end]
  }
  lappend segments $parts
  set keys [dict keys $parts]
  if {[llength $found] > 0 && [lindex $found end-1] eq $keys} {
    lset found end [expr {[lindex $found end] + 1}]
  } else {
    lappend found $keys 1
  }
}
set counts [dict map {domain flops} $domains {llength $flops}]
puts [format "scan_stitch: flops %s, %d chains of %d to %d flops, split %s" $counts $chain_total \
  [expr {$total / $chain_total}] [expr {($total + $chain_total - 1) / $chain_total}] $found]
if {$found ne $scan_chains} {
  error "scan_stitch: the flop counts give the split {$found}, the scan ports are constrained for {$scan_chains}"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Each part of a chain is walked in bands that alternate direction.
proc order_by_bands {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign $flop x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key [lindex $flop 2]]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set band [dbu $scan_band_height]
set chains {}
foreach parts $segments {
  set chain {}
  dict for {domain flops} $parts {
    lappend chain $domain [order_by_bands $flops $band]
  }
  lappend chains $chain
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# No chain may end on the first stage of a synchronizer. Where one would, the
# last flop that is not a first stage moves to the end of the chain.
set buffer_cell [[ord::get_db] findMaster $scan_buffer]
set latch_cell [[ord::get_db] findMaster $scan_lockup_latch]
set index 0
foreach chain $chains {
  set flops [lindex $chain end]
  set last [expr {[llength $flops] - 1}]
  for {set position $last} {$position >= 0} {incr position -1} {
    if {![string match $scan_sync_first_stage [[lindex $flops $position] getName]]} {
      break
    }
  }
  if {$position < 0} {
    error "scan_stitch: chain $index ends in a part of only synchronizer first stages"
  }
  if {$position != $last} {
    set end [lindex $flops $position]
    set flops [lreplace $flops $position $position]
    lappend flops $end
    lset chain end $flops
  }

  set previous_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set previous_flop ""
  set part 0
  set described {}
  foreach {domain flops} $chain {
    # The latch takes the launching flop's clock and is placed halfway to
    # the first flop of the next domain.
    if {$previous_flop ne ""} {
      set latch [odb::dbInst_create $block $latch_cell "scan_lockup_${index}_$part"]
      set latch_net [odb::dbNet_create $block "scan_lockup_${index}_${part}_out"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      lassign [$previous_flop getLocation] x1 y1
      lassign [[lindex $flops 0] getLocation] x2 y2
      $latch setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
      $latch setPlacementStatus PLACED
      set previous_net $latch_net
      lappend described "lockup latch [$latch getName]"
    }
    foreach flop $flops {
      [$flop findITerm SI] connect $previous_net
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$flop getName]_scan_out"]
      }
      set previous_net [$output getNet]
    }
    set previous_flop [lindex $flops end]
    lappend described "[llength $flops] flops in $domain"
    incr part
  }

  # The port's old driver (a tie through a buffer) gives way to a buffer
  # from the last flop.
  set scan_out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  if {[llength [$scan_out_net getBTerms]] != 1} {
    error "scan_stitch: scan_out\[$index\] shares its net with another port"
  }
  foreach pin [$scan_out_net getITerms] {
    if {[$pin getIoType] eq "OUTPUT"} {
      set old_driver [$pin getInst]
      $pin disconnect
      remove_dead_cells $old_driver
    }
  }
  set driver [odb::dbInst_create $block $buffer_cell "scan_out_driver_$index"]
  [$driver findITerm A] connect $previous_net
  [$driver findITerm Y] connect $scan_out_net
  lassign [$previous_flop getLocation] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED

  puts "scan_stitch: chain $index, [join $described {, }], ends on [$previous_flop getName]"
  incr index
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# The enable pins are split by location into groups of at most the fanout,
# each under a buffer at its centre, and the buffers again, up to the port.
# The tree is kept from the placement repairs, which would rebuild it for
# the timing of a pin that is constant in functional mode.
proc split_by_location {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
                 [split_by_location [lrange $sorted $half end] $fanout]]
}

# The clock gates' test enables join the tree too, so that no enable pin is
# left on the buffers that synthesis drew, which no later repair times.
set leaf_cell [[ord::get_db] findMaster $scan_tree_buffer]
set trunk_cell [[ord::get_db] findMaster $scan_tree_trunk_buffer]
set loads {}
set old_drivers {}
foreach inst [$block getInsts] {
  set enable_pin [$inst findITerm SE]
  if {$enable_pin eq "NULL"} {
    continue
  }
  if {[$inst findITerm SI] eq "NULL" && ![string match $clock_gate_masters [[$inst getMaster] getName]]} {
    continue
  }
  set old_net [$enable_pin getNet]
  if {$old_net ne "NULL"} {
    foreach pin [$old_net getITerms] {
      if {[$pin isOutputSignal]} {
        lappend old_drivers [$pin getInst]
      }
    }
  }
  lassign [$inst getLocation] x y
  lappend loads [list $x $y $enable_pin]
}
set tree_objects {}
set level 0
while {[llength $loads] > $scan_tree_fanout} {
  set next_loads {}
  set group_index 0
  foreach group [split_by_location $loads $scan_tree_fanout] {
    set name "scan_enable_${level}_$group_index"
    set buffer [odb::dbInst_create $block [expr {$level == 0 ? $leaf_cell : $trunk_cell}] "${name}_buffer"]
    set net [odb::dbNet_create $block $name]
    lappend tree_objects $buffer $net
    [$buffer findITerm Y] connect $net
    set x_sum 0
    set y_sum 0
    foreach load $group {
      lassign $load x y pin
      $pin connect $net
      incr x_sum $x
      incr y_sum $y
    }
    set x [expr {$x_sum / [llength $group]}]
    set y [expr {$y_sum / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next_loads [list $x $y [$buffer findITerm A]]
    incr group_index
  }
  puts "scan_stitch: scan enable level $level, $group_index buffers"
  set loads $next_loads
  incr level
}
set enable_net [[$block findBTerm scan_en] getNet]
foreach load $loads {
  [lindex $load 2] connect $enable_net
}
foreach object $tree_objects {
  $object setDoNotTouch 1
}

# Buffers that drove only enable pins now drive nothing
set removed 0
foreach driver [lsort -unique $old_drivers] {
  if {[string match scan_enable_* [$driver getName]]} {
    continue
  }
  set output_net ""
  foreach pin [$driver getITerms] {
    if {[$pin isOutputSignal]} {
      set output_net [$pin getNet]
    }
  }
  if {$output_net ne "" && $output_net ne "NULL" && [llength [$output_net getITerms]] == 1
      && [llength [$output_net getBTerms]] == 0} {
    remove_dead_cells $driver
    incr removed
  }
}
puts "scan_stitch: $removed old enable buffers removed"

save_stage scan_stitch
