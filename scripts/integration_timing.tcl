# ============================================================================
# integration_timing.tcl
# Clock insertion delay and port timing at one corner
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

# One corner a session, so that each corner's own cell views are timed
set corner [setting_from_env TIMING_CORNER ""]
if {$corner ni $report_corners} {
  error "integration timing: TIMING_CORNER is '$corner', not one of $report_corners"
}
set report_file [setting_from_env TIMING_REPORT ""]
if {$report_file eq ""} {
  error "integration timing: TIMING_REPORT names no file"
}

load_stage final [list $corner]
set ::clock_tree_built 1
read_constraints $sdc_file
read_spef [file join $results_dir final $design_name.spef]

set block [ord::get_db_block]
set lines {}

# ----------------------------------------------------------------------------
# Clock insertion delay
# ----------------------------------------------------------------------------
# Rising arrival at a clock pin as {early late}, in ps from the edge at the
# clock port
proc rising_arrival {pin clock} {
  set head "($clock ^) r "
  with_output_to_variable text [list report_arrival -scene $::corner -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "integration timing: no rising arrival of $clock at [get_full_name $pin]"
  }
  return [list $early $late]
}

foreach clock_name {core_clk ring_clk} {
  set clock [get_clocks $clock_name]
  set groups [dict create registers {} sram {}]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "registers"}]
    dict lappend groups $kind [rising_arrival $pin $clock_name]
  }
  dict for {kind arrivals} $groups {
    if {[llength $arrivals] == 0} {
      continue
    }
    # The sink's insertion delay is taken midway between early and late
    set middles [lmap arrival $arrivals {expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}}]
    set earliest [tcl::mathfunc::min {*}[lmap arrival $arrivals {lindex $arrival 0}]]
    set latest [tcl::mathfunc::max {*}[lmap arrival $arrivals {lindex $arrival 1}]]
    lappend lines [format "sink %s %s %s %d %.1f %.1f %.1f %.1f %.1f" $corner $clock_name $kind \
      [llength $middles] [tcl::mathfunc::min {*}$middles] \
      [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}] \
      [tcl::mathfunc::max {*}$middles] $earliest $latest]
  }
}

# Transition at each clock pin from the driving cell of the constraints
foreach clock_name {core_clk ring_clk} {
  set port [get_ports $clock_name]
  lappend lines [format "pin %s %s %.1f" $corner $clock_name [get_property $port slew_max_rise]]
}

# ----------------------------------------------------------------------------
# Port timing
# ----------------------------------------------------------------------------
# Times at the pins, in ps from the clock edge at the clock port. An input
# is accepted from its earliest to its latest time; an output leaves between
# its earliest and latest time.
set port_groups {
  stream_inputs  input  {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast m_axis_tready}
  stream_outputs output {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}
  ring_inputs    input  {ring_in_*}
  ring_outputs   output {ring_out_*}
}

proc port_time {port property} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $port ${property}_$edge]
    if {$value ne "" && abs($value) < 1e20} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    error "integration timing: [get_full_name $port] has no $property"
  }
  return $values
}

proc port_slack {port property} {
  set value [get_property $port $property]
  if {$value eq "" || abs($value) >= 1e20} {
    error "integration timing: [get_full_name $port] has no $property"
  }
  return $value
}

foreach {group direction patterns} $port_groups {
  set ports [get_ports $patterns]
  set setup_slacks {}
  set hold_slacks {}
  set latest {}
  set earliest {}
  foreach port $ports {
    set setup [port_slack $port slack_max]
    set hold [port_slack $port slack_min]
    lappend setup_slacks $setup
    lappend hold_slacks $hold
    set late [tcl::mathfunc::max {*}[port_time $port arrival_max]]
    set early [tcl::mathfunc::min {*}[port_time $port arrival_min]]
    if {$direction eq "input"} {
      lappend latest [expr {$late + $setup}]
      lappend earliest [expr {$early - $hold}]
    } else {
      lappend latest $late
      lappend earliest $early
    }
  }
  # The window of a group holds for every port in it
  if {$direction eq "input"} {
    set from [tcl::mathfunc::max {*}$earliest]
    set to [tcl::mathfunc::min {*}$latest]
  } else {
    set from [tcl::mathfunc::min {*}$earliest]
    set to [tcl::mathfunc::max {*}$latest]
  }
  lappend lines [format "port %s %s %s %d %.1f %.1f %.1f %.1f" $corner $group $direction \
    [llength $ports] [tcl::mathfunc::min {*}$setup_slacks] [tcl::mathfunc::min {*}$hold_slacks] $from $to]
}

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
