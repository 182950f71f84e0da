# ============================================================================
# pdn.tcl
# Power grid from rails to the M9 supply pins
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage macros

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M8 and M9 carry the supply across the block and form its pins. M6 and M8
# both run horizontally, so sparse M7 straps join them. The via pitches keep
# V6 and V7 cuts 45 nm apart and V8 cuts 57 nm, as the layout rules want,
# where the technology LEF allows 34 nm.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[dict_to_options $m5_strap]
add_pdn_stripe -grid core -layer M6 {*}[dict_to_options $m6_strap]
add_pdn_stripe -grid core -layer M7 {*}[dict_to_options $m7_strap]
add_pdn_stripe -grid core -layer M8 {*}[dict_to_options $m8_strap] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 {*}[dict_to_options $m9_strap] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_v7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $v6_v7_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# Dense M5 straps cross the horizontal M4 supply pins of every SRAM.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -halo $sram_grid_halo
add_pdn_stripe -grid sram -layer M5 {*}[dict_to_options $sram_m5_strap]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage pdn
