# ============================================================================
# dwc_engine_shift.sdc
# Scan shift mode constraints of the engine
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Times in ps, loads in fF
# The shift clock is the tester's. The functional core period of the speed
# bin, given as CORE_PERIOD_PS, still bounds the crossings.
if {![info exists ::env(CORE_PERIOD_PS)]} {
    error "CORE_PERIOD_PS is not set"
}
set core_period $::env(CORE_PERIOD_PS)

# The tester drives both clock ports from one test clock, so the two clocks
# share period and waveform and are timed together. This times the lockup
# crossing of the mixed chain like any other path.
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
create_clock -name ring_clk -period 10000 -waveform {0 5000} [get_ports ring_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan test with the reset synchronizers bypassed. scan_en is left free, so
# that its tree, the shift and the capture are timed together.
set_case_analysis 1 [get_ports scan_mode]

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

set_input_delay  {*}$core_outside -max 4500 $stream_inputs
set_input_delay  {*}$core_outside -min 0    $stream_inputs
set_output_delay {*}$core_outside -max 4500 $stream_outputs
set_output_delay {*}$core_outside -min 0    $stream_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chains 0 to 13 shift in core_clk and chains 15 to 17 in ring_clk. Chain 14
# starts in core_clk and passes into ring_clk through its lockup latch, so
# its input belongs to core_clk and its output to ring_clk.
set core_in_chains  {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_out_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13}
set ring_in_chains  {15 16 17}
set ring_out_chains {14 15 16 17}

set core_scan_in  [get_ports [lmap chain $core_in_chains {format scan_in\[%d\] $chain}]]
set core_scan_out [get_ports [lmap chain $core_out_chains {format scan_out\[%d\] $chain}]]
set ring_scan_in  [get_ports [lmap chain $ring_in_chains {format scan_in\[%d\] $chain}]]
set ring_scan_out [get_ports [lmap chain $ring_out_chains {format scan_out\[%d\] $chain}]]

set_input_delay  {*}$core_outside -max 4500 $core_scan_in
set_input_delay  {*}$core_outside -min 0    $core_scan_in
set_output_delay {*}$core_outside -max 4500 $core_scan_out
set_output_delay {*}$core_outside -min 0    $core_scan_out

set_input_delay  {*}$ring_outside -max 4500 $ring_scan_in
set_input_delay  {*}$ring_outside -min 0    $ring_scan_in
set_output_delay {*}$ring_outside -max 4500 $ring_scan_out
set_output_delay {*}$ring_outside -min 0    $ring_scan_out

# scan_en reaches both domains, which share the test clock
set_input_delay  {*}$core_outside -max 4500 [get_ports scan_en]
set_input_delay  {*}$core_outside -min 0    [get_ports scan_en]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
set reset_clears [get_pins -hierarchical *_stage*/RESET*]

# With the synchronizers bypassed, each reset drives its own domain directly
set_input_delay  {*}$core_outside -max 4500 [get_ports core_rst_n]
set_input_delay  {*}$core_outside -min 0    [get_ports core_rst_n]
set_input_delay  {*}$ring_outside -max 4500 [get_ports ring_rst_n]
set_input_delay  {*}$ring_outside -min 0    [get_ports ring_rst_n]

# With the bypass on, the synchronizer outputs are deselected and the stages
# stay out of the scan chains, so their removal check guards nothing
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}] -to $reset_clears

# ----------------------------------------------------------------------------
# Register ring and crossings
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] dwc_engine_ring.sdc]
