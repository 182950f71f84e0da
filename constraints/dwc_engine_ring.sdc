# ============================================================================
# dwc_engine_ring.sdc
# Register ring ports and crossings to core_clk
# ============================================================================

# ----------------------------------------------------------------------------
# Ring ports, ring_clk
# ----------------------------------------------------------------------------
set ring_inputs  [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]

set_input_delay  {*}$ring_outside -max 4500 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 4500 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# Crossings between ring_clk and core_clk
# ----------------------------------------------------------------------------
# The two clocks are asynchronous. Each crossing below is held to one core
# period without clock latency, and its hold check is removed.
#
# Scan test drives both clocks from one test clock, and these bounds stay.
# A capture across them depends on the skew between two separate clock
# trees, so test patterns must take the first synchronizer stages and the
# active configuration as unknown after a capture.
set core_stages    [get_pins -hierarchical *u_config_active*first_stage*/D]
set ring_stages    [get_pins -hierarchical *u_ring_node*first_stage*/D]
set staging_starts [get_pins -hierarchical *u_ring_node*staging_*/CLK]
set active_ends    [get_pins -hierarchical *u_config_active*active_*/D]

# Commit and clear requests enter two-flop synchronizers in the core domain
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to $core_stages
set_false_path -hold -from [get_clocks ring_clk] -to $core_stages

# Acknowledge, clear echo, valid configuration and sticky status levels enter
# two-flop synchronizers in the ring domain
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $ring_stages
set_false_path -hold -from [get_clocks core_clk] -to $ring_stages

# Staging registers are copied into the active configuration only after the
# commit request has passed its synchronizer, and the ring node refuses writes
# to them until the acknowledge has returned, so they are stable at the copy
set_max_delay $core_period -ignore_clock_latency -from $staging_starts -to $active_ends
set_false_path -hold -from $staging_starts -to $active_ends
