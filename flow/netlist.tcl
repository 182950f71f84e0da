# ============================================================================
# netlist.tcl
# Logical netlist of one layout stage
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set netlist_stage $::env(NETLIST_STAGE)
load_stage $netlist_stage

# Taps and fill carry no logic, so the equivalence check sees only cells
# with a function
set physical_only {TAPCELL* FILLER* DECAP*}
write_verilog -remove_cells $physical_only \
  [file join $results_dir $netlist_stage $design_name.v]
