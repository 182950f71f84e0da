// ============================================================================
// dwc_pkg.sv
// Sizes and types shared by the engine's units
// ============================================================================

package dwc_pkg;

  // Lane count and slot length
  localparam int LANES        = 4;
  localparam int SLOT_CYCLES  = 8 / LANES;
  localparam int HALF_BITS    = (SLOT_CYCLES > 1) ? $clog2(SLOT_CYCLES) : 1;

  // Frame geometry
  localparam int CHANNELS     = 8;
  localparam int MAX_WIDTH    = 512;
  localparam int COLUMN_BITS  = 9;
  localparam int ROW_BITS     = 16;

  // Row memory
  localparam int ROW_SLOTS    = 5;
  localparam int SRAM_COUNT   = 2 * ROW_SLOTS;
  localparam int SRAM_DEPTH   = 256;
  localparam int ADDRESS_BITS = 8;
  localparam int PIXEL_BITS   = 64;

  // Window: three kernel rows, up to five columns at dilation 2
  localparam int WINDOW_ROWS    = 3;
  localparam int WINDOW_COLUMNS = 5;

  // Arithmetic widths
  localparam int SUM_BITS     = 25;
  localparam int BIAS_BITS    = 24;
  localparam int SCALE_BITS   = 16;
  localparam int SHIFT_BITS   = 6;
  localparam int ROUND_BITS   = 42;

  // Output buffer, two beats a lane
  localparam int BUFFER_DEPTH  = 2 * LANES;

  // Derivative identity, zero in the base, whose part code and revision
  // stand in the ring node
  localparam logic [15:0] DERIVATIVE_PART_CODE = 16'h0000;
  localparam logic [7:0]  DERIVATIVE_REVISION  = 8'h00;

  // Ring packet kinds
  typedef enum logic [1:0] {
    KIND_READ       = 2'd0,
    KIND_WRITE      = 2'd1,
    KIND_RESPONSE   = 2'd2,
    KIND_ERROR      = 2'd3
  } ring_kind_t;

endpackage
