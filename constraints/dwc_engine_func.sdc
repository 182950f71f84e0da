# ============================================================================
# dwc_engine_func.sdc
# Functional mode constraints of the engine
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Times in ps, loads in fF
# The core period is the speed bin's (943 ps in the base bin, 833 ps in the
# overdrive bin), given by the build and by the sign-off configuration. It
# also sets every crossing and reset bound, in both modes.
if {![info exists ::env(CORE_PERIOD_PS)]} {
    error "CORE_PERIOD_PS is not set"
}
set core_period $::env(CORE_PERIOD_PS)

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Chains do not shift and the reset bypass is off
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs of both macros have a typical view only, so they take twice the
# derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the registers. Once
# ::clock_tree_built is 1 the helper names a reference register, so this
# file is read again after clock tree synthesis.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# Stream interfaces, core_clk
# ----------------------------------------------------------------------------
set stream_inputs  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]

set_input_delay  {*}$core_outside -max 425 $stream_inputs
set_input_delay  {*}$core_outside -min 0   $stream_inputs
set_output_delay {*}$core_outside -max 380 $stream_outputs
set_output_delay {*}$core_outside -min 0   $stream_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chains 0 to 13 shift in core_clk and chains 15 to 17 in ring_clk. Chain 14
# starts in core_clk and passes into ring_clk through its lockup latch, so
# its input belongs to core_clk and its output to ring_clk. Scan enable and
# scan mode are held by case analysis and need no delay.
set core_in_chains  {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_out_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13}
set ring_in_chains  {15 16 17}
set ring_out_chains {14 15 16 17}

set core_scan_in  [get_ports [lmap chain $core_in_chains {format scan_in\[%d\] $chain}]]
set core_scan_out [get_ports [lmap chain $core_out_chains {format scan_out\[%d\] $chain}]]
set ring_scan_in  [get_ports [lmap chain $ring_in_chains {format scan_in\[%d\] $chain}]]
set ring_scan_out [get_ports [lmap chain $ring_out_chains {format scan_out\[%d\] $chain}]]

set_input_delay  {*}$core_outside -max 425 $core_scan_in
set_input_delay  {*}$core_outside -min 0   $core_scan_in
set_output_delay {*}$core_outside -max 380 $core_scan_out
set_output_delay {*}$core_outside -min 0   $core_scan_out

set_input_delay  {*}$ring_outside -max 425 $ring_scan_in
set_input_delay  {*}$ring_outside -min 0   $ring_scan_in
set_output_delay {*}$ring_outside -max 380 $ring_scan_out
set_output_delay {*}$ring_outside -min 0   $ring_scan_out

# The lockup latch of chain 14 exists once the chains are stitched
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs] > 0} {
    # The latch feeds only the scan input of a ring_clk flop, which is never
    # selected while scan_en is 0, so the path is bounded like the other
    # crossings and its hold check is removed
    set_max_delay $core_period -ignore_clock_latency -through $lockup_outputs -to [get_clocks ring_clk]
    set_false_path -hold -through $lockup_outputs -to [get_clocks ring_clk]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
set reset_ports  [get_ports {core_rst_n ring_rst_n}]
set reset_clears [get_pins -hierarchical *_stage*/RESET*]

# Both resets are asserted asynchronously and, with the bypass off, reach only
# the clear pins of their reset synchronizers. The bound brings every
# synchronizer into reset within one core period, and removal is not checked
# because the synchronizers release the reset on their own clock.
set_max_delay $core_period -ignore_clock_latency -from $reset_ports -to $reset_clears
set_false_path -hold -from $reset_ports -to $reset_clears

# ----------------------------------------------------------------------------
# Register ring and crossings
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] dwc_engine_ring.sdc]
