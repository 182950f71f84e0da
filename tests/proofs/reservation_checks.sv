// ============================================================================
// reservation_checks.sv
// Output buffer never holds seven stored beats
// ============================================================================

  // The power-up state before the first reset edge is not judged
  always @* begin
    if (reset_done) begin
      assert (gold__probe__u_output_buffer_stored_count <= 4'd6);
    end
  end
