// ============================================================================
// output_buffer_checks.sv
// Output buffer and its entry 6 mutant agree
// ============================================================================

  // Proved on the engine by the reservation check
  wire [3:0] stored_count = gold__probe__stored_count;

  always @* begin
    if (reset_done) begin
      assume (stored_count <= 4'd6);
    end
  end

  always @* begin
    assert (outputs_equal);
  end

  // The stored beats lie from the read pointer up to the one before the
  // write pointer, and an empty port register means an empty store. Entry 6
  // of the mutant can differ only while it holds no stored beat.
  wire [2:0] read_pointer  = gold__probe__read_pointer;
  wire [2:0] write_pointer = gold__probe__write_pointer;
  wire       head_valid    = gold__probe__head_valid;
  wire [3:0] pointer_sum   = read_pointer + stored_count;
  wire [2:0] entry_offset  = 3'd6 - read_pointer;
  wire       entry_stored  = {1'b0, entry_offset} < stored_count;
  wire       entry_differs = gold__probe__g_entry_6__out_entry_data != mutant__probe__g_entry_6__out_entry_data
                          || gold__probe__g_entry_6__out_entry_first != mutant__probe__g_entry_6__out_entry_first
                          || gold__probe__g_entry_6__out_entry_last != mutant__probe__g_entry_6__out_entry_last;

  always @* begin
    if (reset_done) begin
      assert (registers_equal);
      assert (read_pointer <= 3'd6 && write_pointer <= 3'd6);
      assert (write_pointer == (pointer_sum >= 4'd7 ? pointer_sum - 4'd7 : pointer_sum));
      assert (head_valid || stored_count == 4'd0);
      assert (!entry_differs || !entry_stored);
    end
  end
