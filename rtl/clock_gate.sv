// ============================================================================
// clock_gate.sv
// Integrated clock gate cell wrapper
// ============================================================================

module clock_gate #(
  parameter bit MACRO_PIN = 1'b0
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // A gate that drives an SRAM clock pin (25 fF) takes the x5 cell, which
  // holds the pin's slew to about 50 ps at TT even with no buffer after it.
  // The x1 cell gives about 220 ps there.
  if (MACRO_PIN) begin : g_cell
    ICGx5_ASAP7_75t_R u_cell (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end else begin : g_cell
    ICGx1_ASAP7_75t_R u_cell (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end

endmodule
