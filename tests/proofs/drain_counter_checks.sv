// ============================================================================
// drain_counter_checks.sv
// Sequencer and configuration with the drain counter mutant
// ============================================================================

  // The input stream's ready is the first engine port that differs
  always @* begin
    assert (gold__s_axis_tready == mutant__s_axis_tready);
    assert (outputs_equal);
  end
