# ============================================================================
# flow_faults.tcl
# Faulty inputs that the layout stages must refuse
# ============================================================================

source [file join [file dirname [info script]] .. .. flow common.tcl]

load_stage place
set block [ord::get_db_block]
set work [file join $results_dir faults]
file mkdir $work
set passed 0
set failed 0

proc expect {name outcome script} {
  set refused [catch {uplevel #0 $script} message]
  if {($outcome eq "refused") == $refused} {
    puts "PASS $name: [expr {$refused ? $message : {accepted}}]"
    incr ::passed
  } else {
    puts "FAIL $name: [expr {$refused ? $message : {accepted}}]"
    incr ::failed
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
expect constraints_clean accepted {read_constraints $sdc_file}
expect constrained_clean accepted {check_constrained}

set bad_sdc [file join $work names_nothing.sdc]
set channel [open $bad_sdc w]
puts $channel "source [file normalize $sdc_file]"
puts $channel {set_false_path -hold -to [get_pins -hierarchical *no_such_register*/D]}
close $channel
expect constraint_names_nothing refused {read_constraints $bad_sdc}

expect unconstrained_endpoint refused {
  read_constraints $sdc_file
  set_case_analysis 0 [get_ports ring_clk]
  check_constrained
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
expect supplies_clean accepted {connect_supplies}
set victim [lindex [$block getInsts] 0]
[$victim findITerm VDD] disconnect
$block clearGlobalConnect
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
expect supply_left_open refused {connect_supplies}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
expect macros_clean accepted {check_macros $srams}
lassign [[lindex $srams 1] getLocation] x y
[lindex $srams 0] setPlacementStatus PLACED
[lindex $srams 0] setLocation [expr {$x + 1000}] $y
expect macros_overlap refused {check_macros $srams}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  error "flow faults: $failed checks did not behave"
}
