// ============================================================================
// dwc_reference_pkg.sv
// Reference arithmetic and register layout of the testbench
// ============================================================================

package dwc_reference_pkg;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam int STAGING_WORDS      = 42;
  localparam int CONFIG_WORDS       = 46;
  localparam int ADDRESS_BIAS       = 6'h18;
  localparam int ADDRESS_SCALE      = 6'h20;
  localparam int ADDRESS_MODE       = 6'h28;
  localparam int ADDRESS_GEOMETRY   = 6'h29;
  localparam int ADDRESS_COMMIT     = 6'h2A;
  localparam int ADDRESS_STATUS     = 6'h2B;
  localparam int ADDRESS_IDENT      = 6'h2C;
  localparam int ADDRESS_ACTIVATION = 6'h2D;

  localparam logic [1:0] KIND_READ     = 2'd0;
  localparam logic [1:0] KIND_WRITE    = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_ERROR    = 2'd3;

  localparam int STATUS_SHORT_ROW    = 0;
  localparam int STATUS_LONG_ROW     = 1;
  localparam int STATUS_SHORT_FRAME  = 2;
  localparam int STATUS_STRAY_BEAT   = 3;
  localparam int STATUS_CONFIG_VALID = 8;
  localparam int STATUS_PENDING      = 9;
  localparam int STATUS_RING_RESET   = 10;

  localparam logic [7:0]  IDENT_REVISION = 8'h04;
  localparam logic [23:0] IDENT_UPPER    = {16'hDC33, IDENT_REVISION};

  // ACT_MIN -128 in bits 7..0, ACT_MAX 127 in bits 15..8
  localparam logic [31:0] ACTIVATION_DEFAULT = 32'h0000_7F80;

  // Widest row and identity of the macro under test. The derivative's
  // design file defines all three, the base's none.
`ifdef BENCH_MAX_WIDTH
  localparam int          MAX_WIDTH      = `BENCH_MAX_WIDTH;
  localparam logic [23:0] EXPECTED_IDENT = {16'h`BENCH_PART_CODE, 8'h`BENCH_REVISION};
`else
  localparam int          MAX_WIDTH      = 512;
  localparam logic [23:0] EXPECTED_IDENT = IDENT_UPPER;
`endif

  // Columns that the GEOMETRY field can name
  localparam int GEOMETRY_COLUMNS = 512;

  // Answered ring cycles after a ring reset in which STATUS shows no status
  localparam int STATUS_RESTART_CYCLES = 2;

  // Input gaps and pixel values of generated frames
  localparam int GAPS_NONE      = 0;
  localparam int GAPS_RANDOM    = 1;
  localparam int GAPS_ROW_START = 2;
  localparam int GAPS_BURSTY    = 3;

  localparam int PIXELS_RANDOM  = 0;
  localparam int PIXELS_EXTREME = 1;

  // One configuration as the register words 0x00 to 0x2D. Words 0x2A to
  // 0x2C are not staging registers and stay zero.
  typedef logic [CONFIG_WORDS-1:0][31:0] config_words_t;

  // Static functions, so that every call site shares one compiled copy
  class reference;

    // ========================================================================
    // Register layout
    // ========================================================================

    // Bits that read back from a register, zero where a read returns zero
    static function automatic logic [31:0] readable_mask(int address);
      if (address < ADDRESS_BIAS) begin
        return (address % 3 == 2) ? 32'h0000_00FF : 32'hFFFF_FFFF;
      end
      if (address < ADDRESS_SCALE)       return 32'h00FF_FFFF;
      if (address < ADDRESS_MODE)        return 32'h003F_FFFF;
      if (address == ADDRESS_MODE)       return 32'h0000_FF03;
      if (address == ADDRESS_GEOMETRY)   return 32'hFFFF_01FF;
      if (address == ADDRESS_COMMIT)     return 32'h0000_0001;
      if (address == ADDRESS_STATUS)     return 32'h0000_070F;
      if (address == ADDRESS_ACTIVATION) return 32'h0000_FFFF;
      return 32'hFFFF_FFFF;
    endfunction

    static function automatic bit is_mapped(int address);
      return address <= ADDRESS_ACTIVATION;
    endfunction

    // Registers that a commit copies
    static function automatic bit is_staging(int address);
      return address < STAGING_WORDS || address == ADDRESS_ACTIVATION;
    endfunction

    // A macro with shorter rows stores fewer bits of the last column, and
    // the bits above read zero
    static function automatic logic [31:0] stored_mask(int address);
      logic [31:0] mask;
      mask = readable_mask(address);
      if (address == ADDRESS_GEOMETRY) mask[8:0] = 9'(MAX_WIDTH - 1);
      return mask;
    endfunction

    // A GEOMETRY write whose last column lies beyond the widest row is
    // refused and leaves the register as it was
    static function automatic bit width_refused(int address, logic [31:0] data);
      return address == ADDRESS_GEOMETRY && int'(data[8:0]) >= MAX_WIDTH;
    endfunction

    // ========================================================================
    // Field access
    // ========================================================================

    static function automatic int weight_of(config_words_t words, int channel, int tap);
      logic [31:0] word;
      word = words[3 * channel + tap / 4];
      return int'($signed(word[8 * (tap % 4) +: 8]));
    endfunction

    static function automatic int bias_of(config_words_t words, int channel);
      return int'($signed(words[ADDRESS_BIAS + channel][23:0]));
    endfunction

    static function automatic int multiplier_of(config_words_t words, int channel);
      return int'(words[ADDRESS_SCALE + channel][15:0]);
    endfunction

    static function automatic int shift_of(config_words_t words, int channel);
      return int'(words[ADDRESS_SCALE + channel][21:16]);
    endfunction

    static function automatic int zero_point_of(config_words_t words);
      return int'($signed(words[ADDRESS_MODE][15:8]));
    endfunction

    static function automatic int stride_of(config_words_t words);
      return words[ADDRESS_MODE][0] ? 2 : 1;
    endfunction

    static function automatic int dilation_of(config_words_t words);
      return words[ADDRESS_MODE][1] ? 2 : 1;
    endfunction

    static function automatic int width_of(config_words_t words);
      return int'(words[ADDRESS_GEOMETRY][8:0]) + 1;
    endfunction

    static function automatic int rows_of(config_words_t words);
      return int'(words[ADDRESS_GEOMETRY][31:16]) + 1;
    endfunction

    static function automatic int activation_min_of(config_words_t words);
      return int'($signed(words[ADDRESS_ACTIVATION][7:0]));
    endfunction

    static function automatic int activation_max_of(config_words_t words);
      return int'($signed(words[ADDRESS_ACTIVATION][15:8]));
    endfunction

    // ========================================================================
    // Field update
    // ========================================================================

    static function automatic config_words_t with_weight(config_words_t words, int channel,
                                                         int tap, int value);
      words[3 * channel + tap / 4][8 * (tap % 4) +: 8] = value[7:0];
      return words;
    endfunction

    static function automatic config_words_t with_bias(config_words_t words, int channel,
                                                       int value);
      words[ADDRESS_BIAS + channel] = {8'h00, value[23:0]};
      return words;
    endfunction

    static function automatic config_words_t with_scale(config_words_t words, int channel,
                                                        int multiplier, int shift);
      words[ADDRESS_SCALE + channel] = {10'h000, shift[5:0], multiplier[15:0]};
      return words;
    endfunction

    static function automatic config_words_t with_mode(config_words_t words, int stride,
                                                       int dilation, int zero_point);
      words[ADDRESS_MODE] = {16'h0000, zero_point[7:0], 6'b000000, dilation == 2, stride == 2};
      return words;
    endfunction

    static function automatic config_words_t with_geometry(config_words_t words, int width,
                                                           int rows);
      logic [15:0] last_row;
      logic [8:0]  last_column;
      last_row    = 16'(rows - 1);
      last_column = 9'(width - 1);
      words[ADDRESS_GEOMETRY] = {last_row, 7'h00, last_column};
      return words;
    endfunction

    static function automatic config_words_t with_activation(config_words_t words,
                                                             int minimum, int maximum);
      words[ADDRESS_ACTIVATION] = {16'h0000, maximum[7:0], minimum[7:0]};
      return words;
    endfunction

    // Same coefficients, other mode and geometry
    static function automatic config_words_t reshape(config_words_t words, int stride,
                                                     int dilation, int width, int rows);
      words = with_mode(words, stride, dilation, zero_point_of(words));
      return with_geometry(words, width, rows);
    endfunction

    // ========================================================================
    // Arithmetic
    // ========================================================================

    // Bytes that the clamp has changed, for the clamp run's own coverage
    static longint clamped_up   = 0;
    static longint clamped_down = 0;

    // Round to nearest with ties away from zero, add Z, saturate, then clamp
    static function automatic logic [7:0] requantize(longint sum, int multiplier, int shift,
                                                     int zero_point, int minimum = -128,
                                                     int maximum = 127);
      longint product;
      longint magnitude;
      longint scaled;
      longint result;
      product = sum * longint'(multiplier);
      if (shift == 0) begin
        scaled = product;
      end else begin
        magnitude = (product < 0) ? -product : product;
        magnitude = (magnitude + (64'sd1 <<< (shift - 1))) >>> shift;
        scaled    = (product < 0) ? -magnitude : magnitude;
      end
      result = scaled + longint'(zero_point);
      if (result > 127)  result = 127;
      if (result < -128) result = -128;

      // With the minimum above the maximum every result is the maximum
      if (result < longint'(minimum)) begin
        result = longint'(minimum);
        clamped_up++;
      end
      if (result > longint'(maximum)) begin
        result = longint'(maximum);
        clamped_down++;
      end
      return result[7:0];
    endfunction

    // One output pixel from its nine taps, zero where a tap lies outside
    static function automatic logic [63:0] reference_pixel(config_words_t words,
                                                           logic [8:0][63:0] taps);
      logic [63:0] pixel;
      longint      sum;
      for (int channel = 0; channel < 8; channel++) begin
        sum = longint'(bias_of(words, channel));
        for (int tap = 0; tap < 9; tap++) begin
          sum += longint'(weight_of(words, channel, tap))
               * longint'($signed(taps[tap][8 * channel +: 8]));
        end
        pixel[8 * channel +: 8] = requantize(sum, multiplier_of(words, channel),
                                             shift_of(words, channel), zero_point_of(words),
                                             activation_min_of(words),
                                             activation_max_of(words));
      end
      return pixel;
    endfunction

    // ========================================================================
    // Pseudo-random numbers
    // ========================================================================

    // A generator of the bench's own, so that a seed gives the same run in
    // every simulator and a reseeded $urandom changes nothing.
    static longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

    static function automatic void random_seed(int seed);
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (random_state == 0) random_state = 1;
    endfunction

    static function automatic logic [31:0] random_word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[47:16];
    endfunction

    // Uniform in low .. high, both included
    static function automatic int random_range(int low, int high);
      if (high <= low) return low;
      return low + int'(random_word() % (high - low + 1));
    endfunction

    static function automatic bit random_chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    static function automatic logic [63:0] random_pixel(int kind = PIXELS_RANDOM);
      logic [63:0] pixel;
      pixel = {random_word(), random_word()};
      if (kind == PIXELS_EXTREME) begin
        for (int channel = 0; channel < 8; channel++) begin
          pixel[8 * channel +: 8] = random_chance(50) ? 8'h80 : 8'h7F;
        end
      end
      return pixel;
    endfunction

    // Idle cycles before a beat of a generated frame
    static function automatic int random_gap(int gaps, int column);
      case (gaps)
        GAPS_RANDOM:    return random_chance(30) ? random_range(1, 4) : 0;
        GAPS_ROW_START: return (column < 2 && random_chance(70)) ? random_range(1, 7) : 0;
        GAPS_BURSTY:    return random_chance(3) ? random_range(10, 60) : 0;
        default:        return 0;
      endcase
    endfunction

    // Coefficients that give outputs spread over the INT8 range, with some
    // full-range biases and shifts for saturation and large-shift rounding
    static function automatic config_words_t random_config(int stride, int dilation, int width,
                                                           int rows);
      config_words_t words;
      int shift;
      int bias;
      words = '0;
      for (int channel = 0; channel < 8; channel++) begin
        for (int tap = 0; tap < 9; tap++) begin
          words = with_weight(words, channel, tap, random_range(-128, 127));
        end
        bias  = random_chance(20) ? random_range(-8388608, 8388607)
                                  : random_range(-131072, 131071);
        shift = random_chance(15) ? random_range(0, 63) : random_range(17, 26);
        words = with_bias(words, channel, bias);
        words = with_scale(words, channel, random_range(0, 65535), shift);
      end
      words = with_mode(words, stride, dilation, random_range(-128, 127));
      words[ADDRESS_ACTIVATION] = ACTIVATION_DEFAULT;
      return with_geometry(words, width, rows);
    endfunction

    // Scales of 2.4e-4 to 4.8e-4 and small biases keep outputs clear of
    // saturation, so that a zero point or coefficient taken from the wrong
    // configuration changes every byte. Every coefficient, the zero point and
    // both clamp bounds differ from the previous configuration. The bounds lie
    // 4 to 30 from the zero point, so that the clamp acts on some bytes.
    static function automatic config_words_t moderate_config(config_words_t previous, int stride,
                                                             int dilation, int width, int rows);
      config_words_t words;
      int weight;
      int bias;
      int shift;
      int multiplier;
      int zero_point;
      int minimum;
      int maximum;
      words = '0;
      for (int channel = 0; channel < 8; channel++) begin
        for (int tap = 0; tap < 9; tap++) begin
          do weight = random_range(-128, 127);
          while (weight == weight_of(previous, channel, tap));
          words = with_weight(words, channel, tap, weight);
        end
        do bias = random_range(-40000, 40000);
        while (bias == bias_of(previous, channel));
        shift = 24 + (shift_of(previous, channel) + random_range(1, 3)) % 4;
        do multiplier = random_range((1 << shift) / 4200, (1 << shift) / 2100);
        while (multiplier == multiplier_of(previous, channel));
        words = with_bias(words, channel, bias);
        words = with_scale(words, channel, multiplier, shift);
      end
      zero_point = (zero_point_of(previous) >= 0) ? random_range(-40, -24) : random_range(24, 40);
      words = with_mode(words, stride, dilation, zero_point);
      do minimum = zero_point - random_range(4, 30);
      while (minimum == activation_min_of(previous));
      do maximum = zero_point + random_range(4, 30);
      while (maximum == activation_max_of(previous));
      words = with_activation(words, minimum, maximum);
      return with_geometry(words, width, rows);
    endfunction

  endclass

endpackage
