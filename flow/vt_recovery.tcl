# ============================================================================
# vt_recovery.tcl
# Threshold voltage recovery on the routed design
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# Every flavour of a cell has the same footprint and pins, so a swap keeps
# each route and the database stays routed without a new detailed route.
load_stage eco $report_corners
set ::clock_tree_built 1
read_constraints $sdc_file
keep_scan_enable_tree

set block [ord::get_db_block]
set report_dir [file join $results_dir vt_recovery]
file mkdir $report_dir
set routed_spef [file join $report_dir routed.spef]
routed_parasitics $routed_spef

# ----------------------------------------------------------------------------
# Figures of the design
# ----------------------------------------------------------------------------
# Leakage without the SRAMs, in mW. The power report takes the SDC's
# default activity, which serves for leakage alone.
proc cell_leakage {corner file} {
  report_power -corner $corner -digits 6 > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s} $text -> total]
      || ![regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)\s} $text -> macros]} {
    error "vt_recovery: no leakage in $file"
  }
  return [expr {($total - $macros) * 1e3}]
}

# Cells by the flavour suffix of their master
proc flavour_counts {} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [regexp {_([A-Z]+)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

proc electrical_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
        + [sta::max_fanout_violation_count]}
}

proc design_state {stage} {
  set state [dict create flavours [flavour_counts] electrical [electrical_violations]]
  foreach corner $::report_corners {
    dict set state setup_$corner [worst_slack -max -corner $corner]
    dict set state hold_$corner [worst_slack -min -corner $corner]
  }
  foreach corner $::vt_leakage_corners {
    dict set state leakage_$corner \
      [cell_leakage $corner [file join $::report_dir power_${stage}_$corner.rpt]]
  }
  return $state
}

report_stage vt_recovery/before_swaps $report_corners
set before [design_state before]

# ----------------------------------------------------------------------------
# Timing floors
# ----------------------------------------------------------------------------
# The margin holds at every end while it holds at the worst one. Where the
# routed repairs left an end under the margin or a hold end under the goal,
# the stage's own worst slack is the floor instead.
set setup_floor [expr {min($vt_setup_margin, [dict get $before setup_SS])}]
set hold_floor $vt_hold_goal
foreach corner $report_corners {
  set hold_floor [expr {min($hold_floor, [dict get $before hold_$corner])}]
}

proc timing_kept {} {
  expr {[worst_slack -max] >= $::setup_floor && [worst_slack -min] >= $::hold_floor}
}

# ----------------------------------------------------------------------------
# Cells that keep their flavour
# ----------------------------------------------------------------------------
# The core clock's port delays count from a reference register that each
# session picks afresh from the clock arrivals, and swapped flops move those
# arrivals. A new pick took 6 ps from the path to scan_out[0], so the cells
# on the core clock's port paths keep their flavour. The ring ports' paths
# have nanoseconds to spare.
set port_cells [dict create]
foreach port [all_inputs -no_clocks] {
  set path [lindex [find_timing_paths -from $port] 0]
  set clock [expr {$path eq "" ? "" : [get_property $path startpoint_clock]}]
  if {$clock ne "" && [get_full_name $clock] eq $core_clock} {
    foreach cell [get_fanout -from $port -flat -only_cells -trace_arcs enabled] {
      set inst [$block findInst [get_full_name $cell]]
      if {$inst ne "NULL"} {
        dict set port_cells [$inst getName] 1
      }
    }
  }
}
foreach port [all_outputs] {
  set path [lindex [find_timing_paths -to $port] 0]
  set clock [expr {$path eq "" ? "" : [get_property $path endpoint_clock]}]
  if {$clock ne "" && [get_full_name $clock] eq $core_clock} {
    foreach cell [get_fanin -to $port -flat -only_cells -trace_arcs enabled] {
      set inst [$block findInst [get_full_name $cell]]
      if {$inst ne "NULL"} {
        dict set port_cells [$inst getName] 1
      }
    }
  }
}
puts "vt_recovery: [dict size $port_cells] cells on the core clock's port paths"

