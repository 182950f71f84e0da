// ============================================================================
// row_sram.sv
// Wrapper around one row memory macro
// ============================================================================

module row_sram
  import dwc_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    read_enable,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] address,
  input  logic [PIXEL_BITS-1:0]   write_data,
  output logic [PIXEL_BITS-1:0]   read_data
);

  // Chip enable is held low during scan shift so that shifted data never
  // starts an access.
  logic chip_enable;

  assign chip_enable = (read_enable | write_enable) & ~scan_en;

  // The derivative's design file defines DWC_ENGINE_W256
`ifdef DWC_ENGINE_W256
  fakeram7_128x64 u_macro (
`else
  fakeram_256x64 u_macro (
`endif
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // One access per cycle. The enables are unknown in a four-state run until
  // the retimed reset has reached the sequencer, one edge after power-up, so
  // only enables that are both known to be high count as two accesses.
  always_ff @(posedge clk) begin
    if (!scan_en) begin
      assert (!(read_enable === 1'b1 && write_enable === 1'b1))
        else $error("row_sram: read and write in one cycle at address %0d", address);
    end
  end

endmodule
