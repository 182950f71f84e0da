# ============================================================================
# cts.tcl
# Clock trees, then setup and hold repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage place $timing_corners
read_constraints $sdc_file
set_wire_rc -clock -layer $clock_wire_layer
keep_scan_enable_tree

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The SRAM clock pins stay on the tree as ordinary sinks. This tree builder
# balances them with the registers rather than on an early macro tree, which
# leaves about 10 ps of hold to repair at their inputs. Hung on the nearest
# register leaf after the tree instead, the SRAMs of the end slots were 40 um
# from any ungated register and clocked 140 ps late. The check below holds
# every SRAM to the mean register arrival.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew

# The port delays name a reference register once the tree stands, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints $sdc_file
estimate_parasitics -placement

set report_dir [file join $results_dir cts]
file mkdir $report_dir
set offsets [report_clock_sinks [file join $report_dir clock_sinks.rpt] $timing_corners]
if {[dict get $offsets sram] > $sram_clock_window} {
  error [format "cts: an SRAM is clocked %.1f ps from the mean register arrival, over %.1f ps" \
    [dict get $offsets sram] $sram_clock_window]
}
report_stage cts/before_repair $timing_corners

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
repair_stages

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts $timing_corners
report_clock_sinks [file join $report_dir clock_sinks.rpt] $timing_corners
report_cts -out_file [file join $report_dir cts.rpt]

save_stage cts
