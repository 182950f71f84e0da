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
  input  logic                                                             early_valid,
  input  logic [HALF_BITS-1:0]                                             early_half,
  input  logic [8:0]                                                       early_mask,
  input  logic [2:0]                                                       early_left,
  input  logic [1:0]                                                       early_middle,

  input  logic [SLOT_CYCLES-1:0][8:0][7:0]                                 weights,
  input  logic [SLOT_CYCLES-1:0][BIAS_BITS-1:0]                            biases,

  output logic                                                             sum_valid,
  output logic [HALF_BITS-1:0]                                             sum_half,
  output logic signed [SUM_BITS-1:0]                                       sum_value
);

  localparam int TAPS         = 9;
  localparam int PRODUCT_BITS = 16;

  // --------------------------------------------------------------------------
  // Window stage
  // --------------------------------------------------------------------------

  // The tap selects are decoded to one-hot and masked ahead of the window
  // register, so that the product stage starts with a plain AND-OR.
  logic [WINDOW_ROWS-1:0][3:0] left_select;
  logic [WINDOW_ROWS-1:0][2:0] middle_select;
  logic [WINDOW_ROWS-1:0]      right_select;

  always_comb begin
    for (int row = 0; row < WINDOW_ROWS; row++) begin
      for (int column = 1; column <= 4; column++) begin
        left_select[row][column-1] = early_mask[3*row] && (early_left == 3'(column));
      end
      for (int column = 0; column <= 2; column++) begin
        middle_select[row][column] = early_mask[3*row+1] && (early_middle == 2'(column));
      end
      right_select[row] = early_mask[3*row+2];
    end
  end

  logic                        win_clk;
  logic                        win_valid;
  logic [HALF_BITS-1:0]        win_half;
  logic [WINDOW_ROWS-1:0][3:0] win_left_select;
  logic [WINDOW_ROWS-1:0][2:0] win_middle_select;
  logic [WINDOW_ROWS-1:0]      win_right_select;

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

  // Each lane registers its own copy of these selects to cut their fanout
  always_ff @(posedge win_clk) begin
    win_half          <= early_half;
    win_left_select   <= left_select;
    win_middle_select <= middle_select;
    win_right_select  <= right_select;
  end

  // Tap columns in range
  always_ff @(posedge clk) begin
    if (rst_n && early_valid) begin
      assert (early_left >= 3'd1 && early_left <= 3'd4 && early_middle <= 2'd2)
        else $error("channel_lane %0d: tap columns %0d and %0d out of range", LANE, early_left, early_middle);
    end
  end

  // --------------------------------------------------------------------------
  // Half and tap select
  // --------------------------------------------------------------------------

  logic [WINDOW_ROWS-1:0][WINDOW_COLUMNS-1:0][7:0] half_window;
  logic [TAPS-1:0][7:0]                             half_weights;
  logic [BIAS_BITS-1:0]                             half_bias;

  if (SLOT_CYCLES > 1) begin : g_half_select
    logic [SLOT_CYCLES-1:0] win_half_select;

    always_ff @(posedge win_clk) begin
      for (int half = 0; half < SLOT_CYCLES; half++) begin
        win_half_select[half] <= early_half == HALF_BITS'(half);
      end
    end

    always_comb begin
      half_window  = '0;
      half_weights = '0;
      half_bias    = '0;
      for (int half = 0; half < SLOT_CYCLES; half++) begin
        for (int row = 0; row < WINDOW_ROWS; row++) begin
          for (int column = 0; column < WINDOW_COLUMNS; column++) begin
            half_window[row][column] |= {8{win_half_select[half]}} & window[row][column][half];
          end
        end
        for (int tap = 0; tap < TAPS; tap++) begin
          half_weights[tap] |= {8{win_half_select[half]}} & weights[half][tap];
        end
        half_bias |= {BIAS_BITS{win_half_select[half]}} & biases[half];
      end
    end
  end else begin : g_single_half
    always_comb begin
      for (int row = 0; row < WINDOW_ROWS; row++) begin
        for (int column = 0; column < WINDOW_COLUMNS; column++) begin
          half_window[row][column] = window[row][column][0];
        end
      end
    end

    assign half_weights = weights[0];
    assign half_bias    = biases[0];
  end

  logic [TAPS-1:0][7:0] tap_pixels;

  always_comb begin
    for (int row = 0; row < WINDOW_ROWS; row++) begin
      tap_pixels[3*row]   = '0;
      tap_pixels[3*row+1] = '0;
      for (int column = 1; column <= 4; column++) begin
        tap_pixels[3*row] |= {8{win_left_select[row][column-1]}} & half_window[row][column];
      end
      for (int column = 0; column <= 2; column++) begin
        tap_pixels[3*row+1] |= {8{win_middle_select[row][column]}} & half_window[row][column];
      end
      tap_pixels[3*row+2] = {8{win_right_select[row]}} & half_window[row][0];
    end
  end

  // --------------------------------------------------------------------------
  // Product stage
  // --------------------------------------------------------------------------

  logic signed [PRODUCT_BITS-1:0] products [TAPS];

  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      products[tap] = $signed(half_weights[tap]) * $signed(tap_pixels[tap]);
    end
  end

  logic                           prod_clk;
  logic                           prod_valid;
  logic [HALF_BITS-1:0]           prod_half;
  logic signed [BIAS_BITS-1:0]    prod_bias;
  logic signed [PRODUCT_BITS-1:0] prod_products [TAPS];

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
      total = total + SUM_BITS'(prod_products[tap]);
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

  always_ff @(posedge sum_clk) begin
    sum_half  <= prod_half;
    sum_value <= total;
  end

endmodule
