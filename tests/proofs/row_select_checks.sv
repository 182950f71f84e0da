// ============================================================================
// row_select_checks.sv
// No SRAM write falls on a read slot
// ============================================================================

  // Memory selects
  wire       write_enable = gold__cut__u_row_memory__write_enable;
  wire [4:0] write_slot   = gold__cut__u_row_memory__write_slot;
  wire [4:0] read_slots   = gold__cut__u_row_memory__read_slots;

  // Fields of the sequencer's position counter (slot_state_t)
  wire [79:0] state          = gold__probe__u_sequencer_state;
  wire [1:0]  main_phase     = state[79:78];
  wire [16:0] main_row       = state[77:61];
  wire [8:0]  main_column    = state[60:52];
  wire [4:0]  main_slot      = state[51:47];
  wire        main_padding   = state[46];
  wire        second_padding = state[45];
  wire        write_open     = state[40];
  wire        write_next     = state[39];
  wire [16:0] write_row      = state[38:22];
  wire [8:0]  write_column   = state[21:13];
  wire [4:0]  state_slot     = state[12:8];
  wire [2:0]  write_lead     = state[7:5];
  wire        fill_row       = state[4];
  wire        fill_frame     = state[3];

  // Active configuration
  wire        dilation2      = gold__probe__u_sequencer_dilation2;
  wire [8:0]  last_column    = gold__probe__u_sequencer_last_column;
  wire [16:0] last_row       = {1'b0, gold__probe__u_sequencer_last_row};
  wire [16:0] padding_row    = second_padding ? last_row + 17'd2 : last_row + 17'd1;

  localparam [1:0] MAIN_IDLE       = 2'd0;
  localparam [1:0] MAIN_COLUMN     = 2'd1;
  localparam [1:0] MAIN_PAD_COLUMN = 2'd2;
  localparam [1:0] MAIN_PAD_ROW    = 2'd3;

  // Lead between two bounds, of which the lower is -1, 0 or 1
  function automatic lead_within(input [2:0] lead, input [2:0] bottom, input [2:0] top);
    lead_within = $signed(lead) >= $signed(bottom) && $signed(lead) <= $signed(top);
  endfunction

  function automatic [4:0] rotate(input [4:0] slot, input [2:0] lead);
    case (lead)
      3'd0:    rotate = slot;
      3'd1:    rotate = {slot[3:0], slot[4]};
      3'd2:    rotate = {slot[2:0], slot[4:3]};
      3'd3:    rotate = {slot[1:0], slot[4:2]};
      3'd7:    rotate = {slot[0], slot[4:1]};
      3'd6:    rotate = {slot[1:0], slot[4:2]};
      3'd5:    rotate = {slot[2:0], slot[4:3]};
      default: rotate = {slot[3:0], slot[4]};
    endcase
  endfunction

  function automatic one_hot(input [4:0] slot);
    one_hot = slot != 5'd0 && (slot & (slot - 5'd1)) == 5'd0;
  endfunction

  // Only a second padding row at dilation 2 lets the main row pass the
  // write row
  wire [2:0] lowest_lead = dilation2 && second_padding ? 3'd7 : 3'd0;

  // The lead counts rows of the current frame, in which the next frame's
  // row 0 stands in place of the first padding row
  wire [16:0] write_row_counted  = write_next ? write_row + last_row + 17'd1 : write_row;
  wire [16:0] main_row_with_lead = main_row + {{14{write_lead[2]}}, write_lead};

  // The reset holds the memory enables low, so the slots are apart in
  // every cycle
  always @* begin
    assert (!(write_enable && (write_slot & read_slots) != 5'd0));
  end

  // Invariants of the position counter, from the first reset edge on
  always @* begin
    if (reset_done) begin
      assert (one_hot(main_slot) && one_hot(state_slot));
      assert (main_phase == MAIN_IDLE || state_slot == rotate(main_slot, write_lead));
      assert (main_phase == MAIN_IDLE || write_row_counted == main_row_with_lead);
      assert (main_phase == MAIN_IDLE || main_padding || main_row <= last_row);
      assert (!(write_open || write_next || main_phase != MAIN_IDLE) || write_row <= last_row + 17'd1);
      assert (!write_open || write_row <= last_row);
      assert (write_open || (write_column == 9'd0 && !fill_row && !fill_frame));
      assert (!(main_phase != MAIN_IDLE || write_next) || write_open || write_row == last_row + 17'd1);
      assert (main_phase != MAIN_IDLE || !write_next);
      assert (main_phase != MAIN_IDLE || write_lead == 3'd0);
      assert (main_phase != MAIN_COLUMN || (write_lead == 3'd0 && main_column == write_column));
      assert (main_phase != MAIN_COLUMN || (write_open && !main_padding));
      assert (write_column <= last_column && (main_phase == MAIN_IDLE || main_column <= last_column));
      assert (main_phase != MAIN_PAD_COLUMN || lead_within(write_lead, main_padding ? lowest_lead : 3'd1, 3'd2));
      assert (main_phase != MAIN_PAD_COLUMN || main_row >= (dilation2 ? 17'd2 : 17'd1));
      assert (main_phase != MAIN_PAD_ROW || lead_within(write_lead, lowest_lead, 3'd1));
      assert (main_phase != MAIN_PAD_ROW || main_padding);
      assert (!(main_phase == MAIN_PAD_ROW || main_phase == MAIN_PAD_COLUMN) || !main_padding
              || (main_row == padding_row && (dilation2 || !second_padding)));
    end
  end
