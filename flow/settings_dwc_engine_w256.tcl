# ============================================================================
# settings_dwc_engine_w256.tcl
# Layout settings of the 256-pixel derivative
# ============================================================================

# Read by settings.tcl after the base's settings, which stand wherever this
# file gives no value of its own.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set core_outline           {237.654 59.400}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set sram_master            fakeram7_128x64
set macro_lefs             [list $platform_dir/lef/$sram_master.lef]
set macro_liberty          $platform_dir/lib/NLDM/$sram_master.lib
set liberty_files          [corner_liberty_files SS]
set empty_cells            [list $sram_master]

# The base's band of five pairs with 4.32 um between them is 234.5 um wide
# and leaves no west end in a core of about 237 um. Neighbouring pairs stand
# back to back and share one keep-out, so the band is about 5 x 43.44 um.
# The SRAM is 16.72 um wide, no multiple of the 0.432 um grid, so the pairs
# stand 43.632 um apart (101 grid steps), the least that keeps every SRAM on
# the grid, and two backs stand 0.128 um apart inside their keep-outs. The
# band ends one halo short of the core's east edge, which leaves about
# 18 um at the west end for the ring's port registers and reset synchronizer.
set pair_gap               0.192
set band_east_margin       1.08

# The mouths routed without overflow with logic in them. Kept free, they
# pushed that logic into the south band, where global routing then
# overflowed one M4 edge.
set channel_mouth_depth    0.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The base's pin order on every edge, placed for this outline
set pin_table_file         [file join [file dirname [info script]] pin_positions_$design_name.tcl]
