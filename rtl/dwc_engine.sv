// ============================================================================
// dwc_engine.sv
// Depthwise convolution engine, top level
// ============================================================================

// The derivative's design file defines DWC_ENGINE_W256
`ifdef DWC_ENGINE_W256
module dwc_engine_w256
`else
module dwc_engine
`endif
  import dwc_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,

  input  logic [PIXEL_BITS-1:0] s_axis_tdata,
  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,
  input  logic                  s_axis_tuser,
  input  logic                  s_axis_tlast,

  output logic [PIXEL_BITS-1:0] m_axis_tdata,
  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready,
  output logic                  m_axis_tuser,
  output logic                  m_axis_tlast,

  input  logic                  ring_in_valid,
  input  logic [1:0]            ring_in_kind,
  input  logic [2:0]            ring_in_hop,
  input  logic [5:0]            ring_in_addr,
  input  logic [31:0]           ring_in_data,
  output logic                  ring_out_valid,
  output logic [1:0]            ring_out_kind,
  output logic [2:0]            ring_out_hop,
  output logic [5:0]            ring_out_addr,
  output logic [31:0]           ring_out_data,

  input  logic                  scan_en,
  input  logic                  scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0]           scan_out
);

  // The scan chains are stitched into the netlist after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_reset_n;
  logic ring_reset_n;

  reset_sync #(
    .RETIMED     (1'b1)
  ) u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_reset_n)
  );

  reset_sync #(
    .RETIMED     (1'b1)
  ) u_ring_reset (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (ring_reset_n)
  );

  // The ring output gate must close at once when the ring reset asserts
  logic ring_port_reset_n;

  reset_sync u_ring_port_reset (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (ring_port_reset_n)
  );

  // The ready and valid gates of the stream ports take resets of their own,
  // so that the core reset tree stays off these outputs
  logic input_port_reset_n;
  logic output_port_reset_n;

  reset_sync u_input_port_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (input_port_reset_n)
  );

  reset_sync u_output_port_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (output_port_reset_n)
  );

  // --------------------------------------------------------------------------
  // Register ring and configuration
  // --------------------------------------------------------------------------

  logic [CHANNELS-1:0][8:0][7:0]       staging_weights;
  logic [CHANNELS-1:0][BIAS_BITS-1:0]  staging_biases;
  logic [CHANNELS-1:0][SCALE_BITS-1:0] staging_scales;
  logic [CHANNELS-1:0][SHIFT_BITS-1:0] staging_shifts;
  logic [7:0]                          staging_zero_point;
  logic                                staging_stride2;
  logic                                staging_dilation2;
  logic [COLUMN_BITS-1:0]              staging_last_column;
  logic [ROW_BITS-1:0]                 staging_last_row;
  logic [15:0]                         staging_activation;

  logic                                commit_request;
  logic                                commit_acknowledge;
  logic                                clear_request;
  logic                                clear_echo;
  logic [3:0]                          status_events;
  logic [3:0]                          status_sticky;
  logic                                config_valid;
  logic                                commit_waiting;
  logic                                load_allowed;

  logic [CHANNELS-1:0][8:0][7:0]       active_weights;
  logic [CHANNELS-1:0][BIAS_BITS-1:0]  active_biases;
  logic [CHANNELS-1:0][SCALE_BITS-1:0] active_scales;
  logic [CHANNELS-1:0][SHIFT_BITS-1:0] active_shifts;
  logic [7:0]                          active_zero_point;
  logic                                active_stride2;
  logic                                active_dilation2;
  logic [COLUMN_BITS-1:0]              active_last_column;
  logic [ROW_BITS-1:0]                 active_last_row;
  logic [15:0]                         active_activation;
  logic signed [9:0]                   active_lower_limit;
  logic signed [9:0]                   active_upper_limit;
  logic signed [7:0]                   active_floor;

  ring_node u_ring_node (
    .ring_clk            (ring_clk),
    .rst_n               (ring_reset_n),
    .port_rst_n          (ring_port_reset_n),
    .scan_en             (scan_en),
    .ring_in_valid       (ring_in_valid),
    .ring_in_kind        (ring_in_kind),
    .ring_in_hop         (ring_in_hop),
    .ring_in_addr        (ring_in_addr),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_kind       (ring_out_kind),
    .ring_out_hop        (ring_out_hop),
    .ring_out_addr       (ring_out_addr),
    .ring_out_data       (ring_out_data),
    .staging_weights     (staging_weights),
    .staging_biases      (staging_biases),
    .staging_scales      (staging_scales),
    .staging_shifts      (staging_shifts),
    .staging_zero_point  (staging_zero_point),
    .staging_stride2     (staging_stride2),
    .staging_dilation2   (staging_dilation2),
    .staging_last_column (staging_last_column),
    .staging_last_row    (staging_last_row),
    .staging_activation  (staging_activation),
    .commit_request      (commit_request),
    .commit_acknowledge  (commit_acknowledge),
    .clear_request       (clear_request),
    .clear_echo          (clear_echo),
    .status_sticky       (status_sticky),
    .config_valid        (config_valid)
  );

  config_active u_config_active (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .staging_weights     (staging_weights),
    .staging_biases      (staging_biases),
    .staging_scales      (staging_scales),
    .staging_shifts      (staging_shifts),
    .staging_zero_point  (staging_zero_point),
    .staging_stride2     (staging_stride2),
    .staging_dilation2   (staging_dilation2),
    .staging_last_column (staging_last_column),
    .staging_last_row    (staging_last_row),
    .staging_activation  (staging_activation),
    .commit_request      (commit_request),
    .commit_acknowledge  (commit_acknowledge),
    .clear_request       (clear_request),
    .clear_echo          (clear_echo),
    .status_events       (status_events),
    .status_sticky       (status_sticky),
    .config_valid        (config_valid),
    .commit_waiting      (commit_waiting),
    .load_allowed        (load_allowed),
    .active_weights      (active_weights),
    .active_biases       (active_biases),
    .active_scales       (active_scales),
    .active_shifts       (active_shifts),
    .active_zero_point   (active_zero_point),
    .active_stride2      (active_stride2),
    .active_dilation2    (active_dilation2),
    .active_last_column  (active_last_column),
    .active_last_row     (active_last_row),
    .active_activation   (active_activation),
    .active_lower_limit  (active_lower_limit),
    .active_upper_limit  (active_upper_limit),
    .active_floor        (active_floor)
  );

  // --------------------------------------------------------------------------
  // Ingress and sequencer
  // --------------------------------------------------------------------------

  logic                  ready_next;
  logic                  head_take;
  logic                  write_zero;
  logic                  arrival;
  logic                  arrival_first;
  logic                  head_valid;
  logic                  head_first;
  logic                  head_last;
  logic [PIXEL_BITS-1:0] write_data;

  stream_ingress u_stream_ingress (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .port_rst_n    (input_port_reset_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .ready_next    (ready_next),
    .head_take     (head_take),
    .write_zero    (write_zero),
    .arrival       (arrival),
    .arrival_first (arrival_first),
    .head_valid    (head_valid),
    .head_first    (head_first),
    .head_last     (head_last),
    .write_data    (write_data)
  );

  logic                    write_enable;
  logic [ROW_SLOTS-1:0]    write_slot;
  logic                    write_phase;
  logic [ADDRESS_BITS-1:0] write_address;
  logic                    read_enable;
  logic [ROW_SLOTS-1:0]    read_slots;
  logic                    read_phase;
  logic [ADDRESS_BITS-1:0] read_address;
  logic                    window_shift;
  logic [SRAM_COUNT-1:0]   select_top;
  logic [SRAM_COUNT-1:0]   select_middle;
  logic                    early_valid;
  logic [HALF_BITS-1:0]    early_half;
  logic [8:0]              early_mask;
  logic [2:0]              early_left;
  logic [1:0]              early_middle;
  logic                    reserve;
  logic                    space_available;
  logic                    output_taken;
  logic                    result_first;
  logic                    result_last;

  sequencer u_sequencer (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .config_valid    (config_valid),
    .commit_waiting  (commit_waiting),
    .stride2         (active_stride2),
    .dilation2       (active_dilation2),
    .last_column     (active_last_column),
    .last_row        (active_last_row),
    .load_allowed    (load_allowed),
    .head_valid      (head_valid),
    .head_first      (head_first),
    .head_last       (head_last),
    .arrival         (arrival),
    .arrival_first   (arrival_first),
    .head_take       (head_take),
    .write_zero      (write_zero),
    .ready_next      (ready_next),
    .write_enable    (write_enable),
    .write_slot      (write_slot),
    .write_phase     (write_phase),
    .write_address   (write_address),
    .read_enable     (read_enable),
    .read_slots      (read_slots),
    .read_phase      (read_phase),
    .read_address    (read_address),
    .window_shift    (window_shift),
    .select_top      (select_top),
    .select_middle   (select_middle),
    .early_valid     (early_valid),
    .early_half      (early_half),
    .early_mask      (early_mask),
    .early_left      (early_left),
    .early_middle    (early_middle),
    .reserve         (reserve),
    .space_available (space_available),
    .output_taken    (output_taken),
    .result_first    (result_first),
    .result_last     (result_last),
    .status_events   (status_events)
  );

  // --------------------------------------------------------------------------
  // Row memory and window
  // --------------------------------------------------------------------------

  logic [ROW_SLOTS-1:0][1:0][PIXEL_BITS-1:0]                                     read_data;
  logic [LANES-1:0][WINDOW_ROWS-1:0][WINDOW_COLUMNS-1:0][SLOT_CYCLES-1:0][7:0]  window;
  logic [LANES-1:0][WINDOW_ROWS-1:0][SLOT_CYCLES-1:0][7:0]                      column_in;
  logic [LANES-1:0]                                                             lane_shift;
  logic [SRAM_COUNT-1:0]                                                        window_rows;

  row_memory u_row_memory (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_slot    (write_slot),
    .write_phase   (write_phase),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_slots    (read_slots),
    .read_phase    (read_phase),
    .read_address  (read_address),
    .read_data     (read_data),
    .window_load   (lane_shift[0]),
    .window_rows   (window_rows)
  );

  window_crossbar u_window_crossbar (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .read_data     (read_data),
    .write_data    (write_data),
    .shift         (window_shift),
    .select_top    (select_top),
    .select_middle (select_middle),
    .window        (window),
    .column_in     (column_in),
    .window_shift  (lane_shift),
    .window_rows   (window_rows)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic [LANES-1:0]                 result_valid;
  logic [LANES-1:0][HALF_BITS-1:0]  result_half;
  logic [LANES-1:0][7:0]            result_bytes;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [SLOT_CYCLES-1:0][8:0][7:0]       lane_weights;
    logic [SLOT_CYCLES-1:0][BIAS_BITS-1:0]  lane_biases;
    logic [SLOT_CYCLES-1:0][SCALE_BITS-1:0] lane_scales;
    logic [SLOT_CYCLES-1:0][SHIFT_BITS-1:0] lane_shifts;
    logic                                   sum_valid;
    logic [HALF_BITS-1:0]                   sum_half;
    logic [SUM_BITS-1:0]                    sum_value;
    logic [SUM_BITS-1:0]                    sum_value_copy;

    for (genvar half = 0; half < SLOT_CYCLES; half++) begin : g_half
      assign lane_weights[half] = active_weights[lane+LANES*half];
      assign lane_biases[half]  = active_biases[lane+LANES*half];
      assign lane_scales[half]  = active_scales[lane+LANES*half];
      assign lane_shifts[half]  = active_shifts[lane+LANES*half];
    end

    channel_lane #(
      .LANE (lane)
    ) u_channel_lane (
      .clk            (core_clk),
      .rst_n          (core_reset_n),
      .scan_en        (scan_en),
      .window         (window[lane]),
      .column_in      (column_in[lane]),
      .window_shift   (lane_shift[lane]),
      .early_valid    (early_valid),
      .early_half     (early_half),
      .early_mask     (early_mask),
      .early_left     (early_left),
      .early_middle   (early_middle),
      .weights        (lane_weights),
      .biases         (lane_biases),
      .sum_valid      (sum_valid),
      .sum_half       (sum_half),
      .sum_value      (sum_value),
      .sum_value_copy (sum_value_copy)
    );

    requantizer u_requantizer (
      .clk            (core_clk),
      .rst_n          (core_reset_n),
      .scan_en        (scan_en),
      .sum_valid      (sum_valid),
      .sum_half       (sum_half),
      .sum_value      (sum_value),
      .sum_value_copy (sum_value_copy),
      .scales         (lane_scales),
      .shifts         (lane_shifts),
      .zero_point     (active_zero_point),
      .activation_max (active_activation[15:8]),
      .floor_value    (active_floor),
      .lower_limit    (active_lower_limit),
      .upper_limit    (active_upper_limit),
      .result_valid   (result_valid[lane]),
      .result_half    (result_half[lane]),
      .result_byte    (result_bytes[lane])
    );
  end

  // All lanes run in step, so lane 0 marks the results of every lane
  always_ff @(posedge core_clk) begin
    if (core_reset_n) begin
      assert (result_valid == {LANES{result_valid[0]}})
        else $error("dwc_engine: lanes out of step");
      assert (!result_valid[0] || result_half == {LANES{result_half[0]}})
        else $error("dwc_engine: lanes on different channel halves");
    end
  end

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  output_buffer u_output_buffer (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .port_rst_n      (output_port_reset_n),
    .scan_en         (scan_en),
    .reserve         (reserve),
    .space_available (space_available),
    .result_valid    (result_valid[0]),
    .result_half     (result_half[0]),
    .result_bytes    (result_bytes),
    .result_first    (result_first),
    .result_last     (result_last),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tlast    (m_axis_tlast),
    .beat_leaves     (output_taken)
  );

endmodule
