# ============================================================================
# common.tcl
# Procedures shared by the layout stages
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

# Options that only the layout tool in use knows come from its hooks file
set hold_repair_options {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

set_thread_count $thread_count

# With no corners named, the session times the slow corner alone
proc read_libraries {{corners {}}} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  if {[llength $corners] == 0} {
    foreach liberty $::liberty_files {
      read_liberty $liberty
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach liberty [corner_liberty_files $corner] {
      read_liberty -corner $corner $liberty
    }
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
proc load_stage {previous {corners {}}} {
  read_libraries $corners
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

# ----------------------------------------------------------------------------
# Clock domain of a register
# ----------------------------------------------------------------------------
# A flop belongs to the clock port that its clock pin traces back to,
# through buffers, inverters and the CLK pin of clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      error "clock pin [[$iterm getInst] getName]/CLK is not connected"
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
      error "clock of [[$iterm getInst] getName] passes through [$cell getName]"
    }
  }
  error "clock of [[$iterm getInst] getName] does not reach a port"
}

# ----------------------------------------------------------------------------
# Stage reports
# ----------------------------------------------------------------------------
# Cells are counted without taps and fillers, and utilization counts
# cells, taps and macros over the core, as in the sign-off placement check.
proc design_figures {} {
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  return [dict create cells $cells cell_area $cell_area macro_area $macro_area \
    utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
}

# The D pins of the registers of each named pipeline stage, found by the
# stage prefix of the register's own name
proc stage_endpoints {prefixes} {
  set pins {}
  foreach cell [all_registers -cells] {
    set base [lindex [split [lindex [split [string map {\\ {}} [get_full_name $cell]] /] end] .] end]
    foreach prefix $prefixes {
      if {[string match "${prefix}_*" $base]} {
        lappend pins {*}[get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
        break
      }
    }
  }
  if {[llength $pins] == 0} {
    error "no register of the stages $prefixes"
  }
  return $pins
}

# Setup and hold repair. The middle stages of the pipeline are given a
# period shorter by stage_repair_margin for the repair alone, so that they
# end with about the slack of the window and output stages. Hold is
# repaired to hold_margin unless the stage gives its own margin and options.
proc repair_stages {{hold_margin ""} {hold_options {}}} {
  if {$hold_margin eq ""} {
    set hold_margin $::hold_margin
  }
  set period [get_property [get_clocks $::core_clock] period]
  set pins [stage_endpoints $::stage_repair_stages]
  set_max_delay [expr {$period - $::stage_repair_margin}] -to $pins
  repair_timing -setup_margin $::setup_margin -hold_margin $hold_margin {*}$hold_options
  unset_path_exceptions -to $pins
}

proc report_stage {stage corners} {
  set folder [file join $::results_dir $stage]
  file mkdir $folder
  set figures [design_figures]
  set lines {}
  lappend lines [format "%-24s %d" placed_cells [dict get $figures cells]]
  lappend lines [format "%-24s %.1f um2" cell_area [dict get $figures cell_area]]
  lappend lines [format "%-24s %.1f %%" utilization [dict get $figures utilization]]
  foreach corner $corners {
    foreach side {max min} check {setup hold} {
      lappend lines [format "%-24s %.1f ps" ${check}_worst_slack_$corner [worst_slack -$side -corner $corner]]
      lappend lines [format "%-24s %.1f ps" ${check}_tns_$corner [total_negative_slack -$side -corner $corner]]
    }
    report_checks -path_delay max -corner $corner -group_path_count 5 -sort_by_slack \
      -fields {slew cap fanout} -digits 1 > [file join $folder timing_setup_$corner.rpt]
    report_checks -path_delay min -corner $corner -group_path_count 5 -sort_by_slack \
      -digits 1 > [file join $folder timing_hold_$corner.rpt]
  }
  report_clock_skew -digits 1 > [file join $folder clock_skew.rpt]
  report_clock_latency -digits 1 > [file join $folder clock_latency.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $folder electrical.rpt]

  uplevel #0 [list set stage_slack_report [file join $folder stage_slack.rpt]]
  uplevel #0 [list source [file join $::flow_dir .. scripts stage_slack.tcl]]

  set channel [open [file join $folder summary.rpt] w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# The rising arrival at a clock pin, midway between early and late, as the
# port budgets take it
proc clock_arrival_at {pin clock corner} {
  set head "($clock ^) r "
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising arrival of $clock at [get_full_name $pin] in $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# The clock gate that a clock pin sits behind, or the port that clocks it
proc clock_branch {iterm} {
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return "undriven [$net getName]"
    }
    foreach pattern $::clock_gate_masters {
      if {[string match $pattern [[$driver getMaster] getName]]} {
        return [$driver getName]
      }
    }
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    if {[llength $inputs] != 1} {
      return [$driver getName]
    }
    set net [lindex $inputs 0]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Arrivals of every branch of each clock, the SRAMs and the port registers
# against the mean of all registers. Returns the worst distance of an SRAM
# and of a port register from that mean.
proc report_clock_sinks {file corners} {
  set block [ord::get_db_block]
  set port_cells [concat \
    [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
  set port_registers [dict create]
  foreach cell $port_cells {
    dict set port_registers [get_full_name $cell] 1
  }

  set lines [list [format "%-8s %-10s %-56s %6s %8s %8s %8s" \
    corner clock branch sinks min mean max]]
  set worst [dict create sram 0.0 port 0.0]
  foreach clock [get_clocks *] {
    set clock_name [get_name $clock]
    set sinks {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set inst [$block findInst [get_full_name [$pin instance]]]
      if {[[$inst getMaster] isBlock]} {
        set branch "SRAM"
      } else {
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set branch [clock_branch $iterm]
      }
      lappend sinks [list $pin $branch [get_full_name [$pin instance]]]
    }
    foreach corner $corners {
      set arrivals [dict create]
      set registers {}
      set timed {}
      foreach sink $sinks {
        lassign $sink pin branch name
        set arrival [clock_arrival_at $pin $clock_name $corner]
        lappend timed [list $branch $name $arrival]
        dict lappend arrivals $branch $arrival
        if {$branch ne "SRAM"} {
          lappend registers $arrival
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
      dict for {branch values} $arrivals {
        lappend lines [format "%-8s %-10s %-56s %6d %8.1f %8.1f %8.1f" $corner $clock_name $branch \
          [llength $values] [tcl::mathfunc::min {*}$values] \
          [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
      }
      foreach sink $timed {
        lassign $sink branch name arrival
        set offset [expr {abs($arrival - $mean)}]
        if {$branch eq "SRAM"} {
          dict set worst sram [expr {max([dict get $worst sram], $offset)}]
        } elseif {[dict exists $port_registers $name]} {
          dict set worst port [expr {max([dict get $worst port], $offset)}]
        }
      }
      lappend lines [format "%-8s %-10s %-56s %6d %8s %8.1f" $corner $clock_name "all registers" \
        [llength $registers] "" $mean]
    }
  }
  lappend lines [format "SRAM clock pins lie up to %.1f ps from the mean register arrival" [dict get $worst sram]]
  lappend lines [format "port registers lie up to %.1f ps from the mean register arrival" [dict get $worst port]]
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  return $worst
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# scan_en is held by case analysis in every mode, so no repair sees a
# reason to keep its buffer tree and timing repair takes most of it out.
# The tree's buffers and nets are therefore marked dont_touch from the
# clock tree on.
proc keep_scan_enable_tree {} {
  set block [ord::get_db_block]
  set buffers 0
  foreach inst [$block getInsts] {
    if {[string match scan_enable_*_buffer [$inst getName]]} {
      $inst setDoNotTouch 1
      incr buffers
    }
  }
  foreach net [$block getNets] {
    if {[string match scan_enable_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  if {$buffers == 0} {
    error "no scan enable tree to keep"
  }
  puts "scan enable tree of $buffers buffers kept"
}

# Total length of the signal and clock wires, in microns
proc routed_wire_length {} {
  set length 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      set length [expr {$length + [[$net getWire] getLength]}]
    }
  }
  return [microns $length]
}

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------
# The routed design is extracted, timing repair runs with the given options,
# and detailed routing mends the nets that the incremental session touched.
# Hold is then read again on a fresh extraction, and the stage stops if a
# corner stays under the floor. Reports go to the stage's folder.
proc routed_parasitics {file} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $file
  read_spef $file
}

proc repair_routed {stage repair_options floor} {
  set folder [file join $::results_dir $stage]
  file mkdir $folder

  routed_parasitics [file join $folder before.spef]
  set before {}
  foreach corner $::timing_corners {
    lappend before $corner [worst_slack -min -corner $corner]
  }
  report_stage $stage/before_repair $::timing_corners

  remove_fillers
  global_route -start_incremental
  repair_timing {*}$repair_options
  detailed_placement
  check_placement -verbose
  global_route -end_incremental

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
