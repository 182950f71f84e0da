# ============================================================================
# scan_map.tcl
# Scan chains and register places of the start database
# ============================================================================

source [file join [file dirname [info script]] eco_common.tcl]

read_libraries
read_db $start_db
set block [ord::get_db_block]
write_start_cells

# ----------------------------------------------------------------------------
# Sources of the scan inputs
# ----------------------------------------------------------------------------
# Each scan input is traced back through buffers, hold cells, inverter pairs
# and the lockup latch to a flop's output or a scan input port. An odd
# number of inverters would change the chain's polarity, which the new
# netlist would then have to repeat, so it stops the stage.
proc check_polarity {net inversions} {
  if {$inversions % 2 != 0} {
    error "scan_map: the scan path to $net inverts"
  }
  return $inversions
}

proc scan_source {net} {
  set latches {}
  set inversions 0
  set start [$net getName]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $latches [check_polarity $start $inversions]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan_map: scan net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SI] ne "NULL"} {
      return [list flop [$inst getName] $latches [check_polarity $start $inversions]]
    }
    if {[string match $::scan_lockup_latch $master]} {
      lappend latches [$inst getName]
      set net [[$inst findITerm D] getNet]
      continue
    }
    if {[matches_any $master $::scan_inverter_masters]} {
      incr inversions
    } elseif {![matches_any $master $::scan_hop_masters]} {
      error "scan_map: the scan path to [$net getName] passes through [$inst getName] ($master)"
    }
    set net [[$inst findITerm A] getNet]
  }
  error "scan_map: the scan path to [$net getName] is longer than 64 cells"
}

# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------
# One line a scan flop: its name, the source of its scan input, the lockup
# latches on the way, its clock domain and its place. Then the source of
# each scan output port.
set channel [open [file join $eco_results scan_map.tcl] w]
puts $channel "# Scan map of $start_db, written by flow/function_eco/scan_map.tcl"
set flops 0
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL"} {
    continue
  }
  lassign [scan_source [$scan_in getNet]] kind source latches
  set domain [clock_root [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  puts $channel [list scan_flop [$inst getName] $kind $source $latches $domain $x $y]
  incr flops
}
set ports 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  lassign [scan_source [$bterm getNet]] kind source latches
  if {$kind ne "flop" || [llength $latches] > 0} {
    error "scan_map: [$bterm getName] is not driven from a flop"
  }
  puts $channel [list scan_port [$bterm getName] $source]
  incr ports
}
close $channel
puts "scan_map: $flops scan flops and $ports scan outputs mapped"
