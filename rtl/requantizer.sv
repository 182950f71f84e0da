// ============================================================================
// requantizer.sv
// Scale, rounding shift, zero point and saturation
// ============================================================================

module requantizer
  import dwc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic                                   sum_valid,
  input  logic [HALF_BITS-1:0]                   sum_half,
  input  logic signed [SUM_BITS-1:0]             sum_value,
  input  logic signed [SUM_BITS-1:0]             sum_value_copy,

  input  logic [SLOT_CYCLES-1:0][SCALE_BITS-1:0] scales,
  input  logic [SLOT_CYCLES-1:0][SHIFT_BITS-1:0] shifts,
  input  logic signed [7:0]                      zero_point,
  input  logic signed [7:0]                      activation_max,
  input  logic signed [7:0]                      floor_value,
  input  logic signed [9:0]                      lower_limit,
  input  logic signed [9:0]                      upper_limit,

  output logic                                   result_valid,
  output logic [HALF_BITS-1:0]                   result_half,
  output logic signed [7:0]                      result_byte
);

  // |sum * M| stays below 2^40, so every shift above 40 rounds to zero
  localparam int MAX_SHIFT    = 40;
  localparam int ROWS         = SCALE_BITS + 1;
  localparam int CLAMP_BITS   = 9;

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  // --------------------------------------------------------------------------
  // Scale and shift of this cycle's channel
  // --------------------------------------------------------------------------

  logic [SCALE_BITS-1:0] scale;
  logic [SHIFT_BITS-1:0] shift;

  if (SLOT_CYCLES > 1) begin : g_half_select
    assign scale = scales[sum_half];
    assign shift = shifts[sum_half];
  end else begin : g_single_half
    assign scale = scales[0];
    assign shift = shifts[0];
  end

  // --------------------------------------------------------------------------
  // Partial products and rounding row
  // --------------------------------------------------------------------------

  // Each row holds sum * M[k] with its sign bit inverted instead of extended.
  // The constant that restores the signs, -(2^40 - 2^24), is folded in as
  // bit 25 of row 0 and bits 40 and 41 of the rounding row.
  logic                   negative;
  logic [ROUND_BITS-1:0]  partial_rows [ROWS];

  assign negative = sum_value[SUM_BITS-1];

  always_comb begin
    logic [SUM_BITS-1:0] multiple;
    logic [SUM_BITS:0]   row;

    // The upper rows read the lane's copy of the sum, which halves the
    // fanout of each sum bit
    for (int bit_index = 0; bit_index < SCALE_BITS; bit_index++) begin
      if (bit_index < SCALE_BITS / 2) begin
        multiple = scale[bit_index] ? sum_value : '0;
      end else begin
        multiple = scale[bit_index] ? sum_value_copy : '0;
      end
      if (bit_index == 0) begin
        row = {~multiple[SUM_BITS-1], multiple};
      end else begin
        row = {1'b0, ~multiple[SUM_BITS-1], multiple[SUM_BITS-2:0]};
      end
      partial_rows[bit_index] = ROUND_BITS'(row) << bit_index;
    end

    // 2^(S-1) for a positive sum, 2^(S-1) - 1 for a negative one. The row
    // stops at bit 39, which already brings every product to zero for a
    // shift above 40, so those shifts need no case of their own.
    partial_rows[ROWS-1] = '0;
    for (int bit_index = 0; bit_index < MAX_SHIFT; bit_index++) begin
      if (negative) begin
        partial_rows[ROWS-1][bit_index] = bit_index + 1 < int'(shift);
      end else begin
        partial_rows[ROWS-1][bit_index] = bit_index + 1 == int'(shift);
      end
    end
    partial_rows[ROWS-1][ROUND_BITS-1] = 1'b1;
    partial_rows[ROWS-1][ROUND_BITS-2] = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Carry-save tree
  // --------------------------------------------------------------------------

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);

    logic [ROUND_BITS-1:0] rows [COUNT];

    if (level == 0) begin : g_partial
      assign rows = partial_rows;
    end else begin : g_compress
      localparam int INPUTS = rows_after(level - 1);
      localparam int GROUPS = INPUTS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [ROUND_BITS-1:0] first;
        logic [ROUND_BITS-1:0] second;
        logic [ROUND_BITS-1:0] third;

        assign first  = g_level[level-1].rows[3*group];
        assign second = g_level[level-1].rows[3*group+1];
        assign third  = g_level[level-1].rows[3*group+2];

        assign rows[2*group]   = first ^ second ^ third;
        assign rows[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
      end

      for (genvar rest = 0; rest < INPUTS - 3 * GROUPS; rest++) begin : g_pass
        assign rows[2*GROUPS+rest] = g_level[level-1].rows[3*GROUPS+rest];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Product stage (rq1)
  // --------------------------------------------------------------------------

  logic                  rq1_clk;
  logic                  rq1_valid;
  logic [HALF_BITS-1:0]  rq1_half;
  logic [SHIFT_BITS-1:0] rq1_shift;
  logic [ROUND_BITS-1:0] rq1_partial_sum;
  logic [ROUND_BITS-1:0] rq1_partial_carry;

  clock_gate u_rq1_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (rq1_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq1_valid <= 1'b0;
    end else begin
      rq1_valid <= sum_valid;
    end
  end

  always_ff @(posedge rq1_clk) begin
    rq1_half          <= sum_half;
    rq1_shift         <= shift;
    rq1_partial_sum   <= g_level[LEVELS].rows[0];
    rq1_partial_carry <= g_level[LEVELS].rows[1];
  end

  // --------------------------------------------------------------------------
  // Add and shift stage (rq2)
  // --------------------------------------------------------------------------

  logic signed [ROUND_BITS-1:0] rounded;
  logic signed [ROUND_BITS-1:0] shifted;
  logic                         overflow;

  assign rounded = rq1_partial_sum + rq1_partial_carry;
  assign shifted = rounded >>> rq1_shift;

  // Anything outside [-256, 255] saturates whatever the zero point is. The
  // clamp is applied in the next stage, which has time to spare.
  assign overflow = (shifted[ROUND_BITS-1:CLAMP_BITS-1] != '0)
                  && (shifted[ROUND_BITS-1:CLAMP_BITS-1] != '1);

  logic                         rq2_clk;
  logic                         rq2_valid;
  logic [HALF_BITS-1:0]         rq2_half;
  logic signed [CLAMP_BITS-1:0] rq2_value;
  logic                         rq2_overflow;
  logic                         rq2_negative;

  clock_gate u_rq2_gate (
    .clk         (clk),
    .enable      (rq1_valid),
    .test_enable (scan_en),
    .gated_clk   (rq2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq2_valid <= 1'b0;
    end else begin
      rq2_valid <= rq1_valid;
    end
  end

  always_ff @(posedge rq2_clk) begin
    rq2_half     <= rq1_half;
    rq2_value    <= shifted[CLAMP_BITS-1:0];
    rq2_overflow <= overflow;
    rq2_negative <= shifted[ROUND_BITS-1];
  end

  // --------------------------------------------------------------------------
  // Zero point, saturation and activation clamp, registered in the output
  // buffer
  // --------------------------------------------------------------------------

  // Both bounds lie within INT8, so clamping the unsaturated value to them
  // gives what saturation followed by the clamp gives. The limits are the
  // bounds less the zero point, so the compares run beside the zero point's
  // add. The floor value is the upper bound where the lower one lies above it.
  logic signed [CLAMP_BITS:0] offset;
  logic                       below;
  logic                       above;

  assign offset = (CLAMP_BITS+1)'(rq2_value) + (CLAMP_BITS+1)'(zero_point);

  // A value that overflowed nine bits lies beyond either bound
  assign below = rq2_overflow ? rq2_negative  : ((CLAMP_BITS+1)'(rq2_value) < lower_limit);
  assign above = rq2_overflow ? !rq2_negative : ((CLAMP_BITS+1)'(rq2_value) > upper_limit);

  always_comb begin
    if (above) begin
      result_byte = activation_max;
    end else if (below) begin
      result_byte = floor_value;
    end else begin
      result_byte = offset[7:0];
    end
  end

  assign result_valid = rq2_valid;
  assign result_half  = rq2_half;

endmodule
