// ============================================================================
// sequencer.sv
// Slot schedule and selects of the engine
// ============================================================================

module sequencer
  import dwc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              config_valid,
  input  logic                              commit_waiting,
  input  logic                              stride2,
  input  logic                              dilation2,
  input  logic [COLUMN_BITS-1:0]            last_column,
  input  logic [ROW_BITS-1:0]               last_row,
  output logic                              load_allowed,

  input  logic                              head_valid,
  input  logic                              head_first,
  input  logic                              head_last,
  input  logic                              arrival,
  input  logic                              arrival_first,
  output logic                              head_take,
  output logic                              write_zero,
  output logic                              ready_next,

  output logic                              write_enable,
  output logic [ROW_SLOTS-1:0]              write_slot,
  output logic                              write_phase,
  output logic [ADDRESS_BITS-1:0]           write_address,
  output logic                              read_enable,
  output logic [ROW_SLOTS-1:0]              read_slots,
  output logic                              read_phase,
  output logic [ADDRESS_BITS-1:0]           read_address,

  output logic                              window_shift,
  output logic [SRAM_COUNT-1:0]             select_top,
  output logic [SRAM_COUNT-1:0]             select_middle,

  output logic                              early_valid,
  output logic [HALF_BITS-1:0]              early_half,
  output logic [8:0]                        early_mask,
  output logic [2:0]                        early_left,
  output logic [1:0]                        early_middle,

  output logic                              reserve,
  input  logic                              space_available,
  input  logic                              output_taken,
  output logic                              result_first,
  output logic                              result_last,

  output logic [3:0]                        status_events
);

  // Frame rows and the padding rows below them
  localparam int ROW_COUNT_BITS = ROW_BITS + 1;

  // Cycles from a slot's issue until its last byte has passed the zero point
  localparam int DRAIN_CYCLES   = 5 + SLOT_CYCLES;
  localparam int DRAIN_BITS     = $clog2(DRAIN_CYCLES + 1);

  // Register stages from the issue cycle to the last half's result
  localparam int MARK_STAGES    = 5 + SLOT_CYCLES;

  // Reservations that the pipeline holds at the full rate, with one to spare
  localparam int POP_CYCLES     = 6 + SLOT_CYCLES;
  localparam int IN_FLIGHT      = POP_CYCLES / SLOT_CYCLES + 2;
  localparam int RESERVE_LIMIT  = (IN_FLIGHT + 1 < BUFFER_DEPTH) ? IN_FLIGHT + 1 : BUFFER_DEPTH;
  localparam int COUNT_BITS     = $clog2(BUFFER_DEPTH + 1);

  typedef enum logic [1:0] {
    MAIN_IDLE,
    MAIN_COLUMN,
    MAIN_PAD_COLUMN,
    MAIN_PAD_ROW
  } main_phase_t;

  typedef struct packed {
    logic                   stride2;
    logic                   dilation2;
    logic [COLUMN_BITS-1:0] last_column;
    logic [ROW_BITS-1:0]    last_row;
    logic                   start_allowed;
  } settings_t;

  // Position counter of the current frame (main) and the next pixel to be
  // written (write). The write lead is the write row minus the main row,
  // counted in the current frame's rows.
  typedef struct packed {
    main_phase_t               main_phase;
    logic [ROW_COUNT_BITS-1:0] main_row;
    logic [COLUMN_BITS-1:0]    main_column;
    logic [ROW_SLOTS-1:0]      main_slot;
    logic                      main_padding;
    logic                      main_second_padding;
    logic [1:0]                main_step;
    logic [1:0]                main_shared;
    logic                      write_open;
    logic                      write_next;
    logic [ROW_COUNT_BITS-1:0] write_row;
    logic [COLUMN_BITS-1:0]    write_column;
    logic [ROW_SLOTS-1:0]      write_slot;
    logic [2:0]                write_lead;
    logic                      fill_row;
    logic                      fill_frame;
    logic                      dropping;
    logic [1:0]                credits;
  } slot_state_t;

  typedef struct packed {
    logic       first_seen;
    logic       start;
    logic       short_frame;
    logic       drop;
    logic       stray;
    logic       issue;
    logic       write;
    logic       read;
    logic       shared_full;
    logic       produce;
    logic       head_take;
    logic       short_row;
    logic       long_row;
    logic [2:0] lead;
    logic [8:0] mask;
    logic [2:0] left;
    logic [1:0] middle;
    logic       first_mark;
    logic       last_mark;
  } decision_t;

  // --------------------------------------------------------------------------
  // Row slot rotation
  // --------------------------------------------------------------------------

  function automatic logic [ROW_SLOTS-1:0] slot_forward(input logic [ROW_SLOTS-1:0] slot);
    return {slot[ROW_SLOTS-2:0], slot[ROW_SLOTS-1]};
  endfunction

  function automatic logic [ROW_SLOTS-1:0] slot_back(input logic [ROW_SLOTS-1:0] slot);
    return {slot[0], slot[ROW_SLOTS-1:1]};
  endfunction

  // --------------------------------------------------------------------------
  // Slot decision
  // --------------------------------------------------------------------------

  // Each use of these functions reads only part of the state
  /* verilator lint_off UNUSEDSIGNAL */

  function automatic decision_t decide(
    input slot_state_t s,
    input logic        beat_valid,
    input logic        beat_first,
    input logic        beat_last,
    input logic        slot_start,
    input settings_t   c
  );
    decision_t                 r;
    main_phase_t               phase;
    logic [ROW_COUNT_BITS-1:0] row;
    logic [COLUMN_BITS-1:0]    column;
    logic [ROW_COUNT_BITS-1:0] dilation;
    logic [ROW_COUNT_BITS-1:0] dilation_double;
    logic                      plain;
    logic                      zero;
    logic                      beat_pixel;
    logic                      pixel;
    logic                      write_ok;
    logic                      output_row;
    logic                      output_column;
    logic                      even_position;
    logic                      produce;
    logic [COLUMN_BITS:0]      pad_column;
    logic [1:0]                shared;
    logic [1:0]                offset;
    logic [2:0]                row_ok;
    logic [2:0]                column_ok;
    logic [ROW_COUNT_BITS-1:0] written_row;
    logic [COLUMN_BITS-1:0]    written_column;

    r = '0;
    dilation        = c.dilation2 ? ROW_COUNT_BITS'(2) : ROW_COUNT_BITS'(1);
    dilation_double = c.dilation2 ? ROW_COUNT_BITS'(4) : ROW_COUNT_BITS'(2);

    // Beat class
    plain         = beat_valid && !beat_first;
    r.first_seen  = slot_start && beat_valid && beat_first;
    r.start       = r.first_seen && c.start_allowed && !s.write_open && !s.write_next;
    r.short_frame = r.first_seen && s.write_open;
    r.drop        = slot_start && plain && (s.dropping || !s.write_open);
    r.stray       = r.drop && !s.dropping;
    zero          = s.fill_row || s.fill_frame;
    beat_pixel    = plain && !s.dropping && s.write_open && !zero;
    pixel         = zero || beat_pixel || r.start;

    // A frame that starts from idle opens the position counter at its origin
    phase  = s.main_phase;
    row    = s.main_row;
    column = s.main_column;
    if (phase == MAIN_IDLE && r.start) begin
      phase  = MAIN_COLUMN;
      row    = '0;
      column = '0;
    end

    // A next frame's row 0 takes the place of the current frame's first
    // padding row, where the complete frame's write position stands.
    if (r.start && s.main_phase == MAIN_IDLE) begin
      r.lead = 3'd0;
    end else begin
      r.lead = s.write_lead;
    end

    if (phase == MAIN_PAD_COLUMN) begin
      write_ok = pixel && ($signed(r.lead) <= 3'sd1);
    end else begin
      write_ok = pixel && ($signed(r.lead) <= 3'sd0) && phase != MAIN_IDLE;
    end

    // Output position and tap mask
    pad_column = {1'b0, c.last_column} + (COLUMN_BITS+1)'(s.main_step);
    output_row = row >= dilation;
    row_ok[0]  = row >= dilation_double;
    row_ok[1]  = 1'b1;
    row_ok[2]  = !s.main_padding;

    written_row    = r.start ? '0 : s.write_row;
    written_column = r.start ? '0 : s.write_column;
    r.shared_full  = phase == MAIN_PAD_COLUMN && write_ok && written_row >= dilation;

    if (phase == MAIN_PAD_COLUMN) begin
      output_column = pad_column >= (COLUMN_BITS+1)'(dilation);
      even_position = row[0] == dilation[0] && pad_column[0] == dilation[0];
      column_ok[0]  = pad_column >= (COLUMN_BITS+1)'(dilation_double);
      column_ok[1]  = 1'b1;
      column_ok[2]  = 1'b0;
      shared        = s.main_shared + 2'(r.shared_full);
      offset        = s.main_step - shared;
      r.left        = 3'(dilation_double) - 3'(offset);
      r.middle      = 2'(dilation) - offset;
      r.first_mark  = row == dilation && pad_column == (COLUMN_BITS+1)'(dilation);
      r.last_mark   = s.main_step == 2'(dilation) || (c.stride2 && s.main_step + 2'd1 == 2'(dilation));
    end else begin
      output_column = column >= COLUMN_BITS'(dilation);
      even_position = row[0] == dilation[0] && column[0] == dilation[0];
      column_ok[0]  = column >= COLUMN_BITS'(dilation_double);
      column_ok[1]  = 1'b1;
      column_ok[2]  = 1'b1;
      r.left        = 3'(dilation_double);
      r.middle      = 2'(dilation);
      r.first_mark  = row == dilation && column == COLUMN_BITS'(dilation);
      r.last_mark   = c.stride2 && !c.dilation2 && column == c.last_column;
    end

    for (int tap_row = 0; tap_row < 3; tap_row++) begin
      for (int tap_column = 0; tap_column < 3; tap_column++) begin
        r.mask[3*tap_row+tap_column] = row_ok[tap_row] && column_ok[tap_column];
      end
    end

    produce = phase != MAIN_IDLE && output_row && output_column && (!c.stride2 || even_position);

    // Issue
    if (produce && s.credits == 2'd0) begin
      r.issue = 1'b0;
    end else if (phase == MAIN_COLUMN) begin
      r.issue = slot_start && write_ok;
    end else begin
      r.issue = slot_start && (phase == MAIN_PAD_COLUMN || phase == MAIN_PAD_ROW);
    end

    r.write       = r.issue && write_ok;
    r.shared_full = r.issue && r.shared_full;
    r.read        = r.issue && (phase == MAIN_PAD_COLUMN ? r.shared_full : output_row);
    r.produce     = r.issue && produce;
    r.head_take   = (r.write && (beat_pixel || r.start)) || r.drop;
    r.short_row   = r.write && !zero && beat_last && written_column != c.last_column;
    r.long_row    = r.write && !zero && !beat_last && written_column == c.last_column;
    r.start       = r.write && r.start;

    return r;
  endfunction

  // --------------------------------------------------------------------------
  // Position update
  // --------------------------------------------------------------------------

  function automatic slot_state_t advance(
    input slot_state_t s,
    input decision_t   r,
    input logic        beat_last,
    input logic        reserved,
    input settings_t   c
  );
    slot_state_t               n;
    logic [ROW_COUNT_BITS-1:0] row;
    logic [COLUMN_BITS-1:0]    column;
    logic [ROW_COUNT_BITS-1:0] dilation;
    logic [2:0]                lead;
    logic                      write_row_done;
    logic                      main_row_done;
    logic                      last_padding;
    logic [1:0]                first_step;

    n        = s;
    dilation = c.dilation2 ? ROW_COUNT_BITS'(2) : ROW_COUNT_BITS'(1);

    // At width 1 and dilation 2 the first padding column has no output, and
    // it is skipped so that the row's last output keeps its latency.
    first_step = (c.dilation2 && c.last_column == '0) ? 2'd2 : 2'd1;

    n.credits = s.credits + 2'(reserved) - 2'(r.produce);

    // Dropping and fills
    if (r.first_seen || (r.drop && beat_last)) begin
      n.dropping = 1'b0;
    end

    if (r.short_frame) begin
      n.fill_frame = 1'b1;
    end

    // Write position
    write_row_done = 1'b0;

    if (r.write) begin
      row    = r.start ? '0 : s.write_row;
      column = r.start ? '0 : s.write_column;

      if (r.start) begin
        n.write_open = 1'b1;
        n.write_next = s.main_phase != MAIN_IDLE;
        n.write_row  = '0;
      end

      if (r.short_row) begin
        n.fill_row = 1'b1;
      end

      if (r.long_row) begin
        n.dropping = 1'b1;
      end

      if (column == c.last_column) begin
        write_row_done = 1'b1;
        n.write_column = '0;
        n.write_row    = row + 1'b1;
        n.write_slot   = slot_forward(s.write_slot);
        n.fill_row     = 1'b0;
        if (row == ROW_COUNT_BITS'(c.last_row)) begin
          n.write_open = 1'b0;
          n.fill_frame = 1'b0;
        end
      end else begin
        n.write_column = column + 1'b1;
      end
    end

    lead         = r.write ? r.lead + 3'(write_row_done) : s.write_lead;
    n.write_lead = lead;

    // Main position
    main_row_done = 1'b0;
    last_padding  = s.main_padding && (!c.dilation2 || s.main_second_padding);

    if (r.issue) begin
      if (s.main_phase == MAIN_IDLE) begin
        n.main_phase   = MAIN_COLUMN;
        n.main_row     = '0;
        n.main_column  = '0;
        n.main_slot    = s.write_slot;
        n.main_padding = 1'b0;
      end

      case (n.main_phase)
        MAIN_COLUMN: begin
          if (n.main_column != c.last_column) begin
            n.main_column = n.main_column + 1'b1;
          end else if (n.main_row >= dilation) begin
            n.main_phase  = MAIN_PAD_COLUMN;
            n.main_step   = first_step;
            n.main_shared = 2'd0;
          end else begin
            main_row_done = 1'b1;
            n.main_column = '0;
            n.main_slot   = slot_forward(n.main_slot);
            if (n.main_row == ROW_COUNT_BITS'(c.last_row)) begin
              n.main_phase          = MAIN_PAD_ROW;
              n.main_padding        = 1'b1;
              n.main_second_padding = 1'b0;
            end
            n.main_row = n.main_row + 1'b1;
          end
        end

        MAIN_PAD_COLUMN: begin
          if (s.main_step != 2'(dilation)) begin
            n.main_step   = s.main_step + 2'd1;
            n.main_shared = s.main_shared + 2'(r.shared_full);
          end else if (!s.main_padding && s.main_row != ROW_COUNT_BITS'(c.last_row)) begin
            // A next row that was written out completely while this row
            // ended goes straight to its own padding columns.
            main_row_done = 1'b1;
            n.main_row    = s.main_row + 1'b1;
            n.main_slot   = slot_forward(s.main_slot);
            if (lead == 3'd2) begin
              n.main_step   = first_step;
              n.main_shared = 2'd0;
            end else begin
              n.main_phase  = MAIN_COLUMN;
              n.main_column = n.write_column;
            end
          end else if (!last_padding) begin
            main_row_done         = 1'b1;
            n.main_phase          = MAIN_PAD_ROW;
            n.main_row            = s.main_row + 1'b1;
            n.main_column         = '0;
            n.main_slot           = slot_forward(s.main_slot);
            n.main_second_padding = s.main_padding;
            n.main_padding        = 1'b1;
          end else if (n.write_next) begin
            // The next frame becomes the current one where its writes stand
            n.write_next   = 1'b0;
            n.main_padding = 1'b0;
            n.main_row     = n.write_row;
            n.main_column  = n.write_column;
            n.main_slot    = n.write_slot;
            n.write_lead   = 3'd0;
            if (lead == 3'd2) begin
              n.main_phase  = MAIN_PAD_COLUMN;
              n.main_row    = n.write_row - 1'b1;
              n.main_slot   = slot_back(n.write_slot);
              n.main_step   = first_step;
              n.main_shared = 2'd0;
              n.write_lead  = 3'd1;
            end else if (n.write_open) begin
              n.main_phase  = MAIN_COLUMN;
            end else begin
              n.main_phase          = MAIN_PAD_ROW;
              n.main_padding        = 1'b1;
              n.main_second_padding = 1'b0;
            end
          end else begin
            n.main_phase   = MAIN_IDLE;
            n.main_padding = 1'b0;
            n.write_lead   = 3'd0;
          end
        end

        MAIN_PAD_ROW: begin
          if (s.main_column != c.last_column) begin
            n.main_column = s.main_column + 1'b1;
          end else if (s.main_row >= dilation) begin
            n.main_phase  = MAIN_PAD_COLUMN;
            n.main_step   = first_step;
            n.main_shared = 2'd0;
          end else begin
            main_row_done         = 1'b1;
            n.main_row            = s.main_row + 1'b1;
            n.main_column         = '0;
            n.main_slot           = slot_forward(s.main_slot);
            n.main_second_padding = 1'b1;
          end
        end

        default: begin
        end
      endcase
    end

    if (main_row_done) begin
      n.write_lead = lead - 3'd1;
    end

    return n;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // --------------------------------------------------------------------------
  // Slot cycle
  // --------------------------------------------------------------------------

  logic [HALF_BITS-1:0] slot_cycle;
  logic                 slot_start;
  logic                 next_start;
  logic                 next_before_start;

  if (SLOT_CYCLES > 1) begin : g_slot_cycle
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_cycle <= '0;
      end else if (slot_cycle == HALF_BITS'(SLOT_CYCLES - 1)) begin
        slot_cycle <= '0;
      end else begin
        slot_cycle <= slot_cycle + 1'b1;
      end
    end

    assign next_start        = slot_cycle == HALF_BITS'(SLOT_CYCLES - 1);
    assign next_before_start = slot_cycle == HALF_BITS'(SLOT_CYCLES - 2);
  end else begin : g_single_cycle
    assign slot_cycle        = '0;
    assign next_start        = 1'b1;
    assign next_before_start = 1'b1;
  end

  assign slot_start = rst_n && slot_cycle == '0;

  // --------------------------------------------------------------------------
  // Slot of this cycle
  // --------------------------------------------------------------------------

  // A frame start sees a commit request one cycle late, so that whether a
  // first beat starts its frame is known a cycle ahead. A configuration is
  // loaded only once the request is seen here, never in the cycle of a start.
  logic        commit_seen;
  logic        start_held;
  logic        start_held_next;
  settings_t   settings;
  settings_t   settings_ahead;
  slot_state_t state;
  slot_state_t state_next;
  decision_t   slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_seen <= 1'b0;
    end else begin
      commit_seen <= commit_waiting;
    end
  end

  // A first beat can wait in the port register after its handshake, while
  // zero pixels complete the frame before it or a frame boundary holds its
  // start. Seen here before the commit request, it keeps the settings of its
  // handshake, so it overrides the request in both start rules and the copy
  // waits until the beat is taken.
  always_comb begin
    start_held_next = start_held;
    if (slot_start && head_valid && head_first && !commit_seen) begin
      start_held_next = 1'b1;
    end
    if (slot.head_take) begin
      start_held_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_held <= 1'b0;
    end else begin
      start_held <= start_held_next;
    end
  end

  assign settings.stride2             = stride2;
  assign settings.dilation2           = dilation2;
  assign settings.last_column         = last_column;
  assign settings.last_row            = last_row;
  assign settings.start_allowed       = config_valid && (!commit_seen || start_held);

  assign settings_ahead.stride2       = stride2;
  assign settings_ahead.dilation2     = dilation2;
  assign settings_ahead.last_column   = last_column;
  assign settings_ahead.last_row      = last_row;
  assign settings_ahead.start_allowed = config_valid && (!commit_waiting || start_held_next);

  // Back-pressure can leave beats waiting in the output buffer. At one slot
  // a cycle they would never drain while the input runs at the full rate,
  // and every later beat would leave late, so no more is reserved than the
  // pipeline holds at the full rate.
  logic [COUNT_BITS-1:0] outstanding;

  assign reserve = rst_n
                && state.credits != 2'd2
                && space_available
                && outstanding < COUNT_BITS'(RESERVE_LIMIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + COUNT_BITS'(reserve) - COUNT_BITS'(output_taken);
    end
  end

  assign slot       = decide(state, head_valid, head_first, head_last, slot_start, settings);
  assign state_next = advance(state, slot, head_last, reserve, settings);

  // The state changes only at a reservation or at a slot start with a beat
  // waiting or a frame in flight, and the reset opens the gate.
  logic state_clk;
  logic state_enable;

  assign state_enable = !rst_n
                     || reserve
                     || (slot_start && (head_valid || state.main_phase != MAIN_IDLE));

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      state            <= '0;
      state.main_phase <= MAIN_IDLE;
      state.main_slot  <= ROW_SLOTS'(1);
      state.write_slot <= ROW_SLOTS'(1);
    end else begin
      state <= state_next;
    end
  end

  // --------------------------------------------------------------------------
  // Input ready
  // --------------------------------------------------------------------------

  // The ready register promises that a beat taken while it is high either
  // leaves the port register at the next slot start or blocks the port
  // until it does. The next slot is decided here a cycle early, from the
  // next state and the frame start bit of the beat that will wait in it.
  /* verilator lint_off UNUSEDSIGNAL */
  decision_t plain_prediction;
  decision_t first_prediction;
  decision_t empty_prediction;
  /* verilator lint_on UNUSEDSIGNAL */
  logic      head_stays;
  logic      entry_free;
  logic      expected_taken;

  assign plain_prediction = decide(state_next, 1'b1, 1'b0, 1'b0, 1'b1, settings_ahead);
  assign first_prediction = decide(state_next, 1'b1, 1'b1, 1'b0, 1'b1, settings_ahead);
  assign empty_prediction = decide(state_next, 1'b0, 1'b0, 1'b0, 1'b1, settings_ahead);

  assign head_stays = head_valid && !slot.head_take;

  always_comb begin
    if (arrival) begin
      entry_free = next_start && (arrival_first ? first_prediction.head_take : plain_prediction.head_take);
    end else if (head_stays) begin
      entry_free = next_start && (head_first ? first_prediction.head_take : plain_prediction.head_take);
    end else begin
      entry_free = 1'b1;
    end

    if (state_next.write_open || state_next.dropping) begin
      expected_taken = plain_prediction.head_take;
    end else begin
      expected_taken = first_prediction.head_take;
    end
  end

  assign ready_next = rst_n && config_valid && next_before_start && entry_free && expected_taken;
  assign head_take  = slot.head_take;
  assign write_zero = state.fill_row || state.fill_frame;

  // --------------------------------------------------------------------------
  // Memory and window selects
  // --------------------------------------------------------------------------

  // Padding rows read at the main position, every other slot at the write
  // position, which equals the main position inside a row. The read rows
  // are kept in registers from the next state, so that the SRAM selects and
  // addresses come straight from registers.
  logic [ROW_SLOTS-1:0]   source_slot;
  logic [COLUMN_BITS-1:0] source_column;
  logic [ROW_SLOTS-1:0]   top_slot;
  logic [ROW_SLOTS-1:0]   middle_slot;
  logic [COLUMN_BITS-1:0] read_column;

  always_comb begin
    if (state_next.main_phase == MAIN_PAD_ROW) begin
      source_slot   = state_next.main_slot;
      source_column = state_next.main_column;
    end else begin
      source_slot   = state_next.write_slot;
      source_column = state_next.write_column;
    end
  end

  // Four rows back is one slot forward
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_slot    <= '0;
      middle_slot <= '0;
      read_column <= '0;
    end else begin
      top_slot    <= dilation2 ? slot_forward(source_slot) : slot_back(slot_back(source_slot));
      middle_slot <= dilation2 ? slot_back(slot_back(source_slot)) : slot_back(source_slot);
      read_column <= source_column;
    end
  end

  // The SRAMs lie far from here, so their enables are decided a cycle early
  // for each kind of beat that can wait in the port register, and this
  // cycle's beat only selects among registers.
  logic write_when_plain;
  logic write_when_first;
  logic write_when_empty;
  logic read_when_plain;
  logic read_when_first;
  logic read_when_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_when_plain <= 1'b0;
      write_when_first <= 1'b0;
      write_when_empty <= 1'b0;
      read_when_plain  <= 1'b0;
      read_when_first  <= 1'b0;
      read_when_empty  <= 1'b0;
    end else begin
      write_when_plain <= next_start && plain_prediction.write;
      write_when_first <= next_start && first_prediction.write;
      write_when_empty <= next_start && empty_prediction.write;
      read_when_plain  <= next_start && plain_prediction.read;
      read_when_first  <= next_start && first_prediction.read;
      read_when_empty  <= next_start && empty_prediction.read;
    end
  end

  // The reset asserts asynchronously and keeps the SRAMs idle before the
  // first clock edge has reset these registers
  always_comb begin
    if (!rst_n) begin
      write_enable = 1'b0;
      read_enable  = 1'b0;
    end else if (!head_valid) begin
      write_enable = write_when_empty;
      read_enable  = read_when_empty;
    end else if (head_first) begin
      write_enable = write_when_first;
      read_enable  = read_when_first;
    end else begin
      write_enable = write_when_plain;
      read_enable  = read_when_plain;
    end
  end

  assign write_slot    = state.write_slot;
  assign write_phase   = state.write_column[0];
  assign write_address = state.write_column[COLUMN_BITS-1:1];
  assign read_slots    = top_slot | middle_slot;
  assign read_phase    = read_column[0];
  assign read_address  = read_column[COLUMN_BITS-1:1];
  assign window_shift  = read_enable;

  for (genvar slot_index = 0; slot_index < ROW_SLOTS; slot_index++) begin : g_select
    assign select_top[2*slot_index]      = top_slot[slot_index] && !read_phase;
    assign select_top[2*slot_index+1]    = top_slot[slot_index] && read_phase;
    assign select_middle[2*slot_index]   = middle_slot[slot_index] && !read_phase;
    assign select_middle[2*slot_index+1] = middle_slot[slot_index] && read_phase;
  end

  // --------------------------------------------------------------------------
  // Lane controls
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_valid <= 1'b0;
      early_half  <= '0;
    end else begin
      early_half <= slot_cycle;
      if (slot_start) begin
        early_valid <= slot.produce;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot.produce) begin
      early_mask   <= slot.mask;
      early_left   <= slot.left;
      early_middle <= slot.middle;
    end
  end

  // --------------------------------------------------------------------------
  // Frame and row marks
  // --------------------------------------------------------------------------

  logic [MARK_STAGES-1:0] mark_first_delay;
  logic [MARK_STAGES-1:0] mark_last_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_first_delay <= '0;
      mark_last_delay  <= '0;
    end else begin
      mark_first_delay <= {mark_first_delay[MARK_STAGES-2:0], slot.produce && slot.first_mark};
      mark_last_delay  <= {mark_last_delay[MARK_STAGES-2:0], slot.produce && slot.last_mark};
    end
  end

  assign result_first = mark_first_delay[MARK_STAGES-1];
  assign result_last  = mark_last_delay[MARK_STAGES-1];

  // --------------------------------------------------------------------------
  // Status events and configuration load
  // --------------------------------------------------------------------------

  logic [DRAIN_BITS-1:0] drain_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_events <= '0;
      drain_count   <= '0;
    end else begin
      status_events[0] <= slot.short_row;
      status_events[1] <= slot.long_row;
      status_events[2] <= slot.short_frame && !state.fill_frame;
      status_events[3] <= slot.stray;

      if (slot.issue) begin
        drain_count <= DRAIN_BITS'(DRAIN_CYCLES);
      end else if (drain_count != '0) begin
        drain_count <= drain_count - 1'b1;
      end
    end
  end

  assign load_allowed = rst_n
                     && commit_seen
                     && !start_held
                     && state.main_phase == MAIN_IDLE
                     && !state.write_open
                     && !state.write_next
                     && drain_count == '0;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  logic [ROW_SLOTS-1:0]   check_slot;
  logic [ROW_SLOTS-1:0]   check_top;
  logic [ROW_SLOTS-1:0]   check_middle;
  logic [COLUMN_BITS-1:0] check_column;

  assign check_slot   = state.main_phase == MAIN_PAD_ROW ? state.main_slot : state.write_slot;
  assign check_column = state.main_phase == MAIN_PAD_ROW ? state.main_column : state.write_column;
  assign check_top    = dilation2 ? slot_forward(check_slot) : slot_back(slot_back(check_slot));
  assign check_middle = dilation2 ? slot_back(slot_back(check_slot)) : slot_back(check_slot);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!read_enable || (read_column == check_column && top_slot == check_top && middle_slot == check_middle))
        else $error("sequencer: read rows kept ahead differ from the position");
      assert (!slot.produce || state.credits != 2'd0)
        else $error("sequencer: producing slot without a reservation");
      assert (!(state.main_phase == MAIN_COLUMN && state.write_lead != 3'd0))
        else $error("sequencer: write position %0d,%0d apart from row %0d", state.write_row, state.write_column, state.main_row);
      assert (!(slot.write && state.write_next && $signed(slot.lead) > (state.main_phase == MAIN_PAD_COLUMN ? 3'sd1 : 3'sd0)))
        else $error("sequencer: next frame writes ahead of the current frame's padding");
      assert (!(arrival && head_valid && !slot.head_take))
        else $error("sequencer: beat arrived while the port register was held");
      assert (write_enable == slot.write && read_enable == slot.read)
        else $error("sequencer: memory enables decided ahead differ from the slot");
      assert (state_enable || state_next == state)
        else $error("sequencer: state changed while its clock gate was closed");
      assert (!(load_allowed && slot.start))
        else $error("sequencer: configuration loaded in the cycle of a frame start");
    end
  end

endmodule
