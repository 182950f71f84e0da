# ============================================================================
# eco_hooks.tcl
# Layout tool commands of the functional ECO
# ============================================================================

# The ECO's netlist is taken on by the layout tool's own netlist update,
# which rewires the routed design until every register gets the signal of
# the new netlist, keeps the cells that still serve and brings the others.
# OpenROAD has no such command, so without this file the ECO stops there.
proc take_on_netlist {netlist} {
  return [update_netlist $netlist]
}
