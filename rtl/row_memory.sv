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

  output logic [ROW_SLOTS-1:0][1:0][PIXEL_BITS-1:0]     read_data
);

  for (genvar slot = 0; slot < ROW_SLOTS; slot++) begin : g_slot
    for (genvar phase = 0; phase < 2; phase++) begin : g_phase
      logic read_selected;
      logic write_selected;

      assign read_selected  = read_slots[slot] && read_phase == 1'(phase);
      assign write_selected = write_slot[slot] && write_phase == 1'(phase);

      // The address follows the read select, which comes from registers
      // only. A write slot never coincides with a read slot when a write
      // is issued.
      row_sram u_sram (
        .clk          (clk),
        .scan_en      (scan_en),
        .read_enable  (read_enable && read_selected),
        .write_enable (write_enable && write_selected),
        .address      (read_selected ? read_address : write_address),
        .write_data   (write_data),
        .read_data    (read_data[slot][phase])
      );
    end
  end

endmodule
