# ============================================================================
# scan_swap.tcl
# Replaces the flops by scan flops
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage pins
set block [ord::get_db_block]
set scan_cell [[ord::get_db] findMaster $scan_master]
set inverter_cell [[ord::get_db] findMaster $scan_inverter]

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Flops to swap
# ----------------------------------------------------------------------------
# The reset synchronizers keep their flops with an asynchronous reset, since
# no scan flop has one. Any other kind of flop stops the stage.
set flops {}
set kept 0
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  if {[matches_any $master_name $scan_keep_masters]} {
    incr kept
  } elseif {[matches_any $master_name $scan_swap_masters]} {
    lappend flops $inst
  } else {
    error "scan_swap: [$inst getName] is a $master_name, which has no scan replacement"
  }
}
if {[llength $flops] == 0} {
  error "scan_swap: no flop to swap"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The scan flop has only QN. A flop with QN keeps its nets. A flop with Q
# gets an inverter at D, and its QN then drives the old Q net. Each scan
# flop keeps the name and placement group of the flop it replaces.
set inverted 0
foreach inst $flops {
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set group [$inst getGroup]
  set inverting [expr {[$inst findITerm QN] ne "NULL"}]
  if {$inverting} {
    set output_net [[$inst findITerm QN] getNet]
  } else {
    set output_net [[$inst findITerm Q] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_cell $name]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  [$scan_flop findITerm CLK] connect $clock_net
  if {$output_net ne "NULL"} {
    [$scan_flop findITerm QN] connect $output_net
  }
  if {$inverting} {
    [$scan_flop findITerm D] connect $data_net
  } else {
    set inverter [odb::dbInst_create $block $inverter_cell "${name}_data_inverter"]
    set inverted_net [odb::dbNet_create $block "${name}_data_inverted"]
    [$inverter findITerm A] connect $data_net
    [$inverter findITerm Y] connect $inverted_net
    [$scan_flop findITerm D] connect $inverted_net
    incr inverted
  }
}

puts "scan_swap: [llength $flops] flops swapped to $scan_master ($inverted with an inverter at D), $kept kept"

save_stage scan_swap
