// ============================================================================
// channel_lane_tb.sv
// Channel lane against an integer reference
// ============================================================================

`timescale 1ns / 1ps

module channel_lane_tb;
  import dwc_pkg::*;

  localparam int LANE = LANES - 1;

  logic                                                             clk = 1'b0;
  logic                                                             rst_n = 1'b0;
  logic                                                             scan_en = 1'b0;
  logic [WINDOW_ROWS-1:0][WINDOW_COLUMNS-1:0][SLOT_CYCLES-1:0][7:0] window;
  logic [WINDOW_ROWS-1:0][SLOT_CYCLES-1:0][7:0]                     column_in;
  logic                                                             window_shift;
  logic                                                             early_valid = 1'b0;
  logic [HALF_BITS-1:0]                                             early_half;
  logic [8:0]                                                       early_mask;
  logic [2:0]                                                       early_left;
  logic [1:0]                                                       early_middle;
  logic [SLOT_CYCLES-1:0][8:0][7:0]                                 weights;
  logic [SLOT_CYCLES-1:0][BIAS_BITS-1:0]                            biases;
  logic                                                             sum_valid;
  logic [HALF_BITS-1:0]                                             sum_half;
  logic signed [SUM_BITS-1:0]                                       sum_value;
  logic signed [SUM_BITS-1:0]                                       sum_value_copy;

  channel_lane #(
    .LANE (LANE)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .window         (window),
    .column_in      (column_in),
    .window_shift   (window_shift),
    .early_valid    (early_valid),
    .early_half     (early_half),
    .early_mask     (early_mask),
    .early_left     (early_left),
    .early_middle   (early_middle),
    .weights        (weights),
    .biases         (biases),
    .sum_valid      (sum_valid),
    .sum_half       (sum_half),
    .sum_value      (sum_value),
    .sum_value_copy (sum_value_copy)
  );

  always #5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  typedef enum int {
    MODE_RANDOM,
    MODE_EXTREME_HIGH,
    MODE_EXTREME_LOW,
    MODE_SCAN_ENABLE
  } mode_t;

  mode_t mode = MODE_RANDOM;

  function automatic logic [7:0] random_byte();
    int choice;
    choice = $urandom_range(0, 9);
    if (choice == 0) begin
      return 8'h80;
    end
    if (choice == 1) begin
      return 8'h7f;
    end
    return 8'($urandom);
  endfunction

  function automatic logic [7:0] mode_byte();
    case (mode)
      MODE_EXTREME_HIGH: return 8'h80;
      MODE_EXTREME_LOW:  return 8'h7f;
      default:           return random_byte();
    endcase
  endfunction

  task automatic drive_window();
    for (int row = 0; row < WINDOW_ROWS; row++) begin
      for (int half = 0; half < SLOT_CYCLES; half++) begin
        for (int column = 0; column < WINDOW_COLUMNS; column++) begin
          window[row][column][half] = mode_byte();
        end
        column_in[row][half] = mode_byte();
      end
    end
  endtask

  task automatic drive_weights();
    for (int half = 0; half < SLOT_CYCLES; half++) begin
      for (int tap = 0; tap < 9; tap++) begin
        weights[half][tap] = (mode == MODE_EXTREME_HIGH || mode == MODE_EXTREME_LOW) ? 8'h80 : random_byte();
      end
      case (mode)
        MODE_EXTREME_HIGH: biases[half] = 24'h7fffff;
        MODE_EXTREME_LOW:  biases[half] = 24'h800000;
        default:           biases[half] = ($urandom_range(0, 3) == 0) ? {24{$urandom_range(0, 1) == 1}} : 24'($urandom);
      endcase
    end
  endtask

  // The window shifts only at the start of a slot
  task automatic drive_controls();
    early_valid  = ($urandom_range(0, 9) < 7);
    early_half   = HALF_BITS'($urandom_range(0, SLOT_CYCLES - 1));
    early_left   = 3'($urandom_range(1, 4));
    early_middle = 2'($urandom_range(0, 2));
    case ($urandom_range(0, 5))
      0:       early_mask = 9'h000;
      1, 2:    early_mask = 9'h1ff;
      default: early_mask = 9'($urandom);
    endcase
    if (mode == MODE_EXTREME_HIGH || mode == MODE_EXTREME_LOW) begin
      early_valid = 1'b1;
      early_mask  = 9'h1ff;
    end
    window_shift = (early_half == '0 || !early_valid) && $urandom_range(0, 1) == 1;
  endtask

  // --------------------------------------------------------------------------
  // Reference
  // --------------------------------------------------------------------------

  typedef struct {
    logic                 valid;
    logic [HALF_BITS-1:0] half;
    int                   value;
    int                   due;
  } expected_t;

  expected_t expected [$];

  typedef logic [WINDOW_ROWS-1:0][WINDOW_COLUMNS-1:0][SLOT_CYCLES-1:0][7:0] window_t;

  logic                 pending_valid = 1'b0;
  logic [HALF_BITS-1:0] pending_half;
  logic [8:0]           pending_mask;
  logic [2:0]           pending_left;
  logic [1:0]           pending_middle;
  window_t              pending_window;

  // The window as it stands after the edge that takes the taps
  function automatic window_t next_window();
    window_t result;
    for (int row = 0; row < WINDOW_ROWS; row++) begin
      for (int column = 0; column < WINDOW_COLUMNS; column++) begin
        if (!window_shift) begin
          result[row][column] = window[row][column];
        end else if (column == 0) begin
          result[row][column] = column_in[row];
        end else begin
          result[row][column] = window[row][column-1];
        end
      end
    end
    return result;
  endfunction

  function automatic int reference_sum(input window_t taps_window, input logic [HALF_BITS-1:0] half,
                                       input logic [8:0] mask, input logic [2:0] left,
                                       input logic [1:0] middle);
    int total;
    int column;
    int pixel;
    int weight;
    total = int'($signed(biases[half]));
    for (int row = 0; row < 3; row++) begin
      for (int tap_column = 0; tap_column < 3; tap_column++) begin
        if (tap_column == 0) begin
          column = int'(left);
        end else if (tap_column == 1) begin
          column = int'(middle);
        end else begin
          column = 0;
        end
        pixel  = mask[3*row+tap_column] ? int'($signed(taps_window[row][column][half])) : 0;
        weight = int'($signed(weights[half][3*row+tap_column]));
        total  = total + weight * pixel;
      end
    end
    return total;
  endfunction

  // --------------------------------------------------------------------------
  // Cycle loop
  // --------------------------------------------------------------------------

  int cycle    = 0;
  int checked  = 0;
  int errors   = 0;
  int resets   = 0;
  int extremes = 0;

  always @(negedge clk) begin
    expected_t entry;

    // A reset at the last edge clears every stage
    if (!rst_n) begin
      foreach (expected[index]) begin
        expected[index].valid = 1'b0;
      end
      pending_valid = 1'b0;
    end

    // Outputs due now
    while (expected.size() > 0 && expected[0].due == cycle) begin
      entry = expected.pop_front();
      if (sum_valid !== entry.valid) begin
        $error("cycle %0d: sum_valid %b, expected %b", cycle, sum_valid, entry.valid);
        errors++;
      end else if (entry.valid) begin
        checked++;
        if (entry.value == 8536063 || entry.value == -8534912) begin
          extremes++;
        end
        if (sum_half !== entry.half || int'(sum_value) != entry.value || $isunknown(sum_value)) begin
          $error("cycle %0d: half %0d sum %0d, expected half %0d sum %0d",
                 cycle, sum_half, sum_value, entry.half, entry.value);
          errors++;
        end
        if (sum_value_copy !== sum_value) begin
          $error("cycle %0d: sum copy %0d differs from sum %0d", cycle, sum_value_copy, sum_value);
          errors++;
        end
      end
    end

    // Weights for the product edge of the taps taken one cycle ago
    drive_weights();
    entry.valid = pending_valid;
    entry.half  = pending_half;
    entry.value = pending_valid ? reference_sum(pending_window, pending_half, pending_mask, pending_left, pending_middle) : 0;
    entry.due   = cycle + 2;
    expected.push_back(entry);

    // Controls and window for the next edge
    drive_controls();
    drive_window();
    pending_valid  = early_valid;
    pending_half   = early_half;
    pending_mask   = early_mask;
    pending_left   = early_left;
    pending_middle = early_middle;
    pending_window = next_window();

    scan_en = (mode == MODE_SCAN_ENABLE) ? 1'($urandom_range(0, 1)) : 1'b0;

    // Occasional reset in mid-traffic
    if (cycle < 4) begin
      rst_n = 1'b0;
    end else if (cycle > 20 && $urandom_range(0, 499) == 0) begin
      rst_n = 1'b0;
      resets++;
    end else begin
      rst_n = 1'b1;
    end

    cycle++;
  end

  // --------------------------------------------------------------------------
  // Test phases
  // --------------------------------------------------------------------------

  int cycles_per_phase = 4000;

  initial begin
    void'($value$plusargs("cycles=%d", cycles_per_phase));

    mode = MODE_EXTREME_HIGH;
    repeat (20) @(posedge clk);
    mode = MODE_EXTREME_LOW;
    repeat (20) @(posedge clk);
    mode = MODE_RANDOM;
    repeat (cycles_per_phase) @(posedge clk);
    mode = MODE_SCAN_ENABLE;
    repeat (cycles_per_phase / 4) @(posedge clk);
    mode = MODE_RANDOM;
    repeat (10) @(posedge clk);

    if (extremes == 0) begin
      $error("the extreme sums were never checked");
      errors++;
    end
    if (errors != 0 || checked == 0) begin
      $fatal(1, "channel_lane_tb: FAILED, %0d errors, %0d sums checked", errors, checked);
    end
    $display("channel_lane_tb: PASSED, LANES=%0d, %0d sums checked, %0d resets", LANES, checked, resets);
    $finish;
  end

endmodule
