# ============================================================================
# eco_common.tcl
# Settings and procedures of the functional ECO stages
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. common.tcl]

# Commands that only the layout tool in use knows come from its ECO hooks
if {[info exists ::env(ECO_HOOKS)] && $::env(ECO_HOOKS) ne ""} {
  source $::env(ECO_HOOKS)
}

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
# The start is the routed database of the release. The ECO's stages write
# under their own results folder.
set start_db        [setting_from_env ECO_START_DB build/layout/final/$design_name.odb]
set patched_netlist [setting_from_env ECO_NETLIST build/eco/synth/$design_name.v]
set eco_results     $results_dir

# ----------------------------------------------------------------------------
# Changed logic
# ----------------------------------------------------------------------------
# The patch changes the inputs of these registers of the release: the
# result bytes reach the output buffer's data registers, and the ring's read
# answer reaches the packet stage. Their input cones, and those of every new
# register and clock gate, are taken from the patched netlist. Every other
# register keeps the cone that the release built, so that its paths stay as
# they were signed off. The equivalence proof of the ECO's netlist fails if
# a register is missing here.
set changed_registers {
  u_output_buffer.g_assembly*.out_assembly*
  u_output_buffer.g_entry*.out_entry_data*
  u_output_buffer.out_head_data*
  u_ring_node.ring_out_data*
  u_ring_node.ring_out_kind*
}
set release_netlist [setting_from_env ECO_RELEASE_NETLIST build/layout/final/$design_name.v]

# ----------------------------------------------------------------------------
# Scan of the new flops
# ----------------------------------------------------------------------------
# A new clock gate's leaf buffer is routed by the clock tree's rule
set eco_clock_rule        CTS_NDR_0

set scan_hop_masters      {BUF* HB*}
set scan_inverter_masters {INV*}
set scan_out_driver       $scan_buffer

# A new register is expected next to the register of the same unit and role
# that the release already has. It joins the chain of its own clock domain
# after the nearest flop there. A chain takes at most sixteen new flops,
# which keeps the chains within 6% of each other.
set scan_new_per_chain 16
set expected_places {
  {u_ring_node.*}     {u_ring_node.staging_zero_point*}
  {u_config_active.*} {u_config_active.active_zero_point*}
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The port that clocks a pin, through buffers and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      error "clock pin [[$iterm getInst] getName] is not connected"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set cell [$driver getInst]
    set clock_input [$cell findITerm CLK]
    if {$clock_input ne "NULL"} {
      set net [$clock_input getNet]
      continue
    }
    set inputs {}
    foreach pin [$cell getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      error "clock of [[$iterm getInst] getName] passes through [$cell getName]"
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "clock of [[$iterm getInst] getName] does not reach a port"
}

# ----------------------------------------------------------------------------
# Start cells
# ----------------------------------------------------------------------------
# The names of the start database's cells are kept in a file, so that every
# ECO stage can hold them where they are while its own cells move.
proc start_cells_file {} {
  return [file join $::eco_results start_cells.txt]
}

proc write_start_cells {} {
  set channel [open [start_cells_file] w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
  close $channel
}

# With -unchanged, only the start cells that keep their master and place
proc read_start_cells {{which all}} {
  set channel [open [start_cells_file]]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set cells {}
  set block [ord::get_db_block]
  foreach line $lines {
    lassign $line name master x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    if {$which eq "-unchanged" && ([[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y])} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

# Start cells are locked around each step that may move cells, so that only
# the ECO's own cells and the start cells that it resized find places
proc lock_start_cells {lock} {
  if {$lock} {
    set ::locked_cells {}
    foreach inst [read_start_cells -unchanged] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend ::locked_cells $inst
        $inst setPlacementStatus LOCKED
      }
    }
  } else {
    foreach inst $::locked_cells {
      $inst setPlacementStatus PLACED
    }
    set ::locked_cells {}
  }
}
set locked_cells {}

proc legalize_new_cells {} {
  lock_start_cells 1
  detailed_placement
  lock_start_cells 0
  check_placement -verbose
}

# Timing repair may size and buffer the ECO's own cells and nets only. Start
# cells are kept from it, so none of them is resized or removed.
proc keep_start_cells {keep} {
  foreach inst [read_start_cells] {
    if {$keep} {
      if {[$inst isDoNotTouch]} {
        dict set ::kept_before [$inst getName] 1
      }
      $inst setDoNotTouch 1
    } elseif {![dict exists $::kept_before [$inst getName]]} {
      $inst setDoNotTouch 0
    }
  }
}
set kept_before {}

proc new_cells {} {
  set start {}
  foreach inst [read_start_cells] {
    dict set start [$inst getName] 1
  }
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $start [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
      lappend cells $inst
    }
  }
  return $cells
}

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------
# As the release's routed repair, with the start cells kept and locked, so
# that only the ECO's own cells and the buffers that this repair adds move.
proc repair_routed_eco {stage repair_options floor} {
  set folder [file join $::eco_results $stage]
  file mkdir $folder

  routed_parasitics [file join $folder before.spef]
  set before {}
  foreach corner $::timing_corners {
    lappend before $corner [worst_slack -min -corner $corner]
  }
  report_stage $stage/before_repair $::timing_corners

  remove_fillers
  keep_start_cells 1
  lock_start_cells 1
  global_route -start_incremental
  repair_timing {*}$repair_options
  lock_start_cells 0
  legalize_new_cells
  global_route -end_incremental
  keep_start_cells 0

  set drc_report [file join $folder drc.rpt]
  file delete $drc_report
  detailed_route -output_drc $drc_report -or_seed $::route_seed -verbose 1
  set violations [detailed_route_num_drvs]
  puts "$stage: $violations violations after detailed routing"
  if {$violations > 0} {
    error "$stage: $violations violations left, listed in $drc_report"
  }

  filler_placement $::fill_cells
  check_placement -verbose

  routed_parasitics [file join $folder after.spef]
  report_stage $stage $::timing_corners
  set channel [open [file join $folder summary.rpt] a]
  puts $channel [format "%-24s %d" router_violations $violations]
  puts $channel [format "%-24s %.0f um" wire_length [routed_wire_length]]
  foreach {corner slack} $before {
    puts $channel [format "%-24s %.1f ps" hold_before_repair_$corner $slack]
  }
  close $channel

  foreach corner $::timing_corners {
    set slack [worst_slack -min -corner $corner]
    if {$slack < $floor} {
      error [format "%s: worst hold slack at %s is %.1f ps after repair, under %.1f ps" \
        $stage $corner $slack $floor]
    }
  }
}
