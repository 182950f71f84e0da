# ============================================================================
# stage_slack.tcl
# Worst setup slack of each pipeline stage
# ============================================================================

# Sourced into a timing session with the design, constraints and parasitics
# loaded. Writes to $stage_slack_report if that is set, and always prints.

set stage_prefixes {win prod sum rq1 rq2 out}
set stage_spread_limit 140.0

proc register_base_name {full_name} {
  set name [string map {\\ {}} $full_name]
  set name [lindex [split $name /] end]
  return [lindex [split $name .] end]
}

# ----------------------------------------------------------------------------
# Endpoints by stage
# ----------------------------------------------------------------------------
# Only the D pin counts. Scan pins are timed in the same mode but belong to
# no pipeline stage.
set stage_pins [dict create]
foreach prefix $stage_prefixes {
  dict set stage_pins $prefix {}
}
foreach cell [all_registers -cells] {
  set base [register_base_name [get_full_name $cell]]
  foreach prefix $stage_prefixes {
    if {[string match "${prefix}_*" $base]} {
      foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "D"} {
          dict lappend stage_pins $prefix $pin
        }
      }
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Worst slack per stage
# ----------------------------------------------------------------------------
set lines [list [format "%-6s %10s %14s  %s" stage endpoints "slack (ps)" "worst endpoint"]]
set missing {}
set slacks {}
foreach prefix $stage_prefixes {
  set worst ""
  set worst_pin ""
  set timed 0
  foreach pin [dict get $stage_pins $prefix] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      continue
    }
    incr timed
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  if {$timed == 0} {
    lappend missing $prefix
    lappend lines [format "%-6s %10d %14s  %s" $prefix 0 - "no timed endpoint"]
    continue
  }
  lappend slacks $worst
  lappend lines [format "%-6s %10d %14.1f  %s" $prefix $timed $worst $worst_pin]
}

if {[llength $slacks] > 0} {
  set spread [expr {[tcl::mathfunc::max {*}$slacks] - [tcl::mathfunc::min {*}$slacks]}]
  lappend lines [format "spread %.1f ps over %d stages (limit %.0f ps)" \
    $spread [llength $slacks] $stage_spread_limit]
}

set text [join $lines \n]
puts $text
if {[info exists stage_slack_report]} {
  set channel [open $stage_slack_report w]
  puts $channel $text
  close $channel
}

if {[llength $missing] > 0} {
  error "stage_slack: no timed endpoint in stage [join $missing {, }]"
}
