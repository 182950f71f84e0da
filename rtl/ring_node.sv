// ============================================================================
// ring_node.sv
// Ring packet stage, staging registers and status
// ============================================================================

module ring_node
  import dwc_pkg::*;
(
  input  logic                                ring_clk,
  input  logic                                rst_n,
  input  logic                                port_rst_n,
  input  logic                                scan_en,

  input  logic                                ring_in_valid,
  input  logic [1:0]                          ring_in_kind,
  input  logic [2:0]                          ring_in_hop,
  input  logic [5:0]                          ring_in_addr,
  input  logic [31:0]                         ring_in_data,

  output logic                                ring_out_valid,
  output logic [1:0]                          ring_out_kind,
  output logic [2:0]                          ring_out_hop,
  output logic [5:0]                          ring_out_addr,
  output logic [31:0]                         ring_out_data,

  output logic [CHANNELS-1:0][8:0][7:0]       staging_weights,
  output logic [CHANNELS-1:0][BIAS_BITS-1:0]  staging_biases,
  output logic [CHANNELS-1:0][SCALE_BITS-1:0] staging_scales,
  output logic [CHANNELS-1:0][SHIFT_BITS-1:0] staging_shifts,
  output logic [7:0]                          staging_zero_point,
  output logic                                staging_stride2,
  output logic                                staging_dilation2,
  output logic [COLUMN_BITS-1:0]              staging_last_column,
  output logic [ROW_BITS-1:0]                 staging_last_row,
  output logic [15:0]                         staging_activation,

  output logic                                commit_request,
  input  logic                                commit_acknowledge,
  output logic                                clear_request,
  input  logic                                clear_echo,
  input  logic [3:0]                          status_sticky,
  input  logic                                config_valid
);

  localparam int TAPS             = 9;
  localparam int WEIGHT_WORDS     = 3;

  // Register map
  localparam int ADDRESS_BIAS     = 'h18;
  localparam int ADDRESS_SCALE    = 'h20;
  localparam int ADDRESS_MODE     = 'h28;
  localparam int ADDRESS_GEOMETRY = 'h29;
  localparam int ADDRESS_COMMIT   = 'h2A;
  localparam int ADDRESS_STATUS   = 'h2B;
  localparam int ADDRESS_IDENT    = 'h2C;
  localparam int ADDRESS_ACTIVATION = 'h2D;
  localparam int ADDRESS_SPACE    = 64;

  localparam logic [31:0] IDENT_VALUE = 32'hDC33_0000 | 32'(LANES);
  localparam logic [7:0]  REVISION    = 8'h04;

  // --------------------------------------------------------------------------
  // Core-domain levels
  // --------------------------------------------------------------------------

  logic       acknowledge_synced;
  logic       echo_synced;
  logic [3:0] sticky_synced;
  logic       config_valid_synced;

  bit_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (rst_n),
    .data_in  (commit_acknowledge),
    .data_out (acknowledge_synced)
  );

  bit_sync u_echo_sync (
    .clk      (ring_clk),
    .rst_n    (rst_n),
    .data_in  (clear_echo),
    .data_out (echo_synced)
  );

  bit_sync u_config_valid_sync (
    .clk      (ring_clk),
    .rst_n    (rst_n),
    .data_in  (config_valid),
    .data_out (config_valid_synced)
  );

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_sticky_sync
    bit_sync u_sync (
      .clk      (ring_clk),
      .rst_n    (rst_n),
      .data_in  (status_sticky[bit_index]),
      .data_out (sticky_synced[bit_index])
    );
  end

  // A commit stays pending until the acknowledge has fallen again, so that a
  // new request can never meet an old acknowledge in the core.
  logic commit_pending;
  logic clear_busy;

  assign commit_pending = commit_request || acknowledge_synced;
  assign clear_busy     = clear_request || echo_synced;

  // --------------------------------------------------------------------------
  // Request decode
  // --------------------------------------------------------------------------

  logic is_request;
  logic read_here;
  logic write_here;
  logic address_mapped;
  logic address_staging;
  logic address_commit;
  logic address_status;
  logic address_activation;
  logic write_refused;
  logic write_enable;

  assign is_request = ring_in_valid && (ring_in_kind == KIND_READ || ring_in_kind == KIND_WRITE);
  assign read_here  = is_request && ring_in_hop == 3'd0 && ring_in_kind == KIND_READ;
  assign write_here = is_request && ring_in_hop == 3'd0 && ring_in_kind == KIND_WRITE;

  assign address_mapped     = ring_in_addr <= 6'(ADDRESS_ACTIVATION);
  assign address_activation = ring_in_addr == 6'(ADDRESS_ACTIVATION);
  assign address_staging    = ring_in_addr <= 6'(ADDRESS_GEOMETRY) || address_activation;
  assign address_commit     = ring_in_addr == 6'(ADDRESS_COMMIT);
  assign address_status     = ring_in_addr == 6'(ADDRESS_STATUS);

  // A last column beyond the row memory is refused. The GEOMETRY field
  // keeps its nine bits where the memory holds fewer columns.
  localparam int GEOMETRY_COLUMN_BITS = 9;

  logic geometry_refused;

  if (COLUMN_BITS < GEOMETRY_COLUMN_BITS) begin : g_geometry_limit
    assign geometry_refused = ring_in_addr == 6'(ADDRESS_GEOMETRY)
                           && ring_in_data[GEOMETRY_COLUMN_BITS-1:COLUMN_BITS] != '0;
  end else begin : g_geometry_whole
    assign geometry_refused = 1'b0;
  end

  assign write_refused = !address_mapped
                      || ring_in_addr == 6'(ADDRESS_IDENT)
                      || geometry_refused
                      || (commit_pending && (address_staging || address_commit));

  // Writes are held off in reset because the staging registers have none
  assign write_enable = write_here && !write_refused && rst_n;

  logic [ADDRESS_GEOMETRY:0] word_select;

  for (genvar word = 0; word <= ADDRESS_GEOMETRY; word++) begin : g_word_select
    assign word_select[word] = write_enable && ring_in_addr == 6'(word);
  end

  // --------------------------------------------------------------------------
  // Staging registers
  // --------------------------------------------------------------------------

  // Each register word has its own clock gate, opened by a write to it
  logic [ADDRESS_GEOMETRY:0] word_clk;

  for (genvar word = 0; word <= ADDRESS_GEOMETRY; word++) begin : g_word_gate
    clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (word_select[word]),
      .test_enable (scan_en),
      .gated_clk   (word_clk[word])
    );
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      logic [7:0] staging_weight;

      always_ff @(posedge word_clk[WEIGHT_WORDS*channel + tap/4]) begin
        staging_weight <= ring_in_data[8*(tap%4) +: 8];
      end

      assign staging_weights[channel][tap] = staging_weight;
    end

    logic [BIAS_BITS-1:0]  staging_bias;
    logic [SCALE_BITS-1:0] staging_scale;
    logic [SHIFT_BITS-1:0] staging_shift;

    always_ff @(posedge word_clk[ADDRESS_BIAS + channel]) begin
      staging_bias <= ring_in_data[BIAS_BITS-1:0];
    end

    always_ff @(posedge word_clk[ADDRESS_SCALE + channel]) begin
      staging_scale <= ring_in_data[SCALE_BITS-1:0];
      staging_shift <= ring_in_data[16 +: SHIFT_BITS];
    end

    assign staging_biases[channel] = staging_bias;
    assign staging_scales[channel] = staging_scale;
    assign staging_shifts[channel] = staging_shift;
  end

  always_ff @(posedge word_clk[ADDRESS_MODE]) begin
    staging_stride2    <= ring_in_data[0];
    staging_dilation2  <= ring_in_data[1];
    staging_zero_point <= ring_in_data[15:8];
  end

  always_ff @(posedge word_clk[ADDRESS_GEOMETRY]) begin
    staging_last_column <= ring_in_data[COLUMN_BITS-1:0];
    staging_last_row    <= ring_in_data[16 +: ROW_BITS];
  end

  // --------------------------------------------------------------------------
  // Activation bounds
  // --------------------------------------------------------------------------

  // The ring reset loads the defaults, but only once the commit request has
  // been low for a ring edge. The core can still copy the staging registers
  // in the two core cycles after it last saw the request, so the load must
  // come at least one ring period after the request falls.
  localparam logic [15:0] ACTIVATION_DEFAULT = 16'h7F80;

  logic activation_default_load;
  logic activation_enable;
  logic activation_clk;

  assign activation_default_load = !rst_n && !commit_request;
  assign activation_enable       = (write_enable && address_activation) || activation_default_load;

  clock_gate u_activation_gate (
    .clk         (ring_clk),
    .enable      (activation_enable),
    .test_enable (scan_en),
    .gated_clk   (activation_clk)
  );

  always_ff @(posedge activation_clk) begin
    if (!rst_n) begin
      staging_activation <= ACTIVATION_DEFAULT;
    end else begin
      staging_activation <= ring_in_data[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Ring reset flag
  // --------------------------------------------------------------------------

  // Set by every internal ring reset and cleared by any answered STATUS
  // write, whether or not a clear of the sticky bits is still running
  logic ring_reset_flag;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_reset_flag <= 1'b1;
    end else if (write_enable && address_status) begin
      ring_reset_flag <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Revision
  // --------------------------------------------------------------------------

  // A derivative's package names its own part code and revision
  localparam bit          DERIVATIVE    = DERIVATIVE_PART_CODE != 16'h0000;
  localparam logic [31:0] PART_IDENT    = DERIVATIVE ? {DERIVATIVE_PART_CODE, IDENT_VALUE[15:0]} : IDENT_VALUE;
  localparam logic [7:0]  TIED_REVISION = DERIVATIVE ? DERIVATIVE_REVISION : REVISION;

  // Each bit comes from a tie cell of its own, so that synthesis keeps it
  // out of the read logic's constants
  logic [7:0] revision;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_revision
    revision_tie #(
      .VALUE (TIED_REVISION[bit_index])
    ) u_tie (
      .value (revision[bit_index])
    );
  end

  // --------------------------------------------------------------------------
  // Commit and status clear requests
  // --------------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      commit_request <= 1'b0;
      clear_request  <= 1'b0;
    end else begin
      if (write_enable && address_commit && ring_in_data[0]) begin
        commit_request <= 1'b1;
      end else if (acknowledge_synced) begin
        commit_request <= 1'b0;
      end

      if (write_enable && address_status && !clear_busy) begin
        clear_request <= 1'b1;
      end else if (echo_synced) begin
        clear_request <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------

  logic [ADDRESS_SPACE-1:0][31:0] register_word;

  always_comb begin
    register_word = '0;

    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        register_word[WEIGHT_WORDS*channel + tap/4][8*(tap%4) +: 8] = staging_weights[channel][tap];
      end

      register_word[ADDRESS_BIAS + channel][BIAS_BITS-1:0]     = staging_biases[channel];
      register_word[ADDRESS_SCALE + channel][SCALE_BITS-1:0]   = staging_scales[channel];
      register_word[ADDRESS_SCALE + channel][16 +: SHIFT_BITS] = staging_shifts[channel];
    end

    register_word[ADDRESS_MODE][0]                    = staging_stride2;
    register_word[ADDRESS_MODE][1]                    = staging_dilation2;
    register_word[ADDRESS_MODE][15:8]                 = staging_zero_point;
    register_word[ADDRESS_GEOMETRY][COLUMN_BITS-1:0]  = staging_last_column;
    register_word[ADDRESS_GEOMETRY][16 +: ROW_BITS]   = staging_last_row;
    register_word[ADDRESS_COMMIT][0]                  = commit_pending;
    register_word[ADDRESS_STATUS][3:0]                = sticky_synced;
    register_word[ADDRESS_STATUS][8]                  = config_valid_synced;
    register_word[ADDRESS_STATUS][9]                  = commit_pending;
    register_word[ADDRESS_STATUS][10]                 = ring_reset_flag;
    register_word[ADDRESS_IDENT]                      = PART_IDENT;
    register_word[ADDRESS_IDENT][15:8]                = revision;
    register_word[ADDRESS_ACTIVATION][15:0]           = staging_activation;
  end

  // --------------------------------------------------------------------------
  // Packet stage
  // --------------------------------------------------------------------------

  logic [1:0]  next_kind;
  logic [2:0]  next_hop;
  logic [31:0] next_data;

  always_comb begin
    next_kind = ring_in_kind;
    next_hop  = ring_in_hop;
    next_data = ring_in_data;

    if (is_request && ring_in_hop != 3'd0) begin
      next_hop = ring_in_hop - 3'd1;
    end

    if (read_here) begin
      next_kind = address_mapped ? KIND_RESPONSE : KIND_ERROR;
      next_data = register_word[ring_in_addr];
    end

    if (write_here && write_refused) begin
      next_kind = KIND_ERROR;
      next_data = '0;
    end else if (write_here) begin
      next_kind = KIND_RESPONSE;
    end
  end

  logic packet_valid;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      packet_valid  <= 1'b0;
      ring_out_kind <= KIND_READ;
      ring_out_hop  <= '0;
      ring_out_addr <= '0;
      ring_out_data <= '0;
    end else begin
      packet_valid <= ring_in_valid;

      if (ring_in_valid) begin
        ring_out_kind <= next_kind;
        ring_out_hop  <= next_hop;
        ring_out_addr <= ring_in_addr;
        ring_out_data <= next_data;
      end
    end
  end

  // The reset asserts asynchronously, so gating the valid with it drops a
  // packet at once, even before the next ring edge or with the clock stopped.
  assign ring_out_valid = packet_valid && port_rst_n;

endmodule