# Clock tree cells are found by the clock nets that they drive
proc kept {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch]
      || [dict exists $::port_cells [$inst getName]]} {
    return 1
  }
  foreach pattern [concat $::vt_keep_masters $::clock_gate_masters] {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  foreach pattern $::vt_keep_cells {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
        && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Same size and the same shapes on every pin
proc same_footprint {first second} {
  if {[$first getWidth] != [$second getWidth] || [$first getHeight] != [$second getHeight]
      || [llength [$first getMTerms]] != [llength [$second getMTerms]]} {
    return 0
  }
  foreach mterm [$first getMTerms] {
    set other [$second findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set shapes {}
    foreach mpins [list [$mterm getMPins] [$other getMPins]] {
      set boxes {}
      foreach mpin $mpins {
        foreach box [$mpin getGeometry] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      lappend shapes [lsort $boxes]
    }
    if {[lindex $shapes 0] ne [lindex $shapes 1]} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Timing of a cell
# ----------------------------------------------------------------------------
# Signal pins, inputs first and outputs second
proc cell_pins {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin
    } else {
      lappend inputs $pin
    }
  }
  return [list $inputs $outputs]
}

# The worst setup slack through the cell, and its delay from the latest
# input arrival to the latest output arrival, which is never more than the
# delay of its slowest arc
proc cell_timing {pins} {
  lassign $pins inputs outputs
  set slack Inf
  set latest_input 0.0
  set latest_output 0.0
  foreach pin $inputs {
    set slack [expr {min($slack, [get_property $pin slack_max])}]
    set latest_input [expr {max($latest_input, [get_property $pin arrival_max])}]
  }
  foreach pin $outputs {
    set slack [expr {min($slack, [get_property $pin slack_max])}]
    set latest_output [expr {max($latest_output, [get_property $pin arrival_max])}]
  }
  return [list $slack [expr {max(0.0, $latest_output - $latest_input)}]]
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------
# A group of swaps stays if the timing check after it passes. Otherwise it
# is taken back and its halves are tried in turn, down to single cells.
proc swap_group {group kind} {
  foreach swap $group {
    lassign $swap inst original target
    $inst swapMaster $target
  }
  if {[timing_kept]} {
    foreach swap $group {
      lappend ::accepted [list {*}$swap $kind]
    }
    return 1
  }
  foreach swap $group {
    lassign $swap inst original target
    $inst swapMaster $original
  }
  if {[llength $group] == 1} {
    dict incr ::refused $kind
    return 0
  }
  set half [expr {[llength $group] / 2}]
  swap_group [lrange $group 0 [expr {$half - 1}]] $kind
  swap_group [lrange $group $half end] $kind
  return 0
}

# One step of flavour at a time. Cells are tried in rounds, those with the
# most slack over the margin for their delay first, and only while that
# slack is above the least slowdown of a step. Groups grow while they pass
# and shrink when they fail, so cells near the margin are tried alone.
# Each round reads the slacks again, so cells whose paths the swaps before
# them used up drop out untried.
set swaps [dict create]
set refused [dict create]
set budget_refused [dict create]
set accepted {}
set footprints [dict create]
foreach {from to} $vt_steps {
  set kind ${from}_to_$to
  dict set swaps $kind 0
  dict set refused $kind 0
  dict set budget_refused $kind 0

  set pending {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_$from $name] || [kept $inst]} {
      continue
    }
    set target [[ord::get_db] findMaster [regsub "_$from\$" $name _$to]]
    if {$target eq "NULL"} {
      continue
    }
    if {![dict exists $footprints $name]} {
      dict set footprints $name [same_footprint [$inst getMaster] $target]
    }
    if {[dict get $footprints $name]} {
      lappend pending [list $inst [$inst getMaster] $target [cell_pins $inst]]
    }
  }

  set size 1
  while {[llength $pending] > 0} {
    set ranked {}
    foreach swap $pending {
      lassign [cell_timing [lindex $swap 3]] slack delay
      set headroom [expr {($slack - $vt_setup_margin) / max($delay, 1.0)}]
      if {$headroom > $vt_least_slowdown} {
        lappend ranked [list $headroom {*}$swap]
      }
    }
    set ranked [lsort -real -decreasing -index 0 $ranked]
    set round [lrange $ranked 0 [expr {$vt_round_size - 1}]]
    set pending {}
    foreach candidate [lrange $ranked $vt_round_size end] {
      lappend pending [lrange $candidate 1 end]
    }

    for {set first 0} {$first < [llength $round]} {incr first $size} {
      set group {}
      foreach candidate [lrange $round $first [expr {$first + $size - 1}]] {
        lappend group [lrange $candidate 1 3]
      }
      if {[swap_group $group $kind]} {
        set size [expr {min(2 * $size, $vt_group_size)}]
      } else {
        set size [expr {max($size / 2, 1)}]
      }
    }
  }
}
puts "vt_recovery: [llength [lsearch -all [dict values $footprints] 0]] of [dict size $footprints]\
  masters have no twin of the same footprint"

# ----------------------------------------------------------------------------
# Swaps on the final port budgets
# ----------------------------------------------------------------------------
# The final session reads the constraints before any parasitics, so it
# picks the port budgets' reference register on a design without wires.
# The swaps are therefore judged again on the constraints read over a copy
# of the routed SPEF without capacitance or resistance, which times as a
# design without wires, and then on the routed SPEF read back.
#
# This is done once the rounds are over. Budgets and parasitics read anew
# between the rounds moved setup slacks by about 0.1 fs against the
# incremental timing, and rounds at the setup margin then made other swaps.
set unwired_spef [file join $report_dir unwired.spef]
set routed [open $routed_spef]
set unwired [open $unwired_spef w]
set parasitics 0
while {[gets $routed line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    regsub {\s+\S+\s*$} $line { 0} line
  } elseif {$line in {*CAP *RES}} {
    set parasitics 1
  } elseif {$line in {*CONN *END}} {
    set parasitics 0
  }
  if {!$parasitics} {
    puts $unwired $line
  }
}
close $routed
close $unwired

proc read_final_budgets {} {
  read_spef $::unwired_spef
  read_constraints $::sdc_file
  read_spef $::routed_spef
}

# Judges a group of swaps that is in place, each with the master it took
# the place of. A group that fails is taken back and its halves are judged
# in turn, down to single swaps.
proc judge_swaps {group} {
  read_final_budgets
  if {[timing_kept]} {
    foreach swap $group {
      lassign $swap inst prior target kind
      dict incr ::swaps $kind
      lappend ::swapped [list [$inst getName] [$prior getName] [$target getName]]
    }
    return 1
  }
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  foreach swap [lreverse $group] {
    lassign $swap inst prior target kind
    $inst swapMaster $prior
  }
  if {[llength $group] == 1} {
    dict incr ::budget_refused $kind
    puts [format "vt_recovery: %s stays %s, as %s it left setup %.1f ps and hold %.1f ps" \
      [$inst getName] [$prior getName] [$target getName] $setup $hold]
    return 0
  }
  puts [format "vt_recovery: %d swaps left setup %.1f ps and hold %.1f ps, judged by halves" \
    [llength $group] $setup $hold]
  set half [expr {[llength $group] / 2}]
  foreach part [list [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]] {
    set applied {}
    foreach swap $part {
      lassign $swap inst prior target kind
      lappend applied [list $inst [$inst getMaster] $target $kind]
      $inst swapMaster $target
    }
    judge_swaps $applied
  }
  return 0
}

# A group after a refused one starts inside it, so a swap can stand twice
set unique [dict create]
foreach swap $accepted {
  dict set unique [lrange $swap 0 2] $swap
}
set accepted [dict values $unique]

set swapped {}
puts [format "vt_recovery: %d swaps, setup %.1f ps and hold %.1f ps on the stage's own port budgets" \
  [llength $accepted] [worst_slack -max] [worst_slack -min]]
if {![judge_swaps $accepted]} {
  read_final_budgets
}
puts [format "vt_recovery: %d swaps, setup %.1f ps and hold %.1f ps on the final port budgets" \
  [llength $swapped] [worst_slack -max] [worst_slack -min]]
dict for {kind count} $swaps {
  puts "vt_recovery: $kind, $count swaps, [dict get $refused $kind] refused,\
    [dict get $budget_refused $kind] refused on the final port budgets"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set after [design_state after]
if {![timing_kept]} {
  error [format "vt_recovery: worst setup %.1f ps or hold %.1f ps under the floors of %.1f and %.1f ps" \
    [worst_slack -max] [worst_slack -min] $setup_floor $hold_floor]
}
if {[dict get $after electrical] > [dict get $before electrical]} {
  error "vt_recovery: slew, capacitance or fanout violations rose from\
    [dict get $before electrical] to [dict get $after electrical]"
}

# The routes are untouched, so the router's own check must stay clean
set drc_report [file join $report_dir drc.rpt]
file delete $drc_report
detailed_route -check_only -output_drc $drc_report -verbose 0
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "vt_recovery: $violations router violations after the swaps, listed in $drc_report"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_stage vt_recovery $report_corners
set channel [open [file join $report_dir summary.rpt] a]
puts $channel [format "%-24s %.1f ps" setup_floor $setup_floor]
puts $channel [format "%-24s %.1f ps" hold_floor $hold_floor]
dict for {kind count} $swaps {
  puts $channel [format "%-24s %d" swaps_$kind $count]
  puts $channel [format "%-24s %d" refused_$kind [dict get $refused $kind]]
  puts $channel [format "%-24s %d" budget_refused_$kind [dict get $budget_refused $kind]]
}
foreach state_name {before after} {
  set state [set $state_name]
  set flavours [dict get $state flavours]
  foreach flavour [lsort [dict keys $flavours]] {
    puts $channel [format "%-24s %d" ${flavour}_cells_$state_name [dict get $flavours $flavour]]
  }
  foreach corner $report_corners {
    puts $channel [format "%-24s %.1f ps" setup_${corner}_$state_name [dict get $state setup_$corner]]
    puts $channel [format "%-24s %.1f ps" hold_${corner}_$state_name [dict get $state hold_$corner]]
  }
  foreach corner $vt_leakage_corners {
    puts $channel [format "%-24s %.4f mW" leakage_${corner}_$state_name [dict get $state leakage_$corner]]
  }
  puts $channel [format "%-24s %d" electrical_$state_name [dict get $state electrical]]
}
puts $channel [format "%-24s %d" router_violations $violations]
close $channel

set channel [open [file join $report_dir swaps.rpt] w]
puts $channel [format "%-64s %-24s %s" cell from to]
foreach swap $swapped {
  puts $channel [format "%-64s %-24s %s" {*}$swap]
}
close $channel

save_stage vt_recovery
