// ============================================================================
// window_crossbar.sv
// Row slot rotation onto kernel rows and window columns
// ============================================================================

module window_crossbar
  import dwc_pkg::*;
(
  input  logic                                                                 clk,
  input  logic                                                                 rst_n,
  input  logic                                                                 scan_en,

  input  logic [ROW_SLOTS-1:0][1:0][PIXEL_BITS-1:0]                            read_data,
  input  logic [PIXEL_BITS-1:0]                                                write_data,
  input  logic                                                                 shift,
  input  logic [SRAM_COUNT-1:0]                                                select_top,
  input  logic [SRAM_COUNT-1:0]                                                select_middle,

  output logic [LANES-1:0][WINDOW_ROWS-1:0][WINDOW_COLUMNS-1:0][SLOT_CYCLES-1:0][7:0] window,
  output logic [LANES-1:0][WINDOW_ROWS-1:0][SLOT_CYCLES-1:0][7:0]                     column_in,
  output logic [LANES-1:0]                                                            window_shift,
  output logic [SRAM_COUNT-1:0]                                                       window_rows
);

  // Each lane has its own slice of the window, with its own copy of the
  // selects, so that no select crosses the block to reach a lane.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    // ------------------------------------------------------------------------
    // Selects and bypass row
    // ------------------------------------------------------------------------

    logic                              mem_clk;
    logic                              mem_shift;
    logic [SRAM_COUNT-1:0]             mem_select_top;
    logic [SRAM_COUNT-1:0]             mem_select_middle;
    logic [SLOT_CYCLES-1:0][7:0]       mem_bypass;

    clock_gate u_mem_gate (
      .clk         (clk),
      .enable      (shift),
      .test_enable (scan_en),
      .gated_clk   (mem_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mem_shift <= 1'b0;
      end else begin
        mem_shift <= shift;
      end
    end

    always_ff @(posedge mem_clk) begin
      mem_select_top    <= select_top;
      mem_select_middle <= select_middle;
      for (int half = 0; half < SLOT_CYCLES; half++) begin
        mem_bypass[half] <= write_data[8*(lane+LANES*half) +: 8];
      end
    end

    // ------------------------------------------------------------------------
    // Rotation and phase select
    // ------------------------------------------------------------------------

    logic [SLOT_CYCLES-1:0][7:0] top_bytes;
    logic [SLOT_CYCLES-1:0][7:0] middle_bytes;

    always_comb begin
      top_bytes    = '0;
      middle_bytes = '0;
      for (int slot = 0; slot < ROW_SLOTS; slot++) begin
        for (int phase = 0; phase < 2; phase++) begin
          for (int half = 0; half < SLOT_CYCLES; half++) begin
            top_bytes[half]    = top_bytes[half]
                               | (read_data[slot][phase][8*(lane+LANES*half) +: 8] & {8{mem_select_top[2*slot+phase]}});
            middle_bytes[half] = middle_bytes[half]
                               | (read_data[slot][phase][8*(lane+LANES*half) +: 8] & {8{mem_select_middle[2*slot+phase]}});
          end
        end
      end
    end

    // ------------------------------------------------------------------------
    // Window columns
    // ------------------------------------------------------------------------

    logic                                                             win_clk;
    logic [WINDOW_ROWS-1:0][WINDOW_COLUMNS-1:0][SLOT_CYCLES-1:0][7:0] win_column;

    clock_gate u_win_gate (
      .clk         (clk),
      .enable      (mem_shift),
      .test_enable (scan_en),
      .gated_clk   (win_clk)
    );

    always_ff @(posedge win_clk) begin
      for (int column = WINDOW_COLUMNS - 1; column > 0; column--) begin
        win_column[0][column] <= win_column[0][column-1];
        win_column[1][column] <= win_column[1][column-1];
        win_column[2][column] <= win_column[2][column-1];
      end
      win_column[0][0] <= top_bytes;
      win_column[1][0] <= middle_bytes;
      win_column[2][0] <= mem_bypass;
    end

    assign window[lane]       = win_column;
    assign column_in[lane]    = {mem_bypass, middle_bytes, top_bytes};
    assign window_shift[lane] = mem_shift;
  end

  // Rows that the window loads, for the row memory's read data check
  assign window_rows = g_lane[0].mem_select_top | g_lane[0].mem_select_middle;

endmodule
