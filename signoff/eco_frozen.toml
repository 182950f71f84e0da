# ============================================================================
# eco_frozen.toml
# Frozen table of the clamp ECO, generated
# ============================================================================

# Written by scripts/frozen_except.py (make eco-frozen) from the release's
# routed DEF and the ECO's. Ports, pins and outline stay, no start cell
# moves, and the clock tree changes only by the new clock gate and sinks.
[frozen]
start  = "build/layout/final/dwc_engine.def"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  "u_config_active.active_activation[0]$_DFF_P_",
  "u_config_active.active_activation[10]$_DFF_P_",
  "u_config_active.active_activation[11]$_DFF_P_",
  "u_config_active.active_activation[12]$_DFF_P_",
  "u_config_active.active_activation[13]$_DFF_P_",
  "u_config_active.active_activation[14]$_DFF_P_",
  "u_config_active.active_activation[15]$_DFF_P_",
  "u_config_active.active_activation[1]$_DFF_P_",
  "u_config_active.active_activation[2]$_DFF_P_",
  "u_config_active.active_activation[3]$_DFF_P_",
  "u_config_active.active_activation[4]$_DFF_P_",
  "u_config_active.active_activation[5]$_DFF_P_",
  "u_config_active.active_activation[6]$_DFF_P_",
  "u_config_active.active_activation[7]$_DFF_P_",
  "u_config_active.active_activation[8]$_DFF_P_",
  "u_config_active.active_activation[9]$_DFF_P_",
  "u_config_active.active_floor[0]$_DFF_P_",
  "u_config_active.active_floor[1]$_DFF_P_",
  "u_config_active.active_floor[2]$_DFF_P_",
  "u_config_active.active_floor[3]$_DFF_P_",
  "u_config_active.active_floor[4]$_DFF_P_",
  "u_config_active.active_floor[5]$_DFF_P_",
  "u_config_active.active_floor[6]$_DFF_P_",
  "u_config_active.active_floor[7]$_DFF_P_",
  "u_config_active.active_lower_limit[0]$_DFF_P_",
  "u_config_active.active_lower_limit[1]$_DFF_P_",
  "u_config_active.active_lower_limit[2]$_DFF_P_",
  "u_config_active.active_lower_limit[3]$_DFF_P_",
  "u_config_active.active_lower_limit[4]$_DFF_P_",
  "u_config_active.active_lower_limit[5]$_DFF_P_",
  "u_config_active.active_lower_limit[6]$_DFF_P_",
  "u_config_active.active_lower_limit[7]$_DFF_P_",
  "u_config_active.active_lower_limit[8]$_DFF_P_",
  "u_config_active.active_lower_limit[9]$_DFF_P_",
  "u_config_active.active_upper_limit[0]$_DFF_P_",
  "u_config_active.active_upper_limit[1]$_DFF_P_",
  "u_config_active.active_upper_limit[2]$_DFF_P_",
  "u_config_active.active_upper_limit[3]$_DFF_P_",
  "u_config_active.active_upper_limit[4]$_DFF_P_",
  "u_config_active.active_upper_limit[5]$_DFF_P_",
  "u_config_active.active_upper_limit[6]$_DFF_P_",
  "u_config_active.active_upper_limit[7]$_DFF_P_",
  "u_config_active.active_upper_limit[8]$_DFF_P_",
  "u_config_active.active_upper_limit[9]$_DFF_P_",
  "u_ring_node.staging_activation[0]$_DFF_P_",
  "u_ring_node.staging_activation[10]$_DFF_P_",
  "u_ring_node.staging_activation[11]$_DFF_P_",
  "u_ring_node.staging_activation[12]$_DFF_P_",
  "u_ring_node.staging_activation[13]$_DFF_P_",
  "u_ring_node.staging_activation[14]$_DFF_P_",
  "u_ring_node.staging_activation[15]$_DFF_P_",
  "u_ring_node.staging_activation[1]$_DFF_P_",
  "u_ring_node.staging_activation[2]$_DFF_P_",
  "u_ring_node.staging_activation[3]$_DFF_P_",
  "u_ring_node.staging_activation[4]$_DFF_P_",
  "u_ring_node.staging_activation[5]$_DFF_P_",
  "u_ring_node.staging_activation[6]$_DFF_P_",
  "u_ring_node.staging_activation[7]$_DFF_P_",
  "u_ring_node.staging_activation[8]$_DFF_P_",
  "u_ring_node.staging_activation[9]$_DFF_P_",
  "u_ring_node.u_activation_gate.u_cell",
  "u_ring_node.u_activation_gate.u_cell_leaf_buffer",
  "_31921_",
  "_31922_",
  "_31923_",
  "_31924_",
  "_31927_",
  "_31928_",
  "_31929_",
  "_31936_",
  "_31937_",
  "_31943_",
  "_31949_",
  "_31950_",
  "_31956_",
  "_31962_",
  "_31968_",
  "_31969_",
  "_31992_",
  "_31993_",
  "_31994_",
  "_31995_",
  "_31997_",
  "_31998_",
  "_31999_",
  "_32005_",
  "_32006_",
  "_32012_",
  "_32018_",
  "_32019_",
  "_32025_",
  "_32031_",
  "_32041_",
  "_32042_",
  "_32064_",
  "_32066_",
  "_32068_",
  "_32074_",
  "_32080_",
  "_32081_",
  "_32087_",
  "_32093_",
  "_32094_",
  "_32100_",
  "_32105_",
  "_32111_",
  "_32112_",
  "_32136_",
  "_32138_",
  "_32139_",
  "_32145_",
  "_32146_",
  "_32152_",
  "_32158_",
  "_32159_",
  "_32181_",
  "_32187_",
  "_32193_",
  "_32194_",
  "hold6246",
  "rebuffer2572",
  "rebuffer3681",
  "rebuffer4813",
  "rebuffer4930",
]
reason = "62 new cells on the clock nets: the scan flops of staging and active ACTIVATION and of the clamp limits, each hung on the existing tree, and the ACTIVATION word clock gate with its leaf buffer; 62 start cells removed, the gates of the saturation and ring read cones that the patch replaced and that then drove nothing"
