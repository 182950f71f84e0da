// ============================================================================
// row_memory.sv
// Five row slots by two column phases of SRAM
// ============================================================================

module row_memory
  import dwc_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          scan_en,

  input  logic                                          write_enable,
  input  logic [ROW_SLOTS-1:0]                          write_slot,
  input  logic                                          write_phase,
  input  logic [ADDRESS_BITS-1:0]                       write_address,
  input  logic [PIXEL_BITS-1:0]                         write_data,

  input  logic                                          read_enable,
  input  logic [ROW_SLOTS-1:0]                          read_slots,
  input  logic                                          read_phase,
  input  logic [ADDRESS_BITS-1:0]                       read_address,

  output logic [ROW_SLOTS-1:0][1:0][PIXEL_BITS-1:0]     read_data,

  // Window load, for the read data check only
  input  logic                                          window_load,
  input  logic [SRAM_COUNT-1:0]                         window_rows
);

  for (genvar slot = 0; slot < ROW_SLOTS; slot++) begin : g_slot
    for (genvar phase = 0; phase < 2; phase++) begin : g_phase
      logic read_selected;
      logic write_selected;
      logic macro_read;
      logic macro_write;
      logic clock_enable;
      logic sram_clk;

      assign read_selected  = read_slots[slot] && read_phase == 1'(phase);
      assign write_selected = write_slot[slot] && write_phase == 1'(phase);
      assign macro_read     = read_enable && read_selected;
      assign macro_write    = write_enable && write_selected;

      // Macro clock gate
      // The macro is clocked only in the cycles of its own access. The
      // enable is the macro's chip enable, so the gate stays closed in scan
      // shift, and the test enable is tied off because no macro is in a
      // chain.
      assign clock_enable = (macro_read || macro_write) && !scan_en;

      clock_gate #(
        .MACRO_PIN (1'b1)
      ) u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (1'b0),
        .gated_clk   (sram_clk)
      );

      // The address follows the read select, which comes from registers
      // only. A write slot never coincides with a read slot when a write
      // is issued.
      row_sram u_sram (
        .clk          (sram_clk),
        .scan_en      (scan_en),
        .read_enable  (macro_read),
        .write_enable (macro_write),
        .address      (read_selected ? read_address : write_address),
        .write_data   (write_data),
        .read_data    (read_data[slot][phase])
      );

      // Checks
      // Edges of the gated clock are counted against the SRAM's accesses at
      // the clock's edges and compared half a cycle later, which leaves the
      // order of the two clocks' processes in one time step open. An access
      // that is unknown before reset counts as an edge, as the gate passes
      // one.
      logic [7:0] gated_edges = '0;
      logic [7:0] access_edges = '0;
      logic       read_before = 1'b0;

      always @(posedge sram_clk) begin
        gated_edges <= gated_edges + 8'd1;
      end

      always @(posedge clk) begin
        if (((macro_read || macro_write) && !scan_en) !== 1'b0) begin
          access_edges <= access_edges + 8'd1;
        end
        read_before <= macro_read === 1'b1 && !scan_en;
      end

      always @(negedge clk) begin
        assert (gated_edges == access_edges)
          else $error("row_memory: SRAM %0d clocked in a cycle without its access, or not clocked for one",
                      2 * slot + phase);
      end

      // Read data is held by a stopped macro rather than lost, so its use
      // in any cycle but the one after its read is caught here.
      always @(posedge clk) begin
        if (window_load === 1'b1 && window_rows[2*slot+phase] === 1'b1 && !scan_en) begin
          assert (read_before)
            else $error("row_memory: window loads SRAM %0d, which was not read in the cycle before",
                        2 * slot + phase);
        end
      end
    end
  end

endmodule
