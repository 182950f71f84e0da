# ============================================================================
# metal_hooks.tcl
# Layout tool commands of the metal-only rehearsal
# ============================================================================

# The touched nets are routed without the antenna cure, which may add a
# repeater cell. The kit states no antenna rules.
set metal_route_options {-skip_antennas}

# A net's wiring copied into special wiring of the same net, shape by shape.
# OpenROAD's Tcl has no iterator over wire shapes, so without this file the
# rehearsal stops before routing.
proc special_copy {net} {
  set special [odb::dbSWire_create $net ROUTED]
  set shape [odb::new_dbShape]
  set shapes [odb::new_dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    } elseif {[$shape getTechVia] ne "NULL"} {
      odb::dbSBox_create $special [$shape getTechVia] {*}[$shape getViaXY] NONE
    } else {
      odb::dbSBox_create $special [$shape getVia] {*}[$shape getViaXY] NONE
    }
  }
  return $special
}

# Violations of the routed design, counted without routing
proc route_violations {report} {
  detailed_route -check_only -output_drc $report -verbose 0
  return [detailed_route_num_drvs]
}
