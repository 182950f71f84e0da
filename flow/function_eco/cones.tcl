# ============================================================================
# cones.tcl
# Input cones of the changed registers as a patch
# ============================================================================

source [file join [file dirname [info script]] eco_common.tcl]

read_libraries
read_verilog $patched_netlist
link_design $design_name
set block [ord::get_db_block]

# Cells of the release
set release_cells {}
set channel [open [start_cells_file]]
foreach line [split [string trim [read $channel]] \n] {
  dict set release_cells [lindex $line 0] [lindex $line 1]
}
close $channel

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# A cell with a clock pin, and every macro, ends a cone: its outputs are
# taken from the release's cell of the same name, or from the new cell.
proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$inst findITerm CLK] ne "NULL"}]
}

set roots {}
set new_cells {}
foreach inst [$block getInsts] {
  if {![is_sequential $inst] || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $release_cells $name]} {
    lappend new_cells $inst
    lappend roots $inst
  } elseif {[matches_any $name $changed_registers]} {
    lappend roots $inst
  }
}
puts "cones: [llength $roots] registers and gates to patch, [llength $new_cells] of them new"

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
# A net is named in the patch by what drives it: the output pin of a cell
# that ends a cone, an input port, the scan enable, or a net of the cone.
set patch {}
set cone_cells {}
set cone_nets {}

proc net_reference {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      if {[$bterm getName] eq "scan_en"} {
        return [list scan_enable]
      }
      return [list port [$bterm getName]]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "cones: net [$net getName] has no driver"
  }
  set inst [$driver getInst]
  if {[is_sequential $inst] && $inst ni $::new_cells} {
    return [list pin [$inst getName] [[$driver getMTerm] getName]]
  }
  if {[is_sequential $inst]} {
    return [list net [$net getName]]
  }
  add_cone_cell $inst
  return [list net [$net getName]]
}

proc add_cone_cell {inst} {
  set name [$inst getName]
  if {[dict exists $::cone_cells $name]} {
    return
  }
  dict set ::cone_cells $name 1
  lappend ::patch [list eco_cell $name [[$inst getMaster] getName]]
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND} || [$pin getNet] eq "NULL"} {
      continue
    }
    if {[$pin isOutputSignal]} {
      lappend ::patch [list eco_connect $name [[$pin getMTerm] getName] [list net [[$pin getNet] getName]]]
    } else {
      lappend ::patch [list eco_connect $name [[$pin getMTerm] getName] [net_reference [$pin getNet]]]
    }
  }
}

foreach inst $new_cells {
  lappend patch [list eco_cell [$inst getName] [[$inst getMaster] getName]]
}
foreach inst $roots {
  set name [$inst getName]
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND} || [$pin getNet] eq "NULL" || [$pin isOutputSignal]} {
      continue
    }
    if {$inst in $new_cells || [[$pin getMTerm] getName] eq "D"} {
      lappend patch [list eco_connect $name [[$pin getMTerm] getName] [net_reference [$pin getNet]]]
    }
  }
  if {$inst in $new_cells} {
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend patch [list eco_connect $name [[$pin getMTerm] getName] [list net [[$pin getNet] getName]]]
      }
    }
  }
}

set channel [open [file join $eco_results patch.tcl] w]
puts $channel "# Patch from $patched_netlist, written by flow/function_eco/cones.tcl"
puts $channel [join $patch \n]
close $channel
puts "cones: [dict size $cone_cells] cells in the cones, [llength $patch] lines of patch"
