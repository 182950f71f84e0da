# ============================================================================
# scan_stitch.tcl
# Scan chains by location and the scan enable tree
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage global_place
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------
# Scan flops are the cells with a scan input. A flop belongs to the clock port that its clock pin traces back to, through
# buffers, inverters and the CLK pin of clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      error "scan_stitch: clock pin [[$iterm getInst] getName]/CLK is not connected"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set cell [$driver getInst]
    set inputs {}
    foreach pin [$cell getITerms] {
      if {[$pin getIoType] eq "INPUT" && [$pin getSigType] eq "SIGNAL"} {
        lappend inputs $pin
      }
    }
    set clock_input [$cell findITerm CLK]
    if {$clock_input ne "NULL"} {
      set net [$clock_input getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      error "scan_stitch: clock of [[$iterm getInst] getName] passes through [$cell getName]"
    }
  }
  error "scan_stitch: clock of [[$iterm getInst] getName] does not reach a port"
}

set domains [dict create]
foreach domain [dict keys $scan_chains] {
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
# Chain balance
# ----------------------------------------------------------------------------
# The split of chains between the domains is fixed by the scan port
# constraints. The balance that it gives is printed beside that of the best
# split. A balance over the target is left for the floorplan check to fail,
# so that the rest of the flow can still be run.
proc chain_balance {counts split} {
  set longest 0
  set shortest inf
  foreach domain [dict keys $split] {
    set flops [dict get $counts $domain]
    set chains [dict get $split $domain]
    set longest [expr {max($longest, ($flops + $chains - 1) / $chains)}]
    set shortest [expr {min($shortest, $flops / $chains)}]
  }
  return [expr {double($longest - $shortest) / $longest}]
}

set counts [dict map {domain flops} $domains {llength $flops}]
set chain_total [tcl::mathop::+ {*}[dict values $scan_chains]]
lassign [dict keys $scan_chains] first_domain second_domain
set best_split {}
set best_balance inf
for {set first 1} {$first < $chain_total} {incr first} {
  set split [dict create $first_domain $first $second_domain [expr {$chain_total - $first}]]
  set balance [chain_balance $counts $split]
  if {$balance < $best_balance} {
    set best_balance $balance
    set best_split $split
  }
}
set balance [chain_balance $counts $scan_chains]
puts [format "scan_stitch: flops %s, chains %s differ by %.1f %% (best split %s, %.1f %%)" \
  $counts $scan_chains [expr {100 * $balance}] $best_split [expr {100 * $best_balance}]]
if {$balance > $scan_chain_balance} {
  puts [format "scan_stitch: chains differ by %.1f %%, over the target of %.1f %%" \
    [expr {100 * $balance}] [expr {100 * $scan_chain_balance}]]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Each domain is cut into vertical stripes of equal flop count, and each
# stripe is walked in bands that alternate direction.
proc order_stripe {flops band} {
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

set chains {}
set band [dbu $scan_band_height]
foreach domain [dict keys $scan_chains] {
  set flops [lsort -integer -index 0 [dict get $domains $domain]]
  set count [dict get $scan_chains $domain]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set from [expr {$chain * $total / $count}]
    set to [expr {($chain + 1) * $total / $count - 1}]
    lappend chains [list $domain [order_stripe [lrange $flops $from $to] $band]]
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# No chain may end on the first stage of a synchronizer. Where one would, the
# last flop that is not a first stage moves to the end of the chain.
set buffer_cell [[ord::get_db] findMaster $scan_buffer]
set index 0
foreach chain $chains {
  lassign $chain domain flops
  set last [expr {[llength $flops] - 1}]
  for {set position $last} {$position >= 0} {incr position -1} {
    if {![string match $scan_sync_first_stage [[lindex $flops $position] getName]]} {
      break
    }
  }
  if {$position < 0} {
    error "scan_stitch: chain $index holds only synchronizer first stages"
  }
  if {$position != $last} {
    set end [lindex $flops $position]
    set flops [lreplace $flops $position $position]
    lappend flops $end
  }

  set scan_in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set previous_net $scan_in_net
  foreach flop $flops {
    [$flop findITerm SI] connect $previous_net
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName]_scan_out"]
    }
    set previous_net [$output getNet]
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
  lassign [[lindex $flops end] getLocation] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED

  puts "scan_stitch: chain $index in $domain, [llength $flops] flops, ends on [[lindex $flops end] getName]"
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
set tree_cell [[ord::get_db] findMaster $scan_tree_buffer]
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
    set buffer [odb::dbInst_create $block $tree_cell "${name}_buffer"]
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
