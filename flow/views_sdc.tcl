# ============================================================================
# views_sdc.tcl
# Stand-alone constraints of one mode at one corner
# ============================================================================

# Runs in OpenSTA, the sign-off's timer, on the final netlist and SPEF

source [file join [file dirname [info script]] settings.tcl]

set corner  [setting_from_env VIEW_CORNER ""]
set mode    [setting_from_env VIEW_MODE ""]
set step    [setting_from_env VIEW_STEP ""]
set sdc_in  [setting_from_env VIEW_SDC ""]
set sdc_out [setting_from_env VIEW_SDC_OUT ""]
set figures [setting_from_env VIEW_FIGURES ""]

set mode_titles {func "Functional mode" shift "Scan shift mode"}
if {$corner ni $report_corners || ![dict exists $mode_titles $mode] || $step ni {write read}
    || $sdc_in eq "" || $figures eq "" || ($step eq "write" && $sdc_out eq "")} {
  error "views_sdc: set VIEW_CORNER, VIEW_MODE, VIEW_STEP (write or read), VIEW_SDC,\
    VIEW_FIGURES and, to write, VIEW_SDC_OUT"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach liberty [corner_liberty_files $corner] {
  read_liberty $liberty
}
read_verilog [file join $results_dir final $design_name.v]
link_design $design_name
read_spef [file join $results_dir final $design_name.spef]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
if {$step eq "read"} {
  set channel [open $sdc_in]
  set text [read $channel]
  close $channel
  foreach {pattern what} {{(?n)^\s*source\s} "sources a file" {-reference_pin} "names a reference pin"} {
    if {[regexp $pattern $text]} {
      error "views_sdc: [file tail $sdc_in] $what, so it does not stand alone"
    }
  }
  read_sdc $sdc_in
} else {
  set ::clock_tree_built 1
  source $sdc_in
}

# ----------------------------------------------------------------------------
# Port delays resolved
# ----------------------------------------------------------------------------
# The project's port delays count from a reference register's clock pin.
# The timer takes the late arrival there for -max and the early one for
# -min, with no reconvergence credit, so each delay becomes that arrival
# plus the delay at an input and the delay minus that arrival at an output.
if {$step eq "write"} {
  set raw_sdc $sdc_out.raw
  write_sdc -no_timestamp -digits 4 $raw_sdc
  set channel [open $raw_sdc]
  set raw_lines [split [read $channel] \n]
  close $channel
  file delete $raw_sdc

  set pattern {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*\])$}
  set lines {}
  set resolved 0
  foreach line $raw_lines {
    if {[regexp {^\s*source\s} $line]} {
      error "views_sdc: the written constraints source a file: $line"
    }
    if {![string match *-reference_pin* $line]} {
      lappend lines $line
      continue
    }
    if {![regexp $pattern $line -> command delay options reference ports]} {
      error "views_sdc: cannot resolve '$line'"
    }
    set sides {}
    foreach flag [regexp -all -inline {\-[a-z_]+} $options] {
      if {$flag in {-min -max}} {
        lappend sides [string range $flag 1 end]
      } elseif {$flag ni {-clock -add_delay}} {
        error "views_sdc: option $flag in '$line' is not resolved"
      }
    }
    if {[llength $sides] == 0} {
      set sides {min max}
    }
    regsub -all { -(min|max)} $options "" options

    set pin [get_pins $reference]
    foreach side $sides {
      set arrival [get_property $pin arrival_${side}_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "views_sdc: no clock arrival at $reference"
      }
      set number [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
      lappend lines [format "%s %.4f %s -%s %s" $command $number $options $side $ports]
      incr resolved
    }
  }
  if {$resolved == 0} {
    error "views_sdc: no port delay with a reference pin was found"
  }

  # The banner takes the place of the writer's title block
  set start [lsearch -exact $lines "current_design $design_name"]
  if {$start < 0} {
    error "views_sdc: the written constraints name no design"
  }
  set rule [string repeat = 76]
  set channel [open $sdc_out w]
  puts $channel "# $rule\n# [file tail $sdc_out]"
  puts $channel "# [dict get $mode_titles $mode] constraints at $corner, stand-alone\n# $rule\n"
  puts $channel [join [lrange $lines $start end] \n]
  close $channel
  puts "views_sdc: $resolved port delays resolved into $sdc_out"
}

# ----------------------------------------------------------------------------
# Slack figures
# ----------------------------------------------------------------------------
# Worst setup and hold slack over all paths, from inputs and to outputs
set measured [dict create]
foreach side {max min} {
  dict set measured all_$side [worst_slack -$side]
  foreach {name filter} [list from_inputs [list -from [all_inputs -no_clocks]] to_outputs [list -to [all_outputs]]] {
    set ends [find_timing_paths -path_delay $side {*}$filter -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      error "views_sdc: no $side path $name"
    }
    dict set measured ${name}_$side [get_property [lindex $ends 0] slack]
  }
}

if {$step eq "write"} {
  set channel [open $figures w]
  dict for {name value} $measured {
    puts $channel [format "%-18s %.3f" $name $value]
  }
  close $channel
  puts "views_sdc: slack figures kept in $figures"
} else {
  set channel [open $figures]
  set expected [dict create]
  foreach line [split [string trim [read $channel]] \n] {
    if {[scan $line "%s %f" name value] != 2} {
      error "views_sdc: unreadable line '$line' in $figures"
    }
    dict set expected $name $value
  }
  close $channel

  set differing 0
  dict for {name value} $measured {
    if {![dict exists $expected $name]} {
      error "views_sdc: $figures has no figure $name"
    }
    set written [dict get $expected $name]
    set verdict [expr {abs($value - $written) <= 0.01 ? "same" : "DIFFERENT"}]
    if {$verdict ne "same"} {
      incr differing
    }
    puts [format "views_sdc: %-18s %10.3f ps alone, %10.3f ps with the project's constraints, %s" \
      $name $value $written $verdict]
  }
  if {$differing > 0} {
    error "views_sdc: [file tail $sdc_in] gives $differing slack figures that differ from the project's constraints"
  }
  puts "views_sdc: [file tail $sdc_in] reads back alone with the same slacks"
}
