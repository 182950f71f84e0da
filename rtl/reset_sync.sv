// ============================================================================
// reset_sync.sv
// Reset synchronizer with scan bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Test controls the reset directly in scan mode
  assign rst_n = scan_mode ? async_rst_n : second_stage;

endmodule
