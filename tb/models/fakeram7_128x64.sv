// ============================================================================
// fakeram7_128x64.sv
// Simulation model of the 128x64 SRAM macro
// ============================================================================

module fakeram7_128x64 #(
  parameter int BITS       = 64,
  parameter int WORD_DEPTH = 128,
  parameter int ADDR_WIDTH = 7
) (
  output logic [BITS-1:0]       rd_out,
  input  logic [ADDR_WIDTH-1:0] addr_in,
  input  logic                  we_in,
  input  logic [BITS-1:0]       wd_in,
  input  logic                  clk,
  input  logic                  ce_in
);

  logic [BITS-1:0] memory [WORD_DEPTH];

  // Every pin is sampled at the rising clock edge, and read data follows
  // the same edge, as the kit's timing view gives. A write stores its word
  // and a read returns the old one. An edge without chip enable leaves the
  // output unknown.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      assert (!$isunknown({we_in, addr_in}))
        else $error("fakeram7_128x64: unknown write enable or address in an access");
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
