// ============================================================================
// channel_lane.sv
// Nine-tap multiply and sum for one channel
// ============================================================================

module channel_lane
  import dwc_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                                                             clk,
  input  logic                                                             rst_n,
  input  logic                                                             scan_en,

  input  logic [WINDOW_ROWS-1:0][WINDOW_COLUMNS-1:0][SLOT_CYCLES-1:0][7:0] window,
  input  logic [WINDOW_ROWS-1:0][SLOT_CYCLES-1:0][7:0]                     column_in,
  input  logic                                                             window_shift,
  input  logic                                                             early_valid,
  input  logic [HALF_BITS-1:0]                                             early_half,
  input  logic [8:0]                                                       early_mask,
  input  logic [2:0]                                                       early_left,
  input  logic [1:0]                                                       early_middle,

  input  logic [SLOT_CYCLES-1:0][8:0][7:0]                                 weights,
  input  logic [SLOT_CYCLES-1:0][BIAS_BITS-1:0]                            biases,

  output logic                                                             sum_valid,
  output logic [HALF_BITS-1:0]                                             sum_half,
  output logic signed [SUM_BITS-1:0]                                       sum_value,
  output logic signed [SUM_BITS-1:0]                                       sum_value_copy
);

  localparam int TAPS         = 9;
  localparam int PRODUCT_BITS = 16;
  localparam int SOURCES      = WINDOW_COLUMNS + 1;

  // --------------------------------------------------------------------------
  // Window stage
  // --------------------------------------------------------------------------

  // The taps are taken from the window as it stands after this edge, so that
  // the product stage starts from registers. Source 0 is the column that
  // enters on a shift and source k is held column k-1. Tap column j of the
  // next window is source j on a shift and source j+1 otherwise.
  logic [WINDOW_ROWS-1:0][SOURCES-1:0][SLOT_CYCLES-1:0][7:0] sources;

  always_comb begin
    for (int row = 0; row < WINDOW_ROWS; row++) begin
      sources[row][0] = column_in[row];
      for (int column = 0; column < WINDOW_COLUMNS; column++) begin
        sources[row][column+1] = window[row][column];
      end
    end
  end

  logic [2:0]                          left_source;
  logic [2:0]                          middle_source;
  logic [2:0]                          right_source;
  logic [WINDOW_ROWS-1:0][SOURCES-1:0] left_select;
  logic [WINDOW_ROWS-1:0][SOURCES-1:0] middle_select;
  logic [WINDOW_ROWS-1:0][SOURCES-1:0] right_select;

  assign left_source   = early_left + 3'(!window_shift);
  assign middle_source = 3'(early_middle) + 3'(!window_shift);
  assign right_source  = 3'(!window_shift);

  // Left taps lie in columns 1 to 4, middle taps in 0 to 2, right taps in 0
  always_comb begin
    left_select   = '0;
    middle_select = '0;
    right_select  = '0;
    for (int row = 0; row < WINDOW_ROWS; row++) begin
      for (int source = 1; source <= 5; source++) begin
        left_select[row][source] = early_mask[3*row] && (left_source == 3'(source));
      end
      for (int source = 0; source <= 3; source++) begin
        middle_select[row][source] = early_mask[3*row+1] && (middle_source == 3'(source));
      end
      for (int source = 0; source <= 1; source++) begin
        right_select[row][source] = early_mask[3*row+2] && (right_source == 3'(source));
      end
    end
  end

  logic [SLOT_CYCLES-1:0][TAPS-1:0][7:0] selected_taps;

  always_comb begin
    selected_taps = '0;
    for (int half = 0; half < SLOT_CYCLES; half++) begin
      for (int row = 0; row < WINDOW_ROWS; row++) begin
        for (int source = 0; source < SOURCES; source++) begin
          selected_taps[half][3*row]   |= {8{left_select[row][source]}}   & sources[row][source][half];
          selected_taps[half][3*row+1] |= {8{middle_select[row][source]}} & sources[row][source][half];
          selected_taps[half][3*row+2] |= {8{right_select[row][source]}}  & sources[row][source][half];
        end
      end
    end
  end

  logic                 win_clk;
  logic                 win_valid;
  logic [HALF_BITS-1:0] win_half;
  logic [TAPS-1:0][7:0] win_taps;

  clock_gate u_win_gate (
    .clk         (clk),
    .enable      (early_valid),
    .test_enable (scan_en),
    .gated_clk   (win_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= early_valid;
    end
  end

  always_ff @(posedge win_clk) begin
    win_half <= early_half;
  end

  // Tap columns in range, window still for the rest of a slot
  always_ff @(posedge clk) begin
    if (rst_n && early_valid) begin
      assert (early_left >= 3'd1 && early_left <= 3'd4 && early_middle <= 2'd2)
        else $error("channel_lane %0d: tap columns %0d and %0d out of range", LANE, early_left, early_middle);
      assert (early_half == '0 || !window_shift)
        else $error("channel_lane %0d: window shifted in the middle of a slot", LANE);
    end
  end

  // --------------------------------------------------------------------------
  // Taps and weights of each channel half
  // --------------------------------------------------------------------------

  logic [TAPS-1:0][7:0] half_weights;
  logic [BIAS_BITS-1:0] half_bias;

  if (SLOT_CYCLES > 1) begin : g_half_select
    // The window shifts only at a slot start and the tap selects hold for
    // the whole slot, so each cycle of the slot takes its channel half's
    // taps from the same window.
    always_ff @(posedge win_clk) begin
      win_taps <= selected_taps[early_half];
    end

    // Each tap's weight and the bias get their own copy of the half select,
    // to keep its fanout off the multipliers.
    logic [TAPS-1:0][SLOT_CYCLES-1:0] win_weight_select;
    logic [SLOT_CYCLES-1:0]           win_bias_select;

    always_ff @(posedge win_clk) begin
      for (int half = 0; half < SLOT_CYCLES; half++) begin
        for (int tap = 0; tap < TAPS; tap++) begin
          win_weight_select[tap][half] <= early_half == HALF_BITS'(half);
        end
        win_bias_select[half] <= early_half == HALF_BITS'(half);
      end
    end

    always_comb begin
      half_weights = '0;
      half_bias    = '0;
      for (int half = 0; half < SLOT_CYCLES; half++) begin
        for (int tap = 0; tap < TAPS; tap++) begin
          half_weights[tap] |= {8{win_weight_select[tap][half]}} & weights[half][tap];
        end
        half_bias |= {BIAS_BITS{win_bias_select[half]}} & biases[half];
      end
    end
  end else begin : g_single_half
    always_ff @(posedge win_clk) begin
      win_taps <= selected_taps[0];
    end

    assign half_weights = weights[0];
    assign half_bias    = biases[0];
  end

  // --------------------------------------------------------------------------
  // Product stage
  // --------------------------------------------------------------------------

  // Packed, so that the product registers keep the same bit names in the
  // RTL and in the netlist for the register-by-register comparison
  logic [TAPS-1:0][PRODUCT_BITS-1:0] products;

  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      products[tap] = $signed(half_weights[tap]) * $signed(win_taps[tap]);
    end
  end

  logic                           prod_clk;
  logic                           prod_valid;
  logic [HALF_BITS-1:0]           prod_half;
  logic signed [BIAS_BITS-1:0]    prod_bias;
  logic [TAPS-1:0][PRODUCT_BITS-1:0] prod_products;

  clock_gate u_prod_gate (
    .clk         (clk),
    .enable      (win_valid),
    .test_enable (scan_en),
    .gated_clk   (prod_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prod_valid <= 1'b0;
    end else begin
      prod_valid <= win_valid;
    end
  end

  always_ff @(posedge prod_clk) begin
    prod_half     <= win_half;
    prod_bias     <= half_bias;
    prod_products <= products;
  end

  // --------------------------------------------------------------------------
  // Sum stage
  // --------------------------------------------------------------------------

  logic signed [SUM_BITS-1:0] total;

  always_comb begin
    total = SUM_BITS'(prod_bias);
    for (int tap = 0; tap < TAPS; tap++) begin
      total = total + SUM_BITS'($signed(prod_products[tap]));
    end
  end

  logic sum_clk;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (prod_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= prod_valid;
    end
  end

  // The requantizer's upper partial product rows read the copy, which
  // halves the fanout of each sum bit
  always_ff @(posedge sum_clk) begin
    sum_half       <= prod_half;
    sum_value      <= total;
    sum_value_copy <= total;
  end

endmodule
