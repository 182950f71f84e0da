# ============================================================================
# common.tcl
# Procedures shared by the layout stages
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count

proc read_libraries {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach liberty $::liberty_files {
    read_liberty $liberty
  }
}

proc set_layout_context {} {
  source $::rc_script
  set_dont_use $::dont_use_cells
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

# Object queries fail while the constraints are read, so that a constraint
# that names nothing stops the stage instead of vanishing with a warning.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::lenient_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::lenient_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "constraints: QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::lenient_$query ::$query
  }
  if {$failed} {
    error $message
  }
}

# Every register and port must be timed
proc check_constrained {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
    error "constraints: unconstrained endpoints or unclocked registers"
  }
}

# Macros must lie inside the core and clear of each other
proc check_macros {insts} {
  set core [[ord::get_db_block] getCoreArea]
  foreach inst $insts {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macros: [$inst getName] lies outside the core"
    }
    foreach other $insts {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros: [$inst getName] overlaps [$other getName]"
      }
    }
  }
}

# A stage starts from the database of the stage before it
proc load_stage {previous} {
  read_libraries
  read_db [file join $::results_dir $previous $::design_name.odb]
  set_layout_context
}

# Once the grid exists, every supply pin of every cell must be on a net of
# its own kind, new cells included.
proc connect_supplies {} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pin [$inst getITerms] {
      set type [[$pin getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {[incr open] <= 10} {
          puts "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not connected"
  }
}

proc save_stage {stage} {
  if {[llength [[ord::get_db_block] getGlobalConnects]] > 0} {
    connect_supplies
  }
  set folder [file join $::results_dir $stage]
  file mkdir $folder
  write_db [file join $folder $::design_name.odb]
  write_def [file join $folder $::design_name.def]
  puts "stage $stage written to $folder"
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc dict_to_options {values} {
  set options {}
  dict for {name value} $values {
    lappend options -$name $value
  }
  return $options
}

# Removes a cell that drives nothing any more, and then its own drivers
# that are left without a load.
proc remove_dead_cells {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL"} {
      set net [$pin getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    }
  }
  set inputs {}
  foreach pin [$inst getITerms] {
    if {[$pin getIoType] eq "INPUT" && [$pin getNet] ne "NULL"} {
      lappend inputs [$pin getNet]
    }
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$pin getIoType] eq "OUTPUT"} {
      $pin disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set driver [[lindex [$net getITerms] 0] getInst]
      remove_dead_cells $driver
    }
  }
}
