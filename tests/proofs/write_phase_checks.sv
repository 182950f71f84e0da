// ============================================================================
// write_phase_checks.sv
// No word that the write phase mutant changes reaches a tap
// ============================================================================

  // The model is the mutant alone. Every SRAM word and window bit carries
  // one bit of taint, set where the released engine may see another value.
  // The crossbar and the tap selects only AND data with selects and OR it
  // together, so a tap is nonzero exactly when it takes a tainted word.

  // --------------------------------------------------------------------------
  // Position counter
  // --------------------------------------------------------------------------

  // The row select checks and invariants, proved here again on this model
  wire       gold__cut__u_row_memory__write_enable = gold__probe__u_row_memory_write_enable;
  wire [4:0] gold__cut__u_row_memory__write_slot   = gold__probe__u_row_memory_write_slot;
  wire [4:0] gold__cut__u_row_memory__read_slots   = gold__probe__u_row_memory_read_slots;

`include "row_select_checks.sv"

  wire [1:0]  main_step       = state[44:43];
  wire [1:0]  main_shared     = state[42:41];
  wire [16:0] double_dilation = dilation2 ? 17'd4 : 17'd2;
  wire [16:0] single_dilation = dilation2 ? 17'd2 : 17'd1;
  wire [9:0]  width           = {1'b0, last_column} + 10'd1;

  // Row completed last by the writes, counted in its own frame
  wire [16:0] completed_row = write_row_counted - 17'd1 <= last_row ? write_row_counted - 17'd1
                                                                     : write_row - 17'd1;

  // Padding column steps, and the writes made during them. A write of the
  // next row in a padding column is a shared slot unless that row lies
  // above the dilation, and no write is made at the upper bound of the lead.
  always @* begin
    if (reset_done) begin
      assert (main_phase != MAIN_PAD_COLUMN
              || (main_step >= 2'd1 && main_step <= (dilation2 ? 2'd2 : 2'd1) && main_shared < main_step));
      assert (!(main_phase == MAIN_PAD_ROW && write_lead == 3'd1) || write_column == 9'd0);
      assert (!(main_phase == MAIN_PAD_COLUMN && write_lead == 3'd2) || write_column == 9'd0);
      if (main_phase == MAIN_PAD_COLUMN && write_lead == 3'd1) begin
        if (write_row >= single_dilation)
          assert (write_column == {7'd0, main_shared});
        else
          assert (main_shared == 2'd0);
      end
      if (main_phase == MAIN_PAD_COLUMN && write_lead == 3'd2 && completed_row >= single_dilation)
        assert (width == {8'd0, main_shared});
    end
  end

  // Read rows kept ahead in registers
  wire [4:0] check_slot   = main_phase == MAIN_PAD_ROW ? main_slot : state_slot;
  wire [8:0] check_column = main_phase == MAIN_PAD_ROW ? main_column : write_column;

  always @* begin
    if (reset_done && gold__probe__read_enable) begin
      assert (gold__probe__u_sequencer_read_column == check_column);
      assert (gold__probe__u_sequencer_top_slot == (dilation2 ? rotate(check_slot, 3'd1) : rotate(check_slot, 3'd6)));
      assert (gold__probe__u_sequencer_middle_slot == (dilation2 ? rotate(check_slot, 3'd6) : rotate(check_slot, 3'd7)));
    end
  end

  // Reads for a row below double the dilation fetch a top row that lies
  // above the frame, which the masks take as padding
  wire [16:0] reading_row = main_phase == MAIN_PAD_COLUMN ? write_row_counted : main_row;
  wire        above_frame = reading_row < double_dilation;

  // --------------------------------------------------------------------------
  // SRAM 9 of the mutant against the released one
  // --------------------------------------------------------------------------

  localparam integer SRAMS   = 10;
  localparam integer CHANGED = 9;

  // The contents are followed at one address, which may be any address
  wire [7:0] watched      = $anyconst;
  wire [9:0] watched_even = {1'b0, watched, 1'b0};

  wire [SRAMS-1:0] access          = gold__memories__ce_in;
  wire [SRAMS-1:0] reads           = access & ~gold__memories__we_in;
  wire [7:0]       address         = gold__memories__addr_in[8*CHANGED +: 8];
  wire             mutant_write    = access[CHANGED] && gold__memories__we_in[CHANGED];
  wire             released_write  = gold__probe__u_row_memory_write_enable
                                     && gold__probe__u_row_memory_write_slot[4]
                                     && gold__probe__u_row_memory_write_phase;
  wire             released_access = reads[CHANGED] || released_write;

  // The power-up cycle gives both memories the same contents and words
  reg loading = 1'b1;

  always @(posedge clock) begin
    loading <= 1'b0;
  end

  always @* begin
    assert (loading == $initstate);
  end

  // Set while the watched word of the mutant may differ from the released
  // one. A write by both copies stores the same data.
  reg differs = 1'b0;

  always @(posedge clock) begin
    if (!loading && address == watched && (mutant_write || released_write)) begin
      differs <= mutant_write != released_write;
    end
  end

  // Slot 4 holds the row one to five rows behind the write position,
  // counted in the current frame's rows. A row of the current width leaves
  // a changed word only at its last column, when that column is even, and
  // while slot 4 is written its words not yet reached keep the older row.
  function automatic [2:0] slot_index(input [4:0] slot);
    slot_index = slot[0] ? 3'd0 : slot[1] ? 3'd1 : slot[2] ? 3'd2 : slot[3] ? 3'd3 : 3'd4;
  endfunction

  wire [2:0]  slot4_back    = slot_index(state_slot) == 3'd4 ? 3'd0 : slot_index(state_slot) + 3'd1;
  wire [2:0]  slot4_rows    = slot4_back == 3'd0 && !write_open ? 3'd5 : slot4_back;
  wire [17:0] slot4_row     = {1'b0, write_row_counted} - {15'd0, slot4_rows};
  wire [17:0] slot4_old_row = {1'b0, write_row_counted} - 18'd5;
  wire        active        = main_phase != MAIN_IDLE || write_open || write_next;

  always @* begin
    if (reset_done && active && differs) begin
      if (slot4_back == 3'd0 && write_open) begin
        assert (watched_even + 10'd1 >= {1'b0, write_column});
        if (watched_even >= {1'b0, write_column} && !slot4_old_row[17]) begin
          assert (watched_even >= {1'b0, last_column});
        end
      end else if (!slot4_row[17]) begin
        assert (watched_even >= {1'b0, last_column});
      end
    end
  end

  // A changed word is read only as the top row above the frame
  always @* begin
    if (reset_done && reads[CHANGED] && address == watched && differs) begin
      assert (gold__probe__read_enable && gold__probe__select_top[CHANGED] && above_frame);
    end
  end

  // --------------------------------------------------------------------------
  // Output words
  // --------------------------------------------------------------------------

  // The word after a cycle without a read is not defined, so it is tainted
  // in every SRAM, as each copy may see a word of its own. SRAM 9 is also
  // tainted after an access that the copies do not share, and after a read
  // of the watched word while it differs.
  reg [SRAMS-1:0] unshared     = {SRAMS{1'b0}};
  reg             changed_read = 1'b0;
  reg             above_read   = 1'b0;

  always @(posedge clock) begin
    if (loading) begin
      unshared     <= {SRAMS{1'b0}};
      changed_read <= 1'b0;
      above_read   <= 1'b0;
    end else begin
      unshared          <= ~reads;
      unshared[CHANGED] <= !reads[CHANGED] || !released_access || mutant_write != released_write;
      changed_read      <= reads[CHANGED] && address == watched && differs;
      above_read        <= gold__probe__read_enable && above_frame;
    end
  end

  wire [SRAMS-1:0] tainted = unshared | {changed_read, {SRAMS-1{1'b0}}};

  genvar sram;
  generate
    for (sram = 0; sram < SRAMS; sram = sram + 1) begin : g_sram
      assign gold__memories__rd_out[64*sram +: 64] = {64{tainted[sram]}};
    end
  endgenerate

  // Clean port register, and reads at slot starts only
  always @* begin
    if (reset_done) begin
      assert (gold__probe__u_stream_ingress_head_data == 64'd0);
      assert (gold__probe__u_sequencer_slot_cycle == 1'b0 || !gold__probe__read_enable);
    end
  end

  // --------------------------------------------------------------------------
  // Windows and taps
  // --------------------------------------------------------------------------

  // Only the top row can hold a tainted column. At a slot start the newest
  // columns of the window belong to the row being read: the next row's
  // shared columns first, then the columns of the main row. Such a column
  // is tainted only if its row reads above the frame, and older columns are
  // taken only under the masks.
  wire [4*288-1:0] lane_sources       = {gold__probe__g_lane_3__u_channel_lane_sources,
                                         gold__probe__g_lane_2__u_channel_lane_sources,
                                         gold__probe__g_lane_1__u_channel_lane_sources,
                                         gold__probe__g_lane_0__u_channel_lane_sources};
  wire [3:0]       lane_shifting      = {gold__probe__g_lane_3__u_channel_lane_window_shift,
                                         gold__probe__g_lane_2__u_channel_lane_window_shift,
                                         gold__probe__g_lane_1__u_channel_lane_window_shift,
                                         gold__probe__g_lane_0__u_channel_lane_window_shift};
  wire [4*10-1:0]  lane_top_select    = {gold__probe__u_window_crossbar_g_lane_3__mem_select_top,
                                         gold__probe__u_window_crossbar_g_lane_2__mem_select_top,
                                         gold__probe__u_window_crossbar_g_lane_1__mem_select_top,
                                         gold__probe__u_window_crossbar_g_lane_0__mem_select_top};
  wire [4*10-1:0]  lane_middle_select = {gold__probe__u_window_crossbar_g_lane_3__mem_select_middle,
                                         gold__probe__u_window_crossbar_g_lane_2__mem_select_middle,
                                         gold__probe__u_window_crossbar_g_lane_1__mem_select_middle,
                                         gold__probe__u_window_crossbar_g_lane_0__mem_select_middle};
  wire [4*72-1:0]  lane_taps          = {gold__probe__g_lane_3__u_channel_lane_win_taps,
                                         gold__probe__g_lane_2__u_channel_lane_win_taps,
                                         gold__probe__g_lane_1__u_channel_lane_win_taps,
                                         gold__probe__g_lane_0__u_channel_lane_win_taps};

  wire slot_start = gold__probe__u_sequencer_slot_cycle == 1'b0;

  genvar lane;
  genvar column;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      wire [287:0] sources       = lane_sources[288*lane +: 288];
      wire         shifting      = lane_shifting[lane];
      wire [9:0]   top_select    = lane_top_select[10*lane +: 10];
      wire [9:0]   middle_select = lane_middle_select[10*lane +: 10];

      // Incoming column and selects
      always @* begin
        if (reset_done) begin
          assert (sources[12*16 +: 16] == 16'd0);
          assert (!shifting || sources[6*16 +: 16] == 16'd0);
          assert (!shifting || ((top_select | middle_select) & unshared) == 10'd0);
          assert (!shifting || !(middle_select[CHANGED] && changed_read));
          assert (!shifting || sources[0 +: 16] == 16'd0 || above_read);
          assert (!slot_start || !shifting);
        end
      end

      // Window columns
      for (column = 0; column < 5; column = column + 1) begin : g_column
        wire tainted_top = sources[(column + 1)*16 +: 16] != 16'd0;

        always @* begin
          if (reset_done) begin
            assert (sources[(7 + column)*16 +: 16] == 16'd0);
            assert (sources[(13 + column)*16 +: 16] == 16'd0);
            if (slot_start && tainted_top) begin
              if (main_phase == MAIN_COLUMN || main_phase == MAIN_PAD_ROW) begin
                assert (column >= main_column || main_row < double_dilation);
              end
              if (main_phase == MAIN_PAD_COLUMN) begin
                if (column < main_shared) begin
                  assert (main_row + 17'd1 < double_dilation);
                end else if (column < main_shared + width) begin
                  assert (main_row < double_dilation);
                end
              end
            end
          end
        end
      end

      // Taps
      always @* begin
        assert (lane_taps[72*lane +: 72] == 72'd0);
      end
    end
  endgenerate
