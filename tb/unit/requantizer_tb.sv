// ============================================================================
// requantizer_tb.sv
// Requantizer against an integer reference
// ============================================================================

`timescale 1ns / 1ps

module requantizer_tb;
  import dwc_pkg::*;

  logic                                   clk = 1'b0;
  logic                                   rst_n = 1'b0;
  logic                                   scan_en = 1'b0;
  logic                                   sum_valid = 1'b0;
  logic [HALF_BITS-1:0]                   sum_half;
  logic signed [SUM_BITS-1:0]             sum_value;
  logic signed [SUM_BITS-1:0]             sum_value_copy;
  logic [SLOT_CYCLES-1:0][SCALE_BITS-1:0] scales;
  logic [SLOT_CYCLES-1:0][SHIFT_BITS-1:0] shifts;
  logic signed [7:0]                      zero_point;
  logic                                   result_valid;
  logic [HALF_BITS-1:0]                   result_half;
  logic signed [7:0]                      result_byte;
  logic signed [9:0]                      lower_limit;
  logic signed [9:0]                      upper_limit;

  // The lane registers the copy from the same sum
  assign sum_value_copy = sum_value;

  // Clamp at its defaults, which leave plain saturation. The active
  // configuration gives the limits less the zero point.
  assign lower_limit = -10'sd128 - 10'(zero_point);
  assign upper_limit = 10'sd127 - 10'(zero_point);

  requantizer dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sum_valid      (sum_valid),
    .sum_half       (sum_half),
    .sum_value      (sum_value),
    .sum_value_copy (sum_value_copy),
    .scales         (scales),
    .shifts         (shifts),
    .zero_point     (zero_point),
    .activation_max (8'sd127),
    .floor_value    (-8'sd128),
    .lower_limit    (lower_limit),
    .upper_limit    (upper_limit),
    .result_valid   (result_valid),
    .result_half    (result_half),
    .result_byte    (result_byte)
  );

  always #5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Reference
  // --------------------------------------------------------------------------

  // Division with ties away from zero, written without the shift identity
  function automatic longint round_divide(input longint value, input int shift);
    longint unsigned magnitude;
    longint unsigned quotient;
    longint unsigned remainder;
    magnitude = (value < 0) ? longint'(-value) : longint'(value);
    quotient  = magnitude / (64'd1 << shift);
    remainder = magnitude % (64'd1 << shift);
    if (shift > 0 && 2 * remainder >= (64'd1 << shift)) begin
      quotient++;
    end
    return (value < 0) ? -longint'(quotient) : longint'(quotient);
  endfunction

  function automatic longint round_identity(input longint value, input int shift);
    if (shift == 0) begin
      return value;
    end
    return (value + (64'sd1 <<< (shift - 1)) - ((value < 0) ? 64'sd1 : 64'sd0)) >>> shift;
  endfunction

  function automatic int saturate(input longint value);
    if (value > 127) begin
      return 127;
    end
    if (value < -128) begin
      return -128;
    end
    return int'(value);
  endfunction

  function automatic int reference(input int sum, input int scale, input int shift, input int zero);
    return saturate(round_divide(longint'(sum) * longint'(scale), shift) + longint'(zero));
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  typedef struct {
    int sum;
    int scale;
    int shift;
    int zero;
    int result;
  } case_t;

  // Worked cases with their results typed in
  case_t directed [] = '{
    '{8536063, 65535, 40, 0, 1},
    '{-8536063, 65535, 40, 0, -1},
    '{1, 1, 41, 0, 0},
    '{-1, 1, 41, 0, 0},
    '{8536063, 65535, 63, 0, 0},
    '{-16777216, 65535, 63, 5, 5},
    '{-16777216, 65535, 40, 0, -1},
    '{3, 1, 1, 0, 2},
    '{-3, 1, 1, 0, -2},
    '{1, 1, 1, 0, 1},
    '{-1, 1, 1, 0, -1},
    '{-1, 1, 2, 0, 0},
    '{-2, 1, 2, 0, -1},
    '{-5, 0, 3, 0, 0},
    '{100, 1, 0, 27, 127},
    '{100, 1, 0, 28, 127},
    '{-100, 1, 0, -28, -128},
    '{-100, 1, 0, -29, -128},
    '{255, 1, 0, -128, 127},
    '{256, 1, 0, -128, 127},
    '{254, 1, 0, -127, 127},
    '{-255, 1, 0, 127, -128},
    '{-256, 1, 0, 127, -128},
    '{-257, 1, 0, 127, -128},
    '{-254, 1, 0, 127, -127},
    '{16777215, 65535, 0, 0, 127},
    '{-16777216, 65535, 0, 0, -128},
    '{-16777216, 65535, 33, -128, -128},
    '{511, 2, 2, -128, 127},
    '{-513, 2, 2, 127, -128}
  };

  int directed_index = 0;

  function automatic int random_sum();
    case ($urandom_range(0, 7))
      0:       return 8536063;
      1:       return -8534912;
      2:       return ($urandom_range(0, 1) == 1) ? 16777215 : -16777216;
      3:       return $urandom_range(0, 2000) - 1000;
      default: return int'($signed(25'($urandom)));
    endcase
  endfunction

  function automatic int random_scale();
    case ($urandom_range(0, 7))
      0:       return 0;
      1:       return 1;
      2:       return 65535;
      default: return $urandom_range(0, 65535);
    endcase
  endfunction

  function automatic int random_shift();
    case ($urandom_range(0, 7))
      0:       return $urandom_range(41, 63);
      1:       return $urandom_range(0, 3);
      default: return $urandom_range(0, 40);
    endcase
  endfunction

  function automatic int random_zero();
    case ($urandom_range(0, 5))
      0:       return 127;
      1:       return -128;
      2:       return 0;
      default: return $urandom_range(0, 255) - 128;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Cycle loop
  // --------------------------------------------------------------------------

  typedef struct {
    logic                 valid;
    logic [HALF_BITS-1:0] half;
    int                   zero;
    longint               scaled;
    int                   result;
    int                   typed;
    int                   due;
  } expected_t;

  expected_t expected [$];

  int  cycle        = 0;
  int  checked      = 0;
  int  typed_checks = 0;
  int  errors       = 0;
  int  resets       = 0;
  bit  scan_phase   = 1'b0;
  bit  run_directed = 1'b0;

  always @(negedge clk) begin
    expected_t entry;
    case_t     stimulus;
    int        result;

    if (!rst_n) begin
      foreach (expected[index]) begin
        expected[index].valid = 1'b0;
      end
    end

    // Results due now
    while (expected.size() > 0 && expected[0].due == cycle) begin
      entry = expected.pop_front();
      if (result_valid !== entry.valid) begin
        $error("cycle %0d: result_valid %b, expected %b", cycle, result_valid, entry.valid);
        errors++;
      end else if (entry.valid) begin
        checked++;
        result = entry.result;
        if (result_half !== entry.half || $isunknown(result_byte) || int'(result_byte) != result) begin
          $error("cycle %0d: half %0d byte %0d, expected half %0d byte %0d (scaled %0d, zero point %0d)",
                 cycle, result_half, result_byte, entry.half, result, entry.scaled, entry.zero);
          errors++;
        end
        if (entry.typed != 1000) begin
          typed_checks++;
          if (entry.typed != result) begin
            $error("reference gives %0d where %0d is written", result, entry.typed);
            errors++;
          end
        end
      end
    end

    // Next sum, with scale and shift of its half
    sum_half = HALF_BITS'($urandom_range(0, SLOT_CYCLES - 1));
    for (int half = 0; half < SLOT_CYCLES; half++) begin
      scales[half] = 16'(random_scale());
      shifts[half] = 6'(random_shift());
    end
    stimulus.zero   = random_zero();
    stimulus.result = 1000;
    if (run_directed && directed_index < directed.size()) begin
      stimulus  = directed[directed_index];
      sum_valid = 1'b1;
      directed_index++;
      scales[sum_half] = 16'(stimulus.scale);
      shifts[sum_half] = 6'(stimulus.shift);
      sum_value        = 25'(stimulus.sum);
    end else begin
      sum_valid = ($urandom_range(0, 9) < 8);
      sum_value = 25'(random_sum());
    end

    entry.valid  = sum_valid;
    entry.half   = sum_half;
    entry.zero   = stimulus.zero;
    entry.scaled = round_divide(longint'(sum_value) * longint'(scales[sum_half]), int'(shifts[sum_half]));
    entry.result = reference(int'(sum_value), int'(scales[sum_half]), int'(shifts[sum_half]), stimulus.zero);
    entry.typed  = stimulus.result;
    entry.due    = cycle + 2;
    expected.push_back(entry);

    // The zero point is applied after the rq2 registers
    zero_point = (expected.size() > 0 && expected[0].due == cycle + 1) ? 8'(expected[0].zero) : 8'($urandom);

    scan_en = scan_phase ? 1'($urandom_range(0, 1)) : 1'b0;

    if (cycle < 4) begin
      rst_n = 1'b0;
    end else if (!run_directed && cycle > 50 && $urandom_range(0, 999) == 0) begin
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

  int cycles_per_phase = 20000;

  initial begin
    longint value;
    int     identity_errors;

    void'($value$plusargs("cycles=%d", cycles_per_phase));

    // Rounding identity against plain division
    identity_errors = 0;
    for (int shift = 1; shift < 64; shift++) begin
      for (int trial = 0; trial < 2000; trial++) begin
        if (trial < 200) begin
          value = longint'(trial) - 100;
        end else begin
          value = longint'($signed({$urandom, $urandom})) >>> 23;
        end
        if (round_identity(value, shift) != round_divide(value, shift)) begin
          identity_errors++;
        end
      end
    end
    if (identity_errors != 0) begin
      $error("rounding identity differs from division in %0d cases", identity_errors);
      errors++;
    end

    repeat (6) @(posedge clk);
    run_directed = 1'b1;
    wait (directed_index == directed.size());
    run_directed = 1'b0;
    repeat (cycles_per_phase) @(posedge clk);
    scan_phase = 1'b1;
    repeat (cycles_per_phase / 4) @(posedge clk);
    scan_phase = 1'b0;
    repeat (10) @(posedge clk);

    if (typed_checks != directed.size()) begin
      $error("%0d of %0d worked cases checked", typed_checks, directed.size());
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "requantizer_tb: FAILED, %0d errors, %0d results checked", errors, checked);
    end
    $display("requantizer_tb: PASSED, LANES=%0d, %0d results checked, %0d worked cases, %0d resets",
             LANES, checked, typed_checks, resets);
    $finish;
  end

endmodule
