// ============================================================================
// config_active.sv
// Active configuration, commit handshake and sticky status
// ============================================================================

module config_active
  import dwc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic [CHANNELS-1:0][8:0][7:0]       staging_weights,
  input  logic [CHANNELS-1:0][BIAS_BITS-1:0]  staging_biases,
  input  logic [CHANNELS-1:0][SCALE_BITS-1:0] staging_scales,
  input  logic [CHANNELS-1:0][SHIFT_BITS-1:0] staging_shifts,
  input  logic [7:0]                          staging_zero_point,
  input  logic                                staging_stride2,
  input  logic                                staging_dilation2,
  input  logic [COLUMN_BITS-1:0]              staging_last_column,
  input  logic [ROW_BITS-1:0]                 staging_last_row,
  input  logic [15:0]                         staging_activation,

  input  logic                                commit_request,
  output logic                                commit_acknowledge,
  input  logic                                clear_request,
  output logic                                clear_echo,
  input  logic [3:0]                          status_events,
  output logic [3:0]                          status_sticky,
  output logic                                config_valid,
  output logic                                commit_waiting,
  input  logic                                load_allowed,

  output logic [CHANNELS-1:0][8:0][7:0]       active_weights,
  output logic [CHANNELS-1:0][BIAS_BITS-1:0]  active_biases,
  output logic [CHANNELS-1:0][SCALE_BITS-1:0] active_scales,
  output logic [CHANNELS-1:0][SHIFT_BITS-1:0] active_shifts,
  output logic [7:0]                          active_zero_point,
  output logic                                active_stride2,
  output logic                                active_dilation2,
  output logic [COLUMN_BITS-1:0]              active_last_column,
  output logic [ROW_BITS-1:0]                 active_last_row,
  output logic [15:0]                         active_activation,
  output logic signed [9:0]                   active_lower_limit,
  output logic signed [9:0]                   active_upper_limit,
  output logic signed [7:0]                   active_floor
);

  // --------------------------------------------------------------------------
  // Ring-domain levels
  // --------------------------------------------------------------------------

  logic request_synced;
  logic clear_synced;

  bit_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (commit_request),
    .data_out (request_synced)
  );

  bit_sync u_clear_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (clear_request),
    .data_out (clear_synced)
  );

  // --------------------------------------------------------------------------
  // Commit handshake
  // --------------------------------------------------------------------------

  // The copy is held off while the reset is asserted, so that the active
  // registers only ever change together with the acknowledge.
  logic copy;

  assign commit_waiting = request_synced && !commit_acknowledge;
  assign copy           = commit_waiting && load_allowed && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_acknowledge <= 1'b0;
      config_valid       <= 1'b0;
    end else begin
      if (copy) begin
        commit_acknowledge <= 1'b1;
        config_valid       <= 1'b1;
      end else if (!request_synced) begin
        commit_acknowledge <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Active registers
  // --------------------------------------------------------------------------

  // The staging registers are held stable from the request until the
  // acknowledge returns, so they are sampled here without synchronizers.
  // Their paths are bounded by one core period in the constraints.
  logic active_clk;

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_weights     <= staging_weights;
    active_biases      <= staging_biases;
    active_scales      <= staging_scales;
    active_shifts      <= staging_shifts;
    active_zero_point  <= staging_zero_point;
    active_stride2     <= staging_stride2;
    active_dilation2   <= staging_dilation2;
    active_last_column <= staging_last_column;
    active_last_row    <= staging_last_row;
    active_activation  <= staging_activation;
  end

  // --------------------------------------------------------------------------
  // Clamp limits
  // --------------------------------------------------------------------------

  // The requantizers compare their value before the zero point with the
  // bounds less the zero point. The limits are registered one cycle after
  // the active registers, which is long before the first result of a new
  // frame reaches the clamp, so that no adder of configuration bits lies on
  // the output stage's paths.
  logic signed [7:0] activation_min;
  logic signed [7:0] activation_max;
  logic signed [7:0] zero_point;

  assign activation_min = active_activation[7:0];
  assign activation_max = active_activation[15:8];
  assign zero_point     = active_zero_point;

  always_ff @(posedge clk) begin
    active_lower_limit <= 10'(activation_min) - 10'(zero_point);
    active_upper_limit <= 10'(activation_max) - 10'(zero_point);
    active_floor       <= (activation_min > activation_max) ? activation_max : activation_min;
  end

  // --------------------------------------------------------------------------
  // Sticky status
  // --------------------------------------------------------------------------

  logic clear_edge;

  assign clear_edge = clear_synced && !clear_echo;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_echo    <= 1'b0;
      status_sticky <= '0;
    end else begin
      clear_echo    <= clear_synced;
      status_sticky <= status_events | (status_sticky & {4{!clear_edge}});
    end
  end

endmodule
