# ============================================================================
# place.tcl
# Timing-driven placement, repair and legalization
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage scan_stitch
read_constraints $sdc_file

# With the chains stitched, every register and port is timed
check_constrained

# ----------------------------------------------------------------------------
# Global placement and repair
# ----------------------------------------------------------------------------
global_placement -incremental -timing_driven -routability_driven -density $place_density -random_seed $place_seed

estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer

# Later repairs would move a port's loads back onto the port net, so the
# net between an input port and the buffer that it got is kept as it is.
# The buffer is found by its function, because a timing-critical port can
# get a faster buffer than the one named. Inputs that case analysis holds
# (the scan controls) get no port buffer and stay free for repair, and the
# clock ports are left to the tree.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_sources || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set load_cell [get_lib_cells */[[[[lindex $loads 0] getInst] getMaster] getName]]
  if {[get_property [lindex $load_cell 0] is_buffer]} {
    $net setDoNotTouch 1
  }
}

repair_design

# ----------------------------------------------------------------------------
# Revision ties
# ----------------------------------------------------------------------------
# Each revision bit's tie stays where the placer put it, beside the read
# logic, and its partner of the other polarity is moved next to it, so that
# a change of the bit is a change of metal only. Both are dont_touch from
# the floorplan on.
set partners 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(.*\.u_tie\.g_(high|low))\.u_partner$} [$inst getName] -> prefix]} {
    continue
  }
  set used [[ord::get_db_block] findInst "$prefix.u_used"]
  if {$used eq "NULL"} {
    error "place: [$inst getName] has no tie in use beside it"
  }
  lassign [$used getLocation] x y
  $inst setLocation [expr {$x + [[$used getMaster] getWidth]}] $y
  $inst setPlacementStatus PLACED
  incr partners
}
if {$partners != 8} {
  error "place: $partners revision tie pairs found, 8 expected"
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Placed timing at SS
# ----------------------------------------------------------------------------
set report_dir [file join $results_dir place]
file mkdir $report_dir
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > [file join $report_dir timing_setup.rpt]
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 \
  > [file join $report_dir timing_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $report_dir electrical.rpt]
report_design_area
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min

set stage_slack_report [file join $report_dir stage_slack.rpt]
source [file join [file dirname [info script]] .. scripts stage_slack.tcl]

# ----------------------------------------------------------------------------
# Static IR drop estimate
# ----------------------------------------------------------------------------
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
  }
}
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
set ir_drop {}
foreach net {VDD VSS} {
  set voltage_file [file join $report_dir ir_$net.csv]
  analyze_power_grid -net $net -voltage_file $voltage_file
  set channel [open $voltage_file]
  gets $channel
  set worst 0.0
  while {[gets $channel line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply_voltage - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
  }
  close $channel
  dict set ir_drop $net $worst
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set cells 0
set taps 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set summary [open [file join $report_dir summary.rpt] w]
puts $summary [format "%-22s %.3f x %.3f um" die [microns [$die dx]] [microns [$die dy]]]
puts $summary [format "%-22s %.3f x %.3f um" core [microns [$core dx]] [microns [$core dy]]]
puts $summary [format "%-22s %d" placed_cells $cells]
puts $summary [format "%-22s %d" tap_cells $taps]
puts $summary [format "%-22s %.1f um2" cell_area $cell_area]
puts $summary [format "%-22s %.1f um2" macro_area $macro_area]
puts $summary [format "%-22s %.1f %%" utilization \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $summary [format "%-22s %.1f ps" setup_wns [expr {min(0.0, [sta::worst_slack -max])}]]
puts $summary [format "%-22s %.1f ps" setup_tns [sta::total_negative_slack -max]]
puts $summary [format "%-22s %.1f ps" worst_hold_slack [sta::worst_slack -min]]
foreach net {VDD VSS} {
  set drop [dict get $ir_drop $net]
  puts $summary [format "%-22s %.1f mV (%.2f %%)" ir_drop_$net [expr {1000 * $drop}] \
    [expr {100 * $drop / $supply_voltage}]]
}
close $summary

# The scan enable tree is free again for the clock tree and hold repairs
foreach net [[ord::get_db_block] getNets] {
  if {[string match scan_enable_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_enable_*_buffer [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

save_stage place
