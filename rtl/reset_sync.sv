// ============================================================================
// reset_sync.sv
// Reset synchronizer with scan bypass
// ============================================================================

module reset_sync #(
  parameter bit RETIMED = 1'b0
) (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;
  logic synchronized;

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

  // A reset for synchronous-reset flops is retimed by one more plain flop,
  // so that its assertion also comes on a clock edge and no flop samples an
  // asynchronous edge at its data input. Port gates take the unretimed one.
  if (RETIMED) begin : g_retimed
    logic third_stage;

    always_ff @(posedge clk) begin
      third_stage <= second_stage;
    end

    assign synchronized = third_stage;
  end else begin : g_direct
    assign synchronized = second_stage;
  end

  // Test controls the reset directly in scan mode
  assign rst_n = scan_mode ? async_rst_n : synchronized;

endmodule
