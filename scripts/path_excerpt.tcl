# ============================================================================
# path_excerpt.tcl
# Worst path of each stage and port group
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------
# One corner and one mode a session. Setup is read at SS and hold at FF.
set corner        [setting_from_env EXCERPT_CORNER ""]
set mode          [setting_from_env EXCERPT_MODE ""]
set excerpt_sdc   [setting_from_env EXCERPT_SDC ""]
set excerpt_spef  [setting_from_env EXCERPT_SPEF ""]
set excerpt_table [setting_from_env EXCERPT_TABLE ""]
set liberty_dir   [setting_from_env EXCERPT_LIBERTY ""]

set checks {SS max FF min}
if {![dict exists $checks $corner]} {
  error "path_excerpt: EXCERPT_CORNER is '$corner', not one of [dict keys $checks]"
}
if {$mode ni {func shift}} {
  error "path_excerpt: EXCERPT_MODE is '$mode', not func or shift"
}
foreach {name file} [list EXCERPT_SDC $excerpt_sdc EXCERPT_SPEF $excerpt_spef] {
  if {![file readable $file]} {
    error "path_excerpt: $name '$file' cannot be read"
  }
}
if {$excerpt_table eq ""} {
  error "path_excerpt: EXCERPT_TABLE names no file"
}
file delete $excerpt_table
set path_delay [dict get $checks $corner]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Libraries with a copy in EXCERPT_LIBERTY are read from there, and there
# must be such copies of the sequential cells.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set copies 0
foreach liberty [corner_liberty_files $corner] {
  set copy [file join $liberty_dir [file tail $liberty]]
  if {[file readable $copy]} {
    set liberty $copy
    incr copies
  }
  read_liberty $liberty
}
if {$copies == 0} {
  error "path_excerpt: no library copies in EXCERPT_LIBERTY '$liberty_dir'"
}

# The parasitics come before the constraints, because the port delays are
# placed at the mean clock arrival that the constraints measure as they are
# read
read_def [file join $results_dir final $design_name.def]
read_spef $excerpt_spef
set ::clock_tree_built 1
read_constraints $excerpt_sdc

# A net left without parasitics would be timed as a bare pin load. Outputs
# that drive nothing (unused adder carries) have no wire to extract.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> driver_count]} {
  error "path_excerpt: no annotation count in\n$annotation"
}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net in {"" NULL}} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
      || [llength [get_ports -quiet -of_objects $net]] > 0} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  error "path_excerpt: [llength $unannotated] loaded drivers have no parasitics\
    from $excerpt_spef, such as [lrange $unannotated 0 4]"
}

# ----------------------------------------------------------------------------
# Stage slack
# ----------------------------------------------------------------------------
# The setup session also writes each stage's worst slack on these
# parasitics, for the stage spread check of the signed-off database
if {$corner eq "SS" && $mode eq "func"} {
  set stage_slack_report [file join [file dirname $excerpt_table] stage_slack.rpt]
  file delete $stage_slack_report
  source [file join [file dirname [info script]] stage_slack.tcl]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# Each group is a label and the find_timing_paths options that select it.
# Stage endpoints are the D pins of the registers named after the stage.
proc stage_data_pins {prefix} {
  set pins {}
  foreach cell [all_registers -cells] {
    set base [lindex [split [string map {\\ {}} [get_full_name $cell]] /.] end]
    if {[string match "${prefix}_*" $base]} {
      foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "D"} {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}

proc ports_of {pattern direction} {
  return [get_ports -quiet $pattern -filter "direction == $direction"]
}

set groups {}
if {$mode eq "func"} {
  foreach stage {win prod sum rq1 rq2 out} {
    lappend groups $stage [list -to [stage_data_pins $stage]]
  }
  lappend groups "s_axis in"  [list -from [ports_of s_axis_* input]]
  lappend groups "s_axis out" [list -to   [ports_of s_axis_* output]]
  lappend groups "m_axis in"  [list -from [ports_of m_axis_* input]]
  lappend groups "m_axis out" [list -to   [ports_of m_axis_* output]]
  lappend groups "ring in"    [list -from [ports_of ring_in_* input]]
  lappend groups "ring out"   [list -to   [ports_of ring_out_* output]]
} else {
  set scan_data_pins {}
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] eq "SI"} {
      lappend scan_data_pins $pin
    }
  }
  lappend groups "scan in"    [list -from [ports_of scan_in* input]]
  lappend groups "scan out"   [list -to   [ports_of scan_out* output]]
  lappend groups "scan chain" [list -from [all_registers -clock_pins] -to $scan_data_pins]
  lappend groups "scan enable" [list -from [get_ports scan_en]]
}
lappend groups "all" {}

