// ============================================================================
// fakeram_256x64.sv
// Simulation model of the 256x64 SRAM macro
// ============================================================================

module fakeram_256x64 #(
  parameter int BITS       = 64,
  parameter int WORD_DEPTH = 256,
  parameter int ADDR_WIDTH = 8
) (
  output logic [BITS-1:0]       rd_out,
  input  logic [ADDR_WIDTH-1:0] addr_in,
  input  logic                  we_in,
  input  logic [BITS-1:0]       wd_in,
  input  logic                  clk,
  input  logic                  ce_in
);

  logic [BITS-1:0] memory [WORD_DEPTH];

  // A write stores its word plainly, where the kit model ORs it into the old
  // one. A read returns the old word, and a cycle without chip enable leaves
  // the output unknown, as in the kit model.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      assert (!$isunknown({we_in, addr_in}))
        else $error("fakeram_256x64: unknown write enable or address in an access");
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
