# ============================================================================
# update.tcl
# Start database takes on the patched netlist
# ============================================================================

source [file join [file dirname [info script]] eco_common.tcl]

read_libraries $timing_corners
read_db $start_db
set_layout_context
set ::clock_tree_built 1
read_constraints $sdc_file
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# The incremental global routing session is opened before the edit, so that
# it routes every net that the edit changes.
global_route -start_incremental

# Port nets and the scan enable tree are kept from the repairs. The new
# netlist adds loads to some port nets, so the marks are lifted while it is
# taken on and set again on every net that is left.
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept_nets [$net getName]
    $net setDoNotTouch 0
  }
}
if {[info procs take_on_netlist] eq ""} {
  error "update: the layout tool's hooks give no command that takes on a netlist"
}
set changed_nets [take_on_netlist [file join $eco_results target.odb]]
puts "update: $changed_nets nets have other pins"

# The update may hang new loads on an input port's net, which carries the
# same signal as its port buffer's output. They are moved behind the port
# buffer, so that every port still meets a buffer alone.
set moved_loads 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  set port_buffer ""
  foreach pin [$net getITerms] {
    if {[string match BUF* [[[$pin getInst] getMaster] getName]]} {
      set port_buffer [$pin getInst]
    }
  }
  if {$port_buffer eq ""} {
    continue
  }
  set buffered [[$port_buffer findITerm Y] getNet]
  foreach pin [$net getITerms] {
    if {[$pin getInst] ne $port_buffer} {
      $pin disconnect
      $pin connect $buffered
      incr moved_loads
    }
  }
}
puts "update: $moved_loads new loads moved behind port buffers"

foreach name $kept_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}

set new_cells [new_cells]
set masters {}
foreach inst $new_cells {
  dict incr masters [[$inst getMaster] getName]
}
puts "update: [llength $new_cells] new cells: $masters"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# The netlist update puts each new cell near its pins, and legalization
# moves it to the nearest free sites. A new clock gate goes to the middle of
# the registers that it clocks instead, because its output carries the
# branch. The fillers make way and come back after routing.
foreach inst $new_cells {
  if {![matches_any [[$inst getMaster] getName] $clock_gate_masters]} {
    continue
  }
  set xs {}
  set ys {}
  foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$pin getInst] ne $inst} {
      lassign [[$pin getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  puts [format "update: clock gate %s placed amid its %d registers" [$inst getName] [llength $xs]]
}
remove_fillers
legalize_new_cells

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------
# A new clock pin is hung on the leaf net of the nearest start sink behind
# the same clock gate or port, so that it gets that leaf's insertion delay
# and not the branch's root.
set start_sinks {}
foreach inst [read_start_cells] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  dict lappend start_sinks [clock_branch $clock_pin] $clock_pin
}
foreach inst $new_cells {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set branch [clock_branch $clock_pin]
  if {![dict exists $start_sinks $branch]} {
    puts "update: [$inst getName] stays on [[$clock_pin getNet] getName], behind the new gate $branch"
    continue
  }
  lassign [$inst getLocation] x y
  set nearest ""
  foreach sink [dict get $start_sinks $branch] {
    lassign [[$sink getInst] getLocation] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $sink
      set nearest_distance $distance
    }
  }
  set leaf [$nearest getNet]
  $clock_pin connect $leaf
  puts [format "update: %s hangs on %s of %s, %.1f um from %s" [$inst getName] [$leaf getName] \
    $branch [microns $nearest_distance] [[$nearest getInst] getName]]
}

# Clock gates are kept from the repairs, as in the release
foreach inst $new_cells {
  if {[matches_any [[$inst getMaster] getName] $clock_gate_masters]} {
    $inst setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------------
# Leaf buffer of a new clock gate
# ----------------------------------------------------------------------------
# Every gate of the release drives its registers through one clock buffer
# that the tree builder put at their middle. A new gate gets the same: a
# buffer of the tree's kind amid its registers, on nets of the clock's kind
# with the tree's routing rule.
set clock_rule [$block findNonDefaultRule $eco_clock_rule]
if {$clock_rule eq "NULL"} {
  error "update: no routing rule $eco_clock_rule in the start database"
}
set buffer_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
foreach gate $new_cells {
  if {![matches_any [[$gate getMaster] getName] $clock_gate_masters]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach pin [$gated_net getITerms] {
    if {[$pin getInst] ne $gate} {
      lappend sinks $pin
    }
  }
  set name [$gate getName]
  set buffer [odb::dbInst_create $block $buffer_master "${name}_leaf_buffer"]
  set leaf [odb::dbNet_create $block "${name}_leaf"]
  set xs {}
  set ys {}
  foreach pin $sinks {
    lassign [[$pin getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    $pin disconnect
    $pin connect $leaf
  }
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $leaf
  $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  foreach net [list $gated_net $leaf] {
    $net setSigType CLOCK
    $net setNonDefaultRule $clock_rule
  }
  puts "update: $name drives its [llength $sinks] registers through [$buffer getName]"
}
legalize_new_cells

global_route -end_incremental

# The constraints are read again, so that those that match by name reach the
# new registers
read_constraints $sdc_file
estimate_parasitics -global_routing
report_stage update $timing_corners

save_stage update
