# ============================================================================
# rewire.tcl
# Spare and tie cells rewired on the routed release
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. common.tcl]

# Commands that only the layout tool in use knows come from the rehearsal's
# hooks file
set metal_route_options {}
if {[info exists ::env(METAL_HOOKS)] && $::env(METAL_HOOKS) ne ""} {
  source $::env(METAL_HOOKS)
}
foreach command {special_copy route_violations} {
  if {[info commands $command] eq ""} {
    error "rewire: the hooks file gives no command $command"
  }
}

set start_db  [setting_from_env METAL_START_DB build/layout/final/$design_name.odb]
set plan_file [setting_from_env METAL_PLAN [file join $results_dir plan rewire.tcl]]
set stage_dir [file join $results_dir rewire]
file mkdir $stage_dir

read_libraries
read_db $start_db
set_layout_context
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------
# Every instance, fill and taps included, with its master, place, orientation
# and status
proc cell_table {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend rows [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return [lsort -index 0 $rows]
}

# The wiring of each routed net, entry by entry
proc wire_prints {} {
  set prints [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set print {}
    for {set index 0} {$index < [$wire length]} {incr index} {
      lappend print [$wire getOpcode $index] [$wire getData $index]
    }
    dict set prints [$net getName] $print
  }
  return $prints
}

set start_cells [cell_table]
set start_wires [wire_prints]
puts "rewire: [llength $start_cells] instances and [dict size $start_wires] routed nets at the start"

# The plan names instances as the netlist does, where odb escapes brackets
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

proc plan_pin {name pin} {
  if {![dict exists $::instances $name]} {
    error "rewire: no instance $name in $::start_db"
  }
  set iterm [[dict get $::instances $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "rewire: $name has no pin $pin"
  }
  return $iterm
}

source $plan_file

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# Spare cells, their tie nets and the revision ties are kept from repair by
# dont_touch, which also refuses a change of their pins. It is lifted for the
# change and set again after it.
set kept {}
proc lift_dont_touch {object} {
  if {[$object isDoNotTouch]} {
    lappend ::kept $object
    $object setDoNotTouch 0
  }
}

global_route -start_incremental

set touched [dict create]
foreach connection $metal_connections {
  lassign $connection name pin source_name source_pin
  set iterm [plan_pin $name $pin]
  set source [plan_pin $source_name $source_pin]
  lift_dont_touch [$iterm getInst]
  lift_dont_touch [$source getInst]

  set net [$source getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "metal_[string map {. _ \[ _ \] _} $source_name]_$source_pin"]
    $source connect $net
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lift_dont_touch $old
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  lift_dont_touch $net
  $iterm connect $net
  if {[$iterm getNet] ne $net} {
    error "rewire: $name/$pin did not take the net [$net getName]"
  }
  dict set touched [$net getName] $net
}
puts "rewire: [llength $metal_connections] pins moved, [dict size $touched] nets touched"

foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

foreach object $kept {
  $object setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# The router moves wires of other nets to make way, whatever their wire type
# or dont_touch. Every routed net that the change left alone is therefore
# held as special wiring, which the router takes as fixed, and gets its own
# wiring back once the touched nets are routed.
set held {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set special [special_copy $net]
  $wire detach
  $net setSpecial
  lappend held [list $net $wire $special]
}
puts "rewire: [llength $held] nets held while the touched nets are routed"

set drc_report [file join $stage_dir drc.rpt]
file delete $drc_report
detailed_route -output_drc $drc_report -or_seed $route_seed -verbose 1 {*}$metal_route_options

foreach item $held {
  lassign $item net wire special
  odb::dbSWire_destroy $special
  $net clearSpecial
  $wire attach $net
}

# The count is taken again with every net back on its own wiring
set violations [route_violations $drc_report]
puts "rewire: $violations violations after detailed routing"
if {$violations > 0} {
  error "rewire: $violations violations left, listed in $drc_report"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# No instance may be added, removed, moved, turned or resized, fill and taps
# included, because the rehearsal changes metal and vias only
set final_cells [cell_table]
if {$final_cells ne $start_cells} {
  set rows [dict create]
  foreach row $start_cells {
    dict incr rows $row
  }
  foreach row $final_cells {
    dict incr rows $row -1
  }
  set changed [dict keys [dict filter $rows value {[1-9-]*}]]
  foreach row [lrange $changed 0 9] {
    puts "rewire: instance changed: $row"
  }
  error "rewire: the instances differ from the start ([llength $changed] rows)"
}
puts "rewire: [llength $final_cells] instances, all as at the start"

# Nets whose wiring differs from the start, beyond those the change touched
set final_wires [wire_prints]
set rerouted {}
dict for {name print} $final_wires {
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $print} {
    lappend rerouted $name
  }
}
dict for {name print} $start_wires {
  if {![dict exists $final_wires $name]} {
    lappend rerouted $name
  }
}
set others {}
foreach name [lsort -unique $rerouted] {
  if {![dict exists $touched $name]} {
    lappend others $name
  }
}

set channel [open [file join $stage_dir touched_nets.txt] w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
set channel [open [file join $stage_dir summary.rpt] w]
puts $channel [format "%-24s %d" instances [llength $final_cells]]
puts $channel [format "%-24s %d" pins_moved [llength $metal_connections]]
puts $channel [format "%-24s %d" nets_touched [dict size $touched]]
puts $channel [format "%-24s %d" nets_rerouted [llength [lsort -unique $rerouted]]]
puts $channel [format "%-24s %d" other_nets_rerouted [llength $others]]
puts $channel [format "%-24s %d" router_violations $violations]
close $channel
if {[llength $others] > 0} {
  error "rewire: [llength $others] nets that the change did not touch were rerouted: [lrange $others 0 19]"
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
# The release's final stage starts from the fill stage's database. The
# rehearsal keeps the release's fill, so the rewired database is also
# written there.
save_stage rewire
save_stage fill
