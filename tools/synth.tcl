# ============================================================================
# synth.tcl
# Synthesis of the engine at the slow corner
# ============================================================================
# Words from the make include
lassign $argv top results sdc threads
set sources [lrange $argv 4 end]

file mkdir $results/reports
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The lists come from the environment that make exports
foreach lib $::env(CELL_LIBS) {
    read_liberty $lib
}

# RVT serves only the cells that the RTL instantiates and the port driver of
# the constraints, so none of it is chosen by mapping
foreach lib $::env(FIXED_LIBS) {
    read_liberty -dont_use *_ASAP7_75t_R $lib
}

# The macro views are in ns and pF, so they must come after the cells
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

# Thin cells as the layout flow bars them, scan and gate cells, latches,
# falling-edge flops and DFFHQx4, which has no scan twin
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG*
    DFFHQx4* DFFLQ* DHL* DLL*
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Every register of the RTL keeps its name and polarity, so that scan and
# the register-by-register checks find them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(RESET_PORTS)

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
set includes {}
foreach folder $::env(INCLUDE_DIRS) {
    lappend includes -include $folder
}
set defines {}
foreach definition $::env(RTL_DEFINES) {
    lappend defines -define $definition
}
read_rtl -top $top {*}$includes {*}$defines {*}$sources
link_design

# Instantiated clock gates stay even where their enable is constant, and
# the revision's tie cells stay as cells, so that their constants never
# reach the read logic. Registers are skipped by their $_ tag, as they have
# no library cell yet.
set kept_cells {}
foreach cell [get_cells -hierarchical *] {
    if {[string match {*$_*} [get_full_name $cell]]} {
        continue
    }
    set kind [get_property $cell ref_name]
    if {[string match ICG* $kind] || [string match TIE* $kind]} {
        lappend kept_cells $cell
    }
}
set_dont_touch $kept_cells

read_sdc -read_dir /opt/signoff $sdc

# Synthesis keeps no margin of its own. Its late derates are set 5% over
# those of the constraints, the SRAM's included, to leave room for what
# placement adds (wires, buffers and the slower scan flops).
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.15 -cell_delay [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# High effort gave 4% fewer cells than the default for about 30 s of run time
synthesize -effort high -stages $results/stages

write_netlist $results/$top.v
write_register_record $results/$top.registers.tsv

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_results         > $results/reports/results.txt
report_cell_usage      > $results/reports/cell_usage.txt
report_estimate        > $results/reports/estimate.txt
report_check_types     > $results/reports/check_types.txt
report_checks -path_count 20 -format end > $results/reports/endpoints.txt

set clocks [lmap clock [all_clocks] {get_full_name $clock}]
foreach clock $clocks {
    report_checks -to [get_clocks $clock] > $results/reports/path_$clock.txt
}

# Counts by cell kind
set cells   0
set buffers 0
set ties    0
set slvt    0
set macros  0
set cell_area  0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set kind [get_property $cell ref_name]
    set area [get_property [get_lib_cells */$kind] area]
    if {[string match fakeram* $kind]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(BUF|HB)} $kind]} { incr buffers }
    if {[string match TIE* $kind]}  { incr ties }
    if {[string match *_SL $kind]}  { incr slvt }
}

set summary [open $results/reports/summary.txt w]
puts $summary [format "%-28s %s"   "cells"                      $cells]
puts $summary [format "%-28s %s"   "cells_without_buffers_ties" [expr {$cells - $buffers - $ties}]]
puts $summary [format "%-28s %s"   "buffers"                    $buffers]
puts $summary [format "%-28s %s"   "ties"                       $ties]
puts $summary [format "%-28s %.1f" "slvt_percent"               [expr {100.0 * $slvt / max(1, $cells)}]]
puts $summary [format "%-28s %.1f" "cell_area_um2"              $cell_area]
puts $summary [format "%-28s %s"   "macros"                     $macros]
puts $summary [format "%-28s %.1f" "macro_area_um2"             $macro_area]
foreach clock $clocks {
    set report [open $results/reports/path_$clock.txt]
    set text [read $report]
    close $report
    if {![regexp {slack (-?[0-9.]+)} $text -> slack]} {
        error "no slack found for $clock"
    }
    puts $summary [format "%-28s %.1f" "worst_slack_${clock}_ps" $slack]
}
close $summary
