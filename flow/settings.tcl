# ============================================================================
# settings.tcl
# Layout settings of the engine by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs and platform
# ----------------------------------------------------------------------------
proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design_name     [setting_from_env LAYOUT_TOP dwc_engine]
set netlist_file    [setting_from_env LAYOUT_NETLIST build/synth/$design_name.v]
set sdc_file        [setting_from_env LAYOUT_SDC constraints/${design_name}_func.sdc]
set shift_sdc_file  [setting_from_env LAYOUT_SHIFT_SDC constraints/${design_name}_shift.sdc]
set results_dir     [setting_from_env LAYOUT_RESULTS build/layout]
set thread_count    [setting_from_env LAYOUT_THREADS 4]
set flow_home       [setting_from_env FLOW_HOME /opt/orfs/flow]
set platform_dir    [setting_from_env PLATFORM_DIR $flow_home/platforms/asap7]

set tech_lef        $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs       [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs      [list $platform_dir/lef/fakeram_256x64.lef]

# Cell libraries by corner. The stages up to placement time the slow corner
# alone. The SRAM has only a typical view, which serves every corner.
set liberty_groups {
  AO_%s_%s_nldm_211120.lib.gz
  INVBUF_%s_%s_nldm_220122.lib.gz
  OA_%s_%s_nldm_211120.lib.gz
  SEQ_%s_%s_nldm_220123.lib
  SIMPLE_%s_%s_nldm_211120.lib.gz
}
set macro_liberty   $platform_dir/lib/NLDM/fakeram_256x64.lib

proc corner_liberty_files {corner} {
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group $::liberty_groups {
      lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  lappend files $::macro_liberty
  return $files
}
set liberty_files   [corner_liberty_files SS]

set rc_script       $platform_dir/setRC.tcl
set tracks_script   $platform_dir/openRoad/make_tracks.tcl
set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFL*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set site_name              asap7sc7p5t
set start_utilization      0.54
set outline_aspect         4.0
set core_margin            1.08
set core_outline           {285.120 71.280}
set signal_layers          {M2 M7}
set clock_layers           {M4 M7}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Slot and phase are read from the instance name, as in
# u_row_memory.g_slot[3].g_phase[1].u_sram.u_macro
set sram_master            fakeram_256x64
set sram_name_pattern      {g_slot\\?\[([0-9]+)\\?\]\.g_phase\\?\[([0-9]+)\\?\]}
set sram_slots             5
set pair_channel           10.0
# Eight rows, in which global routing overflowed at the middle pair's
# mouth with 356 cells placed across the five mouths
set channel_mouth_depth    2.16
set pair_gap               4.32
set macro_halo             1.08

# Cells held to the strip west of the SRAM band, by instance name
set west_end_instances     {u_ring_node.ring_out_* u_ring_node.packet_* u_ring_reset.*}

# Units may be held to boxes of the core, each entry given as
# {name {{left bottom right top} ...} register_patterns} in fractions of the
# core. None is held: the plan's lanes, requantizers and output buffer in
# boxes along the data flow (flow/trials/plan_data_flow.tcl) left 15% of
# the die beyond what detailed routing can fill, because the placer closes
# a region to all other cells.
set unit_regions           {}
set region_passes          1

# SRAMs sit on a 0.048 um grid in y, which keeps their M4 pins on the M4
# tracks, and on 0.432 um in x, a multiple of both the site and M5 pitch.
set macro_y_grid           0.048
set macro_x_grid           0.432

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
set tap_master             TAPCELL_ASAP7_75t_R
set tap_distance           25.0
set row_min_width          4.32

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set north_pins             {s_axis_*}
set south_pins             {m_axis_*}
set west_pins              {ring_* core_clk core_rst_n ring_clk ring_rst_n scan_*}
set pin_table_file         [file join [file dirname [info script]] pin_positions.tcl]
set pin_layer_horizontal   M4
set pin_layer_vertical     M5

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width             0.018
set m5_strap               {width 0.216 spacing 0.072 pitch 2.160 offset 0.300}
# M6 runs with the block's long east-west nets and was the layer that
# overflowed in the lanes, while the grid dropped well under its limit, so
# its straps stand 10.8 um apart
set m6_strap               {width 0.288 spacing 0.096 pitch 10.800 offset 0.513}
set sram_m5_strap          {width 0.120 spacing 0.072 pitch 2.160 offset 0.540}
set m7_strap               {width 0.544 spacing 0.544 pitch 10.000 offset 2.000}
set m8_strap               {width 1.600 spacing 1.600 pitch 16.000 offset 4.000}
set m9_strap               {width 1.600 spacing 1.600 pitch 20.000 offset 6.000}
set v6_v7_cut_pitch        0.080
set v8_cut_pitch           0.114

# The SRAM grid's halo is kept under the row halo, so that the core straps
# still reach the last rail below each SRAM.
set sram_grid_halo         0.54

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# RVT, because most scan hops run straight from QN to SI, and the faster
# LVT clock to QN would put about 1,000 more of them under the hold margin
# at FF. Timing repair swaps a flop to LVT or SLVT where setup needs it.
set scan_master            SDFHx1_ASAP7_75t_R
set scan_swap_masters      {DFFHQNx* DFFHQx*}
set scan_keep_masters      {DFFASRHQNx*}
set scan_inverter          INVx1_ASAP7_75t_R
set scan_buffer            BUFx2_ASAP7_75t_R
# No repair times this net, which functional mode holds constant. A BUFx4f
# leaf left a clock gate's test enable at 356 ps of slew against the 320 ps
# limit, and a BUFx6f leaf of 24 loads at 322 ps, so leaves are BUFx6f with
# at most 16 loads. Buffers above the leaves drive leaves spread over the
# block, where a BUFx6f left 363 ps at a leaf's input, so they are BUFx12f.
set scan_tree_buffer       BUFx6f_ASAP7_75t_R
set scan_tree_trunk_buffer BUFx12f_ASAP7_75t_R
set scan_tree_fanout       16

# Chains in port order from scan_in[0], each with the clock domains that it
# shifts through, as the scan ports are constrained. 4,566 core_clk and
# 1,040 ring_clk flops make 18 chains of 311 or 312 flops, and chain 14
# takes the last core_clk flops and the first ring_clk flops.
set scan_chains            {core_clk 14 {core_clk ring_clk} 1 ring_clk 3}
# The latch is open while the launching clock is low, so a bit crosses
# half a cycle after it is launched and stays until the next falling edge
set scan_lockup_latch      DLLx1_ASAP7_75t_R
set scan_chain_balance     0.10
set scan_sync_first_stage  {*first_stage*}
set scan_band_height       4.32

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Groups stand on a grid of 8 by 3 points over the core, each moved to the
# nearest point of the standard-cell area, so that every such point lies
# within the reach of a group. Each group holds two flops of each clock
# domain, so every register lies within reach of flops of its own domain
# wherever the placer moves it. With the flops of one domain a group,
# chosen from a first placement, 84 ring_clk registers of the placed design
# lay beyond 30 um of a ring_clk flop (run 021). The 16 registers nearest a
# group only order its domains.
set spare_columns          8
set spare_rows             3
set spare_reach            30.0
set spare_domain_registers 16
set spare_flop             SDFHx1_ASAP7_75t_R
set spare_flops            2
set spare_tie              TIELOx1_ASAP7_75t_R
set spare_gates            {
  NAND2x1_ASAP7_75t_L  2
  NOR2x1_ASAP7_75t_L   2
  AOI22x1_ASAP7_75t_L  1
  OAI22x1_ASAP7_75t_L  1
  XOR2x1_ASAP7_75t_L   1
  AO22x1_ASAP7_75t_L   1
  INVx1_ASAP7_75t_L    2
  BUFx2_ASAP7_75t_L    1
}
# Free sites on each side of a spare cell. Packed side by side, the 16
# cells of the group in the middle of the south band overflowed global
# routing by one track at three edges beside it.
set spare_gap_sites        1
set spare_sample_step      1.08
set spare_sample_rows      4
set spare_row_span         3
set spare_group_width      6.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The lanes' tap selection packs one or two gcells in the lanes beyond
# what detailed routing can fill at a target density of 0.65. With the
# spare groups and gates of release 1.4, 0.58 spread the south band's
# registers so far that the longer nets (369,000 um at global routing)
# overflowed one or two horizontal edges by a track near the output pins,
# and 0.55 overflowed too with 7% more wire. At 0.62 the wire is 363,000 um
# and global routing has no overflow.
set place_density          0.62
set place_seed             3
set port_buffer            BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Power estimate
# ----------------------------------------------------------------------------
# The SRAMs are taken at 1.5 mW each, the cells at the power of the placed
# netlist at SS. The platform leaves M8 and M9 without resistance, so the
# extraction rules' values are given here.
set supply_voltage         0.63
set sram_power             0.0015
set m8_resistance          8.4e-3
set m9_resistance          8.9e-3

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# From the clock tree on, setup and hold are repaired with both corners
# loaded. Clock wires are estimated as routed on M5, whose resistance is
# under half of the platform's default clock estimate. Times in ps.
set timing_corners         {SS FF}
set clock_wire_layer       M5
set clock_buffers          {BUFx12f_ASAP7_75t_L}
set clock_root_buffer      BUFx16f_ASAP7_75t_L
set clock_max_skew         30
set sram_clock_window      30
set clock_gate_masters     {ICG*}

# The clock tree stage repairs hold to 10 ps of slack, on top of the 8 ps
# uncertainty, because the block's hold reads 4 to 6 ps worse when it is
# timed flat inside the NPU. Setup is repaired to 30 ps of slack.
set setup_margin           30
set hold_margin            10

# The window and output stages end 100 to 200 ps above their target
# whatever it is, while repair holds the four middle stages near it. For
# the repair alone, those stages may get a period shorter by this margin,
# to bring the six closer together. At 943 ps a margin of 60 ps kept the
# spread under 40 ps. Repaired at 833 ps, the same margin and one of 30 ps
# both took the SLVT share to 30%, over its 25% limit, while no margin left
# 21% and a spread of 97 ps.
set core_clock             core_clk
set stage_repair_stages    {prod sum rq1 rq2}
set stage_repair_margin    0

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# The block is four times as wide as tall, so its long nets run east and
# west. At a flat 0.25 the congestion map showed overflow on horizontal
# edges only (M2 154, M4 242 and M6 251 edges, in the lanes either side of
# the centre), while the vertical layers stayed under a fifth full (M3 20 %,
# M5 and M7 7 %). The horizontal layers therefore keep back less for the
# detailed router. M2 keeps more than M4 and M6 for access to cell pins.
# The read buses of all ten SRAMs come down to the crossbar at the mouth of
# the middle pair's channel. At 0.25 on the vertical layers two or three
# edges there overflowed on M3 and M7 while those layers were a quarter
# full over the block, so they keep back 0.15.
set layer_adjustments      {M2 0.20 M3 0.15 M4 0.10 M5 0.15 M6 0.10 M7 0.15}
set congestion_iterations  50

# Detailed routing starts only when the worst setup slack at global
# routing is no worse than this, in ps at SS
set route_setup_floor      -10

# The repair at global routing pads only the ends that miss hold on the
# estimated wires, and only up to zero. For 98% of the ends, hold at FF on
# the estimate lay within 13 ps under and 10 ps over the routed extraction,
# so an end under zero would miss the routed margin whatever the routes,
# while the ends above it are left to the routed repair. The estimate puts
# long clock branches late, the sequencer's by 22 ps against 13 ps at the
# port reference register, and with the margin of 10 ps here the ports
# m_axis_tready and s_axis_tdata got hold buffers that they did not need.
set global_hold_margin     0

# ----------------------------------------------------------------------------
# Detailed routing and fill
# ----------------------------------------------------------------------------
# Fillers after each routed repair. Decap cells, which can break spacing to
# the wires above them, join only the last fill, and stay only if the
# router's check passes with them.
set fill_cells             {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set decap_cells            {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R}
set route_seed             0

# ----------------------------------------------------------------------------
# Hold repair on the routed design
# ----------------------------------------------------------------------------
# The repair at global routing leaves the hold margin to the routed
# design, which is repaired on its own extraction, for hold in scan shift
# and then for setup and hold in functional mode. The overdrive bin asks
# for 6 ps of hold at the worst corner, so a stage stops if any corner
# stays under the floor.
set eco_hold_margin        10
set eco_hold_floor         8

# ----------------------------------------------------------------------------
# Threshold voltage recovery
# ----------------------------------------------------------------------------
# Flavour steps by the suffix of the cell name
set vt_steps               {SL L L R}
set vt_leakage_corners     {TT SS}

# Every swap keeps at SS the 30 ps of setup that the repairs work to. On
# the layout of release 1.3 the sign-off read setup at 833 ps up to 5.0 ps
# under the flow's own extraction on register paths (13.6 ps on a port
# path, whose cells keep their flavour), and the decap fill after this
# stage takes up to 1.2 ps more. The rest is left to a late fix in metal,
# which release 1.3 closed with 34 ps.
set vt_setup_margin        30

# The overdrive bin's hold goal
set vt_hold_goal           6

# Rounds of slack read afresh, and groups of swaps between two timing
# checks. In the kit's tables at SS a step slows a gate by 18 to 44 %, so a
# cell whose slack over the margin is under 15 % of its delay is not tried.
set vt_round_size          1000
set vt_group_size          64
set vt_least_slowdown      0.15

# Ties, the spare cells and the scan lockup latches keep their flavour, as
# do clock gates, clock tree cells and dont_touch cells
set vt_keep_masters        {TIE*}
set vt_keep_cells          {spare_g* scan_lockup_*}

# ----------------------------------------------------------------------------
# Final reports and views
# ----------------------------------------------------------------------------
# The platform has one set of extraction rules, which serves every corner
set rcx_rules              $platform_dir/rcx_patterns.rules
set report_corners         {SS TT FF}

# ----------------------------------------------------------------------------
# Stream out
# ----------------------------------------------------------------------------
# The platform ships no layout of the SRAM, which stays an empty cell.
# Every other cell must come with a layout.
set layer_map_tech         $platform_dir/KLayout/asap7.lyt
set cell_gds               [list \
  $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set macro_gds              {}
set empty_cells            {fakeram_256x64}

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
set picture_width          900

# ----------------------------------------------------------------------------
# Derivative
# ----------------------------------------------------------------------------
# A derivative's own settings stand in a file named for its top, read after
# the base's
set derivative_settings [file join [file dirname [info script]] settings_$design_name.tcl]
if {[file exists $derivative_settings]} {
  source $derivative_settings
}

# ----------------------------------------------------------------------------
# Trials
# ----------------------------------------------------------------------------
# A trial run names a file of settings in LAYOUT_TRIAL, read last
if {[info exists ::env(LAYOUT_TRIAL)] && $::env(LAYOUT_TRIAL) ne ""} {
  source $::env(LAYOUT_TRIAL)
}
