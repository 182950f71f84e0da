# ============================================================================
# target.tcl
# Release netlist with the patch cut in
# ============================================================================

source [file join [file dirname [info script]] eco_common.tcl]

# The release's routed netlist is the base, so that every cone that the
# patch leaves alone keeps its structure, its scan chains and its clock
# tree. The patch brings the new cones, registers and clock gate, and the
# new flops join the chains as scan flops.
read_libraries
read_verilog $release_netlist
link_design $design_name
set block [ord::get_db_block]
set db [ord::get_db]

set scan_map {}
set scan_ports {}
set channel [open [file join $eco_results scan_map.tcl]]
foreach line [split [read $channel] \n] {
  switch -- [lindex $line 0] {
    scan_flop {
      lassign $line kind name source_kind source latches domain x y
      dict set scan_map $name [list $source_kind $source $latches $domain $x $y]
    }
    scan_port {
      dict set scan_ports [lindex $line 1] [lindex $line 2]
    }
  }
}
close $channel

proc expected_place {name} {
  foreach {pattern reference} $::expected_places {
    if {![string match $pattern $name]} {
      continue
    }
    set xs {}
    set ys {}
    dict for {other entry} $::scan_map {
      if {[string match $reference $other]} {
        lappend xs [lindex $entry 4]
        lappend ys [lindex $entry 5]
      }
    }
    if {[llength $xs] == 0} {
      error "target: no register $reference to place $name by"
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  error "target: no expected place for the new cell $name"
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
# Cells of the cones are renamed, because the patched netlist's gate names
# meet the release's. New registers and clock gates keep their RTL names.
# New flops are made scan flops at once.
set new_sequential {}
set scan_enable_pins {}

set cone_names {}

proc eco_cell {name master} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "target: no master $master for $name"
  }
  if {[$cell findMTerm CLK] ne "NULL"} {
    if {[matches_any $master $::scan_swap_masters]} {
      set cell [$::db findMaster $::scan_master]
    }
    dict set ::new_sequential $name 1
    odb::dbInst_create $::block $cell $name
  } else {
    dict set ::cone_names $name 1
    odb::dbInst_create $::block $cell "eco_$name"
  }
}

proc resolve {reference} {
  switch -- [lindex $reference 0] {
    net {
      set name "eco_net_[lindex $reference 1]"
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
      }
      return $net
    }
    pin {
      lassign $reference kind inst_name pin_name
      set inst [$::block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "target: the patch reads $inst_name, which the release lacks"
      }
      set net [[$inst findITerm $pin_name] getNet]
      if {$net eq "NULL"} {
        error "target: $inst_name/$pin_name drives no net in the release"
      }
      return $net
    }
    port {
      # Where a port buffer stands, the new loads hang behind it
      set net [[$::block findBTerm [lindex $reference 1]] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        foreach pin [[[lindex $loads 0] getInst] getITerms] {
          if {[$pin isOutputSignal]} {
            return [$pin getNet]
          }
        }
      }
      return $net
    }
  }
  error "target: unknown reference $reference"
}

proc eco_connect {name pin reference} {
  set inst [$::block findInst [expr {[dict exists $::cone_names $name] ? "eco_$name" : $name}]]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "target: [$inst getName] has no pin $pin"
  }
  if {[lindex $reference 0] eq "scan_enable"} {
    lappend ::scan_enable_pins $iterm
    return
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [resolve $reference]
}

source [file join $eco_results patch.tcl]
puts "target: patch cut in, [dict size $cone_names] cone cells, [dict size $new_sequential] new registers and gates"

# ----------------------------------------------------------------------------
# Scan enable of the new cells
# ----------------------------------------------------------------------------
# Each new flop and gate takes the enable leaf of the nearest scan flop
# whose leaf still has room under the tree's fanout
proc nearest_enable_leaf {x y} {
  set best ""
  dict for {other entry} $::scan_map {
    set net [[[$::block findInst $other] findITerm SE] getNet]
    if {[llength [$net getITerms]] > $::scan_tree_fanout} {
      continue
    }
    lassign $entry source_kind source latches other_domain other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "target: no scan enable leaf has room near ($x, $y)"
  }
  return $best
}

set new_flops {}
dict for {name _} $new_sequential {
  set inst [$block findInst $name]
  if {[$inst findITerm SI] ne "NULL"} {
    lappend new_flops $inst
    lappend scan_enable_pins [$inst findITerm SE]
  }
}
foreach iterm $scan_enable_pins {
  lassign [expected_place [[$iterm getInst] getName]] x y
  $iterm connect [nearest_enable_leaf $x $y]
}

# ----------------------------------------------------------------------------
# New flops in the chains
# ----------------------------------------------------------------------------
# The successor of a flop is the flop or scan output that its output feeds
# in the chain. A new flop goes between a flop and its successor, and the
# successor's scan input moves to the new flop's output.
set successor {}
dict for {name entry} $scan_map {
  lassign $entry source_kind source
  if {$source_kind eq "flop"} {
    dict set successor $source [list flop $name]
  }
}
dict for {port source} $scan_ports {
  dict set successor $source [list port $port]
}

set chain_of {}
dict for {name entry} $scan_map {
  lassign $entry source_kind source
  if {$source_kind eq "port"} {
    set flop $name
    while {1} {
      dict set chain_of $flop $source
      lassign [dict get $successor $flop] next_kind next
      if {$next_kind eq "port"} {
        break
      }
      set flop $next
    }
  }
}

set taken {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops] {
  set name [$inst getName]
  set domain [clock_root [$inst findITerm CLK]]
  lassign [expected_place $name] x y

  set best ""
  set best_distance 0
  dict for {other entry} $scan_map {
    lassign $entry source_kind source latches other_domain other_x other_y
    if {$other_domain ne $domain} {
      continue
    }
    set chain [dict get $chain_of $other]
    if {[dict exists $taken $chain] && [dict get $taken $chain] >= $scan_new_per_chain} {
      continue
    }
    lassign [dict get $successor $other] next_kind next
    if {$next_kind eq "flop" && [lindex [dict get $scan_map $next] 3] ne $domain} {
      continue
    }
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "target: no chain of $domain has room for $name"
  }

  set chain [dict get $chain_of $best]
  dict incr taken $chain
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "${name}_scan_out"]
  }
  [$inst findITerm SI] connect [[[$block findInst $best] findITerm QN] getNet]
  lassign [dict get $successor $best] next_kind next
  if {$next_kind eq "flop"} {
    set scan_in [[$block findInst $next] findITerm SI]
  } else {
    set scan_in [[$block findInst "scan_out_driver_[regsub {.*\[([0-9]+)\]} $next {\1}]"] findITerm A]
  }
  $scan_in disconnect
  $scan_in connect [$output getNet]

  # The new flop stands in the map at its expected place, so that a second
  # new flop there follows it
  dict set successor $name [dict get $successor $best]
  dict set successor $best [list flop $name]
  dict set scan_map $name [list flop $best {} $domain $x $y]
  dict set chain_of $name $chain
  puts [format "target: %s joins the chain from %s after %s, %.1f um from its expected place" \
    $name $chain $best [microns $best_distance]]
}

write_db [file join $eco_results target.odb]
write_verilog [file join $eco_results target.v]
puts "target: written, [llength $new_flops] new flops in the chains"
