# ============================================================================
# routed_faults.tcl
# Hold floors that the routed repair must refuse
# ============================================================================

source [file join [file dirname [info script]] .. .. flow common.tcl]

load_stage final $timing_corners
set ::clock_tree_built 1
read_constraints $sdc_file
set passed 0
set failed 0

# A refusal counts only with the floor's own message
proc expect {name outcome script} {
  set refused [catch {uplevel #0 $script} message]
  if {$refused && ![string match "*worst hold slack*under*" $message]} {
    puts "FAIL $name: refused for another reason: $message"
    incr ::failed
    return
  }
  if {($outcome eq "refused") == $refused} {
    puts "PASS $name: [expr {$refused ? $message : {accepted}}]"
    incr ::passed
  } else {
    puts "FAIL $name: [expr {$refused ? $message : {accepted}}]"
    incr ::failed
  }
}

# ----------------------------------------------------------------------------
# Hold floor after the routed repair
# ----------------------------------------------------------------------------
# The routed design already meets the flow's floor, so the repair adds
# nothing and passes. A floor of 1 ns can never be met.
set options [list -hold -hold_margin $eco_hold_margin {*}$hold_repair_options]
expect routed_floor_met accepted {repair_routed faults/routed_met $options $eco_hold_floor}
expect routed_floor_missed refused {repair_routed faults/routed_missed $options 1000}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  error "routed faults: $failed checks did not behave"
}