# ----------------------------------------------------------------------------
# Worst path of each group
# ----------------------------------------------------------------------------
# The path is reported again with its input pins, from the launching clock
# pin or the input port on. Arcs that end on a cell output are logic, and
# arcs that end on a cell input or an output port are wire, both derated as
# timed. The port's own driver model and external delay are counted in
# neither. A new path search frees the path ends of the one before, so only
# pins and figures are passed on.
proc path_figures {start_pin end_pin found_slack path_delay} {
  if {[get_property $start_pin is_port]} {
    set start_option -from
  } else {
    set start_option -through
  }
  with_output_to_variable report [list report_checks -path_delay $path_delay \
    $start_option $start_pin -to $end_pin -format full -fields {input_pin} -digits 3]

  set logic 0.0
  set wire 0.0
  set start_arrival ""
  set slack ""
  set pin_line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\(([^)]+)\)\s*$}
  foreach line [split $report \n] {
    if {[regexp {data arrival time} $line]} {
      break
    }
    if {![regexp $pin_line $line -> delay arrival name cell]} {
      continue
    }
    if {$start_arrival eq ""} {
      set start_arrival $arrival
    } elseif {$cell ni {in out} && [get_property [get_pins $name] direction] eq "output"} {
      set logic [expr {$logic + $delay}]
    } else {
      set wire [expr {$wire + $delay}]
    }
    set last_arrival $arrival
  }
  regexp {(-?[0-9.]+)\s+slack \(} $report -> slack

  # The report must be the path that was found
  if {$start_arrival eq "" || $slack eq "" || abs($slack - $found_slack) > 0.01} {
    error "path_excerpt: report of the path to [get_full_name $end_pin] does not match\
      its slack of $found_slack ps:\n$report"
  }
  if {abs($last_arrival - $start_arrival - $logic - $wire) > 0.01} {
    error "path_excerpt: arcs of the path to [get_full_name $end_pin] do not add up:\n$report"
  }
  return [list [get_full_name $start_pin] [get_full_name $end_pin] $logic $wire $found_slack]
}

set rows {}
set missing {}
foreach {label options} $groups {
  set empty 0
  foreach {option objects} $options {
    if {[llength $objects] == 0} {
      set empty 1
    }
  }
  set worst ""
  if {!$empty} {
    foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count 1 \
                        -endpoint_path_count 1 {*}$options] {
      set slack [get_property $path_end slack]
      if {[string is double -strict $slack] && abs($slack) < 1e20
          && ($worst eq "" || $slack < [lindex $worst 2])} {
        set worst [list [get_property $path_end startpoint] [get_property $path_end endpoint] $slack]
      }
    }
  }
  if {$worst eq ""} {
    lappend missing $label
    puts [format "%-10s no constrained path" $label]
    continue
  }
  set row [linsert [path_figures {*}$worst $path_delay] 0 $label]
  lappend rows $row
  puts [format "%-10s %-60s %-60s %8.1f %8.1f %8.1f" {*}$row]
}

if {[llength $missing] > 0} {
  error "path_excerpt: no constrained path in group [join $missing {, }]"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set check_name [expr {$path_delay eq "max" ? "setup" : "hold"}]
set cells [list [list Group Start End "Logic (ps)" "Wire (ps)" "Slack (ps)"]]
foreach row $rows {
  lassign $row label start end logic wire slack
  lappend cells [list $label "``$start``" "``$end``" \
    [format %.1f $logic] [format %.1f $wire] [format %+.1f $slack]]
}
set widths {}
foreach column {0 1 2 3 4 5} {
  set width 0
  foreach line $cells {
    set width [expr {max($width, [string length [lindex $line $column]])}]
  }
  lappend widths $width
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]

proc table_line {line widths} {
  set fields {}
  foreach field $line width $widths column {0 1 2 3 4 5} {
    if {$column < 3} {
      lappend fields [format "%-*s" $width $field]
    } else {
      lappend fields [format "%*s" $width $field]
    }
  }
  return [string trimright [join $fields "  "]]
}

set lines [list "The worst $check_name paths at $corner in $mode mode are given below." ""]
lappend lines $rule [table_line [lindex $cells 0] $widths] $rule
foreach line [lrange $cells 1 end] {
  lappend lines [table_line $line $widths]
}
lappend lines $rule ""

set channel [open $excerpt_table w]
puts $channel [join $lines \n]
close $channel
puts "path excerpt written to $excerpt_table"
