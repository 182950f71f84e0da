// ============================================================================
// dwc_engine_tb.sv
// Self-checking testbench of the engine
// ============================================================================

module dwc_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dwc_reference_pkg::*;

  // ==========================================================================
  // Ports of the engine
  // ==========================================================================

  logic        core_clk      = 1'b0;
  logic        core_rst_n    = 1'b1;
  logic        ring_clk      = 1'b0;
  logic        ring_rst_n    = 1'b1;

  logic [63:0] s_axis_tdata  = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tuser  = 1'b0;
  logic        s_axis_tlast  = 1'b0;

  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        m_axis_tuser;
  logic        m_axis_tlast;

  logic        ring_in_valid = 1'b0;
  logic [1:0]  ring_in_kind  = '0;
  logic [2:0]  ring_in_hop   = '0;
  logic [5:0]  ring_in_addr  = '0;
  logic [31:0] ring_in_data  = '0;
  logic        ring_out_valid;
  logic [1:0]  ring_out_kind;
  logic [2:0]  ring_out_hop;
  logic [5:0]  ring_out_addr;
  logic [31:0] ring_out_data;

  logic        scan_en       = 1'b0;
  logic        scan_mode     = 1'b0;
  logic [17:0] scan_in       = '0;
  logic [17:0] scan_out;

  // The derivative's design file names its own top
`ifndef DWC_ENGINE_NAME
`define DWC_ENGINE_NAME dwc_engine
`endif

  `DWC_ENGINE_NAME dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .ring_in_valid  (ring_in_valid),
    .ring_in_kind   (ring_in_kind),
    .ring_in_hop    (ring_in_hop),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_kind  (ring_out_kind),
    .ring_out_hop   (ring_out_hop),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Types and settings
  // ==========================================================================

  typedef struct packed {
    logic [63:0] data;
    logic        user;
    logic        last;
    int          gap;
    int          tag;
    int          mark;
    int          stall;
  } input_beat_t;

  typedef struct packed {
    logic [63:0] data;
    logic        user;
    logic        last;
    longint      completing;
    longint      frame_end;
    int          frame;
    int          row;
    int          column;
  } expected_beat_t;

  typedef struct packed {
    logic [63:0] data;
    logic        user;
    logic        last;
    longint      cycle;
    longint      time_ps;
    longint      last_stall;
  } received_beat_t;

  typedef struct packed {
    logic        valid;
    logic [1:0]  kind;
    logic [2:0]  hop;
    logic [5:0]  address;
    logic [31:0] data;
  } ring_packet_t;

  localparam int FRAME_IDLE      = 0;
  localparam int FRAME_OPEN      = 1;
  localparam int FRAME_DROP_OPEN = 2;
  localparam int FRAME_DROP_DONE = 3;

  // Back-pressure within this many cycles before a window's completing beat
  // excludes the window from the latency bound, because a backlog in the
  // output buffer takes that long to drain.
  localparam int STALL_GUARD_CYCLES = 64;

  localparam int IDLE_TIMEOUT_CYCLES = 40000;
  localparam int COMMIT_TIMEOUT_RING = 6000;
  localparam int CASE_BEATS_MAX      = 1 << 17;

  string  test_name    = "";
  int     seed         = 1;
  real    period_ns    = 0.943;
  int     error_count  = 0;
  int     lanes        = 0;
  int     latency_bound = 14;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  int core_high_ps = 471;
  int core_low_ps  = 472;
  bit core_clock_run = 1'b1;

  // The core clock can be stopped low, to check that the reset gates on
  // tready and tvalid act without it.
  initial begin
    #1;
    forever begin
      if (!core_clock_run) begin
        wait (core_clock_run);
      end
      #(core_low_ps * 1ps) core_clk = 1'b1;
      #(core_high_ps * 1ps) core_clk = 1'b0;
    end
  end

  // Odd phase offset, so that ring edges drift across the core clock's phases
  initial begin
    #2.713ns;
    forever begin
      ring_clk = 1'b1;
      #5ns ring_clk = 1'b0;
      #5ns;
    end
  end

  // ==========================================================================
  // State of the stream side
  // ==========================================================================

  longint core_cycle            = 0;
  longint ring_cycle            = 0;
  bit     checks_enabled        = 1'b0;
  int     core_edges_since_release = 0;
  int     ring_edges_since_release = 0;
  bit     core_reset_seen       = 1'b0;
  bit     ring_reset_seen       = 1'b0;
  bit     engine_may_be_configured = 1'b0;
  bit     commit_outstanding    = 1'b0;

  // Input driver
  input_beat_t input_queue [$];
  input_beat_t drive_beat;
  bit     drive_have            = 1'b0;
  bit     drive_accepted        = 1'b0;
  int     drive_gap             = 0;
  longint mark_cycle [int];

  // Output ready driver
  int     ready_percent         = 100;
  int     ready_burst_percent   = 0;
  int     ready_burst_max       = 0;
  int     ready_hold            = 0;
  int     row_end_stall_percent = 0;
  int     row_end_stall_cycles  = 0;

  // Framing model
  int     frame_state           = FRAME_IDLE;
  config_words_t config_table [$];
  config_words_t frame_config;
  int     frame_width           = 1;
  int     frame_rows            = 1;
  int     frame_stride          = 1;
  int     frame_dilation        = 1;
  int     frame_row             = 0;
  int     frame_column          = 0;
  int     frame_taken           = 0;
  bit     frame_clean           = 1'b1;
  longint frame_last_cycle      = -1;
  int     frame_number          = 0;
  int     frames_closed         = 0;
  logic [63:0] frame_pixels [];
  longint frame_beat_cycle [];
  logic [3:0] model_status      = 4'b0000;

  // Scoreboard
  expected_beat_t expected_queue [$];
  received_beat_t received_queue [$];
  longint matched_total         = 0;
  longint received_total        = 0;
  longint last_stall_cycle      = -1000000;
  int     latency_max           = -1;
  int     latency_count         = 0;
  int     padding_latency_max   = -1;

  // Replayed case files
  bit     case_check_active     = 1'b0;
  logic [67:0] case_expected [$];

  // Rates
  longint first_output_cycle    = -1;
  longint last_output_cycle     = -1;
  longint last_input_cycle      = -1;
  longint inputs_after_first_output  = 0;
  longint outputs_after_first_output = 0;
  longint inputs_total          = 0;

  // Output stability
  bit     output_was_stalled    = 1'b0;
  logic [65:0] output_held      = '0;

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  function automatic void report_error(string message);
    error_count++;
    $display("ERROR at %0t ps (core cycle %0d): %s", $time, core_cycle, message);
    if (error_count >= 20) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // ==========================================================================
  // Reference frames
  // ==========================================================================

  // Expected beats of the current frame in output order. A partial frame
  // stops at the first output that needs a pixel not yet taken.
  function automatic void close_frame(bit partial);
    int output_width;
    int output_rows;
    int y;
    int x;
    int tap_row;
    int tap_column;
    int index;
    bit known;
    logic [8:0][63:0] taps;
    expected_beat_t beat;

    output_width = (frame_width + frame_stride - 1) / frame_stride;
    output_rows  = (frame_rows + frame_stride - 1) / frame_stride;
    for (int output_row = 0; output_row < output_rows; output_row++) begin
      for (int output_column = 0; output_column < output_width; output_column++) begin
        y = output_row * frame_stride;
        x = output_column * frame_stride;
        known = 1'b1;
        for (int tap = 0; tap < 9; tap++) begin
          tap_row    = y + (tap / 3 - 1) * frame_dilation;
          tap_column = x + (tap % 3 - 1) * frame_dilation;
          if (tap_row >= 0 && tap_row < frame_rows && tap_column >= 0
              && tap_column < frame_width) begin
            index = tap_row * frame_width + tap_column;
            if (index >= frame_taken) known = 1'b0;
            taps[tap] = (index < frame_taken) ? frame_pixels[index] : 64'd0;
          end else begin
            taps[tap] = 64'd0;
          end
        end
        if (!known) begin
          return;
        end

        beat.data   = reference::reference_pixel(frame_config, taps);
        beat.user   = (output_row == 0 && output_column == 0);
        beat.last   = (output_column == output_width - 1);
        beat.frame  = frame_number;
        beat.row    = output_row;
        beat.column = output_column;
        beat.completing = -1;
        beat.frame_end  = -1;
        if (frame_clean && !partial) begin
          if (y + frame_dilation <= frame_rows - 1) begin
            index = (y + frame_dilation) * frame_width
                  + ((x + frame_dilation < frame_width) ? x + frame_dilation : frame_width - 1);
            beat.completing = frame_beat_cycle[index];
          end else begin
            beat.frame_end = frame_last_cycle;
          end
        end
        expected_queue.push_back(beat);
      end
    end
    if (!partial) frames_closed++;
  endfunction

  function automatic void start_frame(int tag);
    frame_config   = config_table[tag];
    frame_width    = reference::width_of(frame_config);
    frame_rows     = reference::rows_of(frame_config);
    frame_stride   = reference::stride_of(frame_config);
    frame_dilation = reference::dilation_of(frame_config);
    frame_pixels     = new[frame_width * frame_rows];
    frame_beat_cycle = new[frame_width * frame_rows];
    frame_row        = 0;
    frame_column     = 0;
    frame_taken      = 0;
    frame_clean      = 1'b1;
    frame_last_cycle = -1;
    frame_number++;
    frame_state      = FRAME_OPEN;
  endfunction

  function automatic void take_pixel(logic [63:0] data, longint cycle);
    frame_pixels[frame_taken]     = data;
    frame_beat_cycle[frame_taken] = cycle;
    frame_taken++;
    if (cycle >= 0) frame_last_cycle = cycle;
  endfunction

  // Zero pixels of a short row or of missing rows
  function automatic void complete_row();
    while (frame_taken < (frame_row + 1) * frame_width) begin
      take_pixel(64'd0, -1);
    end
    frame_row++;
    frame_column = 0;
    frame_clean  = 1'b0;
  endfunction

  function automatic void complete_frame();
    while (frame_taken < frame_rows * frame_width) begin
      take_pixel(64'd0, -1);
    end
    frame_clean = 1'b0;
  endfunction

  // One accepted beat, through the frame rules
  function automatic void model_accept(logic [63:0] data, logic user, logic last, int tag,
                                       longint cycle);
    if (user) begin
      if (frame_state == FRAME_OPEN || frame_state == FRAME_DROP_OPEN) begin
        model_status[STATUS_SHORT_FRAME] = 1'b1;
        complete_frame();
        close_frame(1'b0);
      end
      if (tag < 0 || tag >= config_table.size()) begin
        report_error($sformatf("bench: tuser beat with configuration tag %0d", tag));
        tag = 0;
      end
      start_frame(tag);
    end else begin
      case (frame_state)
        FRAME_IDLE: begin
          model_status[STATUS_STRAY_BEAT] = 1'b1;
          return;
        end
        FRAME_DROP_OPEN: begin
          if (last) frame_state = FRAME_OPEN;
          return;
        end
        FRAME_DROP_DONE: begin
          if (last) frame_state = FRAME_IDLE;
          return;
        end
        default: ;
      endcase
    end

    take_pixel(data, cycle);
    if (frame_column == frame_width - 1) begin
      frame_row++;
      frame_column = 0;
      if (!last) begin
        model_status[STATUS_LONG_ROW] = 1'b1;
        frame_clean = 1'b0;
      end
      if (frame_row == frame_rows) begin
        close_frame(1'b0);
        frame_state = last ? FRAME_IDLE : FRAME_DROP_DONE;
      end else begin
        frame_state = last ? FRAME_OPEN : FRAME_DROP_OPEN;
      end
    end else if (last) begin
      model_status[STATUS_SHORT_ROW] = 1'b1;
      complete_row();
      if (frame_row == frame_rows) begin
        close_frame(1'b0);
        frame_state = FRAME_IDLE;
      end
    end else begin
      frame_column++;
    end
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  function automatic void scoreboard_step();
    expected_beat_t expected;
    received_beat_t received;
    int latency;
    while (expected_queue.size() > 0 && received_queue.size() > 0) begin
      expected = expected_queue.pop_front();
      received = received_queue.pop_front();
      matched_total++;
      if ({received.data, received.user, received.last}
          !== {expected.data, expected.user, expected.last}) begin
        report_error($sformatf(
          "output beat of frame %0d, output row %0d, column %0d (cycle %0d, %0d ps): expected data %h tuser %b tlast %b, seen data %h tuser %b tlast %b",
          expected.frame, expected.row, expected.column, received.cycle, received.time_ps, expected.data,
          expected.user, expected.last, received.data, received.user, received.last));
      end

      // Latency without back-pressure
      if (expected.completing >= 0
          && received.last_stall < expected.completing - STALL_GUARD_CYCLES) begin
        latency = int'(received.cycle - expected.completing);
        latency_count++;
        if (latency > latency_max) latency_max = latency;
        if (latency > latency_bound) begin
          report_error($sformatf(
            "latency %0d cycles above the bound of %0d: frame %0d, output row %0d, column %0d, completing beat at cycle %0d, output at cycle %0d (%0d ps)",
            latency, latency_bound, expected.frame, expected.row, expected.column,
            expected.completing, received.cycle, received.time_ps));
        end
      end else if (expected.frame_end >= 0
                   && received.last_stall < expected.frame_end - STALL_GUARD_CYCLES) begin
        latency = int'(received.cycle - expected.frame_end);
        if (latency > padding_latency_max) padding_latency_max = latency;
      end
    end
  endfunction

  // ==========================================================================
  // Core clock monitor
  // ==========================================================================

  always @(posedge core_clk) begin
    logic input_handshake;
    logic output_handshake;
    received_beat_t received;
    logic [67:0] reference_beat;

    core_cycle++;
    if (!core_rst_n) begin
      core_edges_since_release = 0;
    end else if (core_edges_since_release < 1000) begin
      core_edges_since_release++;
    end
    input_handshake  = s_axis_tvalid && s_axis_tready;
    output_handshake = m_axis_tvalid && m_axis_tready;

    if (checks_enabled) begin
      // Ports in and just after reset
      if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid)) begin
        report_error("s_axis_tready or m_axis_tvalid unknown after reset");
      end else if (m_axis_tvalid && $isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast})) begin
        report_error("output beat with unknown data, tuser or tlast");
      end
      if (core_edges_since_release < 3 && (input_handshake || output_handshake)) begin
        report_error($sformatf("handshake (input %b, output %b) while the core reset is asserted or synchronized",
                               input_handshake, output_handshake));
      end
      if (input_handshake && !engine_may_be_configured) begin
        report_error("input beat accepted with no configuration applied since the core reset");
      end

      // AXI4-Stream stability of the output
      if (output_was_stalled && !core_reset_seen && core_rst_n) begin
        if (!m_axis_tvalid) begin
          report_error("m_axis_tvalid fell before its beat was taken");
        end else if ({m_axis_tdata, m_axis_tuser, m_axis_tlast} !== output_held) begin
          report_error($sformatf("output beat changed while stalled: %h to %h", output_held,
                                 {m_axis_tdata, m_axis_tuser, m_axis_tlast}));
        end
      end
    end
    output_was_stalled = m_axis_tvalid && !m_axis_tready;
    output_held        = {m_axis_tdata, m_axis_tuser, m_axis_tlast};
    core_reset_seen    = 1'b0;

    // Accepted input beat
    if (input_handshake && checks_enabled) begin
      drive_accepted = 1'b1;
      inputs_total++;
      last_input_cycle = core_cycle;
      if (first_output_cycle >= 0) inputs_after_first_output++;
      if (drive_beat.mark != 0) begin
        mark_cycle[drive_beat.mark] = core_cycle;
      end
      if (drive_beat.stall > 0) ready_hold = drive_beat.stall;
      model_accept(s_axis_tdata, s_axis_tuser, s_axis_tlast, drive_beat.tag, core_cycle);
    end

    // Output beat
    if (m_axis_tvalid && !m_axis_tready) last_stall_cycle = core_cycle;
    if (output_handshake && checks_enabled) begin
      received.data       = m_axis_tdata;
      received.user       = m_axis_tuser;
      received.last       = m_axis_tlast;
      received.cycle      = core_cycle;
      received.time_ps    = longint'($realtime * 1000.0);
      received.last_stall = last_stall_cycle;
      received_queue.push_back(received);
      received_total++;
      if (first_output_cycle < 0) begin
        first_output_cycle = core_cycle;
      end else begin
        outputs_after_first_output++;
      end
      last_output_cycle = core_cycle;
      if (m_axis_tlast && row_end_stall_cycles > 0 && reference::random_chance(row_end_stall_percent)) begin
        ready_hold = row_end_stall_cycles;
      end
      if (case_check_active) begin
        if (case_expected.size() == 0) begin
          report_error("case file: more output beats than the file lists");
        end else begin
          reference_beat = case_expected.pop_front();
          if ({2'b00, m_axis_tuser, m_axis_tlast, m_axis_tdata} !== reference_beat) begin
            report_error($sformatf("case file: beat %0d expected %h, seen %h", received_total,
                                   reference_beat, {2'b00, m_axis_tuser, m_axis_tlast, m_axis_tdata}));
          end
        end
      end
    end
    scoreboard_step();
  end

  // ==========================================================================
  // Stream drivers
  // ==========================================================================

  // Inputs change on the falling edge, away from every edge the engine samples
  always @(negedge core_clk) begin
    if (drive_accepted) begin
      drive_have     = 1'b0;
      drive_accepted = 1'b0;
    end
    if (!drive_have && input_queue.size() > 0) begin
      drive_beat = input_queue.pop_front();
      drive_have = 1'b1;
      drive_gap  = drive_beat.gap;
    end
    if (drive_have && drive_gap == 0) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata  <= drive_beat.data;
      s_axis_tuser  <= drive_beat.user;
      s_axis_tlast  <= drive_beat.last;
    end else begin
      if (drive_have) drive_gap--;
      s_axis_tvalid <= 1'b0;
      s_axis_tdata  <= reference::random_pixel();
      s_axis_tuser  <= reference::random_chance(50);
      s_axis_tlast  <= reference::random_chance(50);
    end

    if (ready_hold > 0) begin
      ready_hold--;
      m_axis_tready <= 1'b0;
    end else if (ready_burst_percent > 0 && reference::random_chance(ready_burst_percent)) begin
      ready_hold = reference::random_range(0, ready_burst_max);
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= reference::random_chance(ready_percent);
    end
  end

  function automatic void push_beat(logic [63:0] data, logic user, logic last, int gap, int tag,
                                    int mark = 0, int stall = 0);
    input_beat_t beat;
    beat.data  = data;
    beat.user  = user;
    beat.last  = last;
    beat.gap   = gap;
    beat.tag   = tag;
    beat.mark  = mark;
    beat.stall = stall;
    input_queue.push_back(beat);
  endfunction

  // A whole frame of the configuration with this tag
  function automatic void push_frame(int tag, int gaps, int mark = 0,
                                     int pixels = PIXELS_RANDOM);
    int width;
    int rows;
    width = reference::width_of(config_table[tag]);
    rows  = reference::rows_of(config_table[tag]);
    for (int row = 0; row < rows; row++) begin
      for (int column = 0; column < width; column++) begin
        push_beat(reference::random_pixel(pixels), row == 0 && column == 0, column == width - 1,
                  reference::random_gap(gaps, column), tag, (row == 0 && column == 0) ? mark : 0);
      end
    end
  endfunction

  // Beats of one row, tlast optional, tuser on the first if asked
  function automatic void push_row(int tag, int count, bit first_user, bit with_last,
                                   int gap = 0);
    for (int column = 0; column < count; column++) begin
      push_beat(reference::random_pixel(PIXELS_RANDOM), first_user && column == 0,
                with_last && column == count - 1, gap, tag);
    end
  endfunction

  // ==========================================================================
  // Stream waits
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic serve_wait_input();
    int waited;
    waited = 0;
    while (input_queue.size() > 0 || drive_have) begin
      @(posedge core_clk);
      waited++;
      if (waited > IDLE_TIMEOUT_CYCLES) begin
        report_error($sformatf("input stalled: %0d beats not accepted", input_queue.size() + 1));
        input_queue.delete();
        drive_have = 1'b0;
        return;
      end
    end
    @(negedge core_clk);
  endtask

  task automatic wait_mark(int mark);
    int waited;
    waited = 0;
    while (!mark_cycle.exists(mark)) begin
      @(posedge core_clk);
      waited++;
      if (waited > IDLE_TIMEOUT_CYCLES) begin
        report_error($sformatf("beat with mark %0d never accepted", mark));
        return;
      end
    end
  endtask

  // Every beat sent, every frame closed and every output compared
  task automatic serve_wait_idle();
    int waited;
    expected_beat_t first;
    serve_wait_input();
    waited = 0;
    while (expected_queue.size() > 0 || received_queue.size() > 0
           || frame_state == FRAME_OPEN || frame_state == FRAME_DROP_OPEN) begin
      @(posedge core_clk);
      waited++;
      if (waited > IDLE_TIMEOUT_CYCLES) begin
        if (frame_state == FRAME_OPEN || frame_state == FRAME_DROP_OPEN) begin
          report_error($sformatf("bench: frame %0d left open at row %0d", frame_number, frame_row));
          frame_state = FRAME_IDLE;
        end
        if (expected_queue.size() > 0) begin
          first = expected_queue[0];
          report_error($sformatf("%0d output beats missing, first of frame %0d, output row %0d, column %0d",
                                 expected_queue.size(), first.frame, first.row, first.column));
        end
        if (received_queue.size() > 0) begin
          report_error($sformatf("%0d output beats more than expected", received_queue.size()));
        end
        expected_queue.delete();
        received_queue.delete();
        return;
      end
    end
    wait_cycles(30);
    if (received_queue.size() > 0) begin
      report_error($sformatf("%0d output beats after the last expected one", received_queue.size()));
      received_queue.delete();
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Outputs in flight are lost, so the scoreboard keeps only the beats that
  // were taken before the reset and drops the rest of their frames.
  always @(negedge core_rst_n) begin
    core_edges_since_release = 0;
    if (checks_enabled) begin
      core_reset_seen = 1'b1;
      if (frame_state == FRAME_OPEN || frame_state == FRAME_DROP_OPEN) begin
        close_frame(1'b1);
      end
      scoreboard_step();
      if (received_queue.size() > 0) begin
        report_error($sformatf("%0d output beats before the core reset that no input explains",
                               received_queue.size()));
        received_queue.delete();
      end
      expected_queue.delete();
      frame_state  = FRAME_IDLE;
      model_status = 4'b0000;
      input_queue.delete();
      drive_have     = 1'b0;
      drive_accepted = 1'b0;
      ready_hold     = 0;
      s_axis_tvalid <= 1'b0;
      engine_may_be_configured = commit_outstanding;
      #1ps;
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
        report_error($sformatf("core reset asserted but s_axis_tready %b, m_axis_tvalid %b (scan_mode %b)",
                               s_axis_tready, m_axis_tvalid, scan_mode));
      end
    end
  end

  always @(negedge ring_rst_n) begin
    ring_edges_since_release = 0;
    if (checks_enabled) begin
      ring_reset_seen = 1'b1;
      #1ps;
      if (ring_out_valid !== 1'b0) begin
        report_error($sformatf("ring reset asserted but ring_out_valid high (scan_mode %b)", scan_mode));
      end
    end
  end

  // Gates held closed for the whole reset
  always @(posedge s_axis_tready or posedge m_axis_tvalid) begin
    if (checks_enabled && !core_rst_n) begin
      report_error($sformatf("s_axis_tready %b, m_axis_tvalid %b raised while core_rst_n is low (scan_mode %b)",
                             s_axis_tready, m_axis_tvalid, scan_mode));
    end
  end

  always @(posedge ring_out_valid) begin
    if (checks_enabled && !ring_rst_n) begin
      report_error($sformatf("ring_out_valid raised while ring_rst_n is low (scan_mode %b)", scan_mode));
    end
  end

  // Core edges since the release at the first rise of s_axis_tready
  int ready_rise_edge = -1;

  always @(negedge core_rst_n) begin
    ready_rise_edge = -1;
  end

  always @(posedge s_axis_tready) begin
    if (core_rst_n === 1'b1 && s_axis_tready === 1'b1 && ready_rise_edge < 0) begin
      ready_rise_edge = core_edges_since_release;
    end
  end

  // A time inside the core clock's low or high phase, never at an edge
  task automatic wait_random_phase();
    @(posedge core_clk);
    #(reference::random_range(60, core_high_ps - 60) * 1ps);
    if (reference::random_chance(50)) begin
      @(negedge core_clk);
      #(reference::random_range(60, core_low_ps - 60) * 1ps);
    end
  endtask

  task automatic core_reset_assert();
    wait_random_phase();
    core_rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    wait_random_phase();
    core_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Register ring
  // ==========================================================================

  ring_packet_t ring_sent       = '0;
  bit     ring_sent_blocked     = 1'b0;
  bit     ring_sent_droppable   = 1'b0;
  logic [31:0] ring_model [64];
  bit     ring_known [64];
  bit     ring_busy             = 1'b0;
  int     ring_lanes_seen       = 0;

  // STATUS bit 10, and how often each value was read
  bit     ring_reset_flag       = 1'b0;
  int     ring_reset_flag_reads [2] = '{0, 0};

  // A ring reset loads the clamp defaults into staging ACTIVATION, keeps
  // every other staging register and sets STATUS bit 10
  always @(negedge ring_rst_n) begin
    ring_model[ADDRESS_ACTIVATION] = ACTIVATION_DEFAULT;
    ring_known[ADDRESS_ACTIVATION] = 1'b1;
    ring_reset_flag = 1'b1;
  end

  function automatic void check_ring_output(ring_packet_t request, ring_packet_t seen,
                                            bit droppable);
    ring_packet_t want;
    logic [31:0]  mask;
    string        text;

    text = $sformatf("ring packet kind %0d hop %0d addr %h data %h", request.kind, request.hop,
                     request.address, request.data);
    if (!request.valid) begin
      if (seen.valid) report_error("ring_out_valid with no packet one ring cycle before");
      return;
    end
    if (!seen.valid) begin
      if (!droppable) report_error({text, ": no packet out one ring cycle later"});
      return;
    end

    // Forwarded and passed packets
    want = request;
    if (request.kind == KIND_RESPONSE || request.kind == KIND_ERROR) begin
      if (seen !== want) report_error($sformatf("%s: passed changed to %h", text, seen));
      return;
    end
    if (request.hop != 0) begin
      want.hop = request.hop - 3'd1;
      if (seen !== want) report_error($sformatf("%s: forwarded as %h", text, seen));
      return;
    end

    // Requests to this engine
    if (seen.hop !== 3'd0 || seen.address !== request.address) begin
      report_error($sformatf("%s: answered with hop %0d addr %h", text, seen.hop, seen.address));
      return;
    end
    if (seen.kind == KIND_ERROR) begin
      if (seen.data !== 32'd0) report_error({text, ": ERROR with nonzero data"});
      if (request.kind == KIND_READ && reference::is_mapped(request.address)) begin
        report_error({text, ": read of a mapped register refused"});
      end
      if (request.kind == KIND_WRITE && request.address == ADDRESS_STATUS) begin
        report_error({text, ": STATUS write refused"});
      end
      return;
    end
    if (seen.kind != KIND_RESPONSE) begin
      report_error($sformatf("%s: answered with kind %0d", text, seen.kind));
      return;
    end
    if (!reference::is_mapped(request.address)
        || (request.kind == KIND_WRITE && request.address == ADDRESS_IDENT)) begin
      report_error({text, ": unmapped or read-only access answered with RESPONSE"});
      return;
    end
    if (request.kind == KIND_WRITE && reference::width_refused(request.address, request.data)) begin
      report_error($sformatf("%s: last column beyond the widest row of %0d pixels answered with RESPONSE",
                             text, MAX_WIDTH));
      return;
    end

    if (request.kind == KIND_WRITE) begin
      if (seen.data !== request.data) report_error({text, ": write answered with other data"});
      if (request.address == ADDRESS_STATUS) begin
        model_status    = 4'b0000;
        ring_reset_flag = 1'b0;
      end
      if (reference::is_staging(request.address)) begin
        ring_model[request.address] = request.data & reference::stored_mask(request.address);
        ring_known[request.address] = 1'b1;
      end
      return;
    end

    mask = reference::stored_mask(request.address);
    if (request.address == ADDRESS_IDENT) begin
      if (seen.data[31:8] !== EXPECTED_IDENT
          || !(seen.data[7:0] == 2 || seen.data[7:0] == 4 || seen.data[7:0] == 8)) begin
        report_error($sformatf("%s: IDENT reads %h, expected %hxx", text, seen.data, EXPECTED_IDENT));
      end else if (ring_lanes_seen != 0 && seen.data[7:0] != ring_lanes_seen) begin
        report_error($sformatf("%s: IDENT lanes changed to %0d", text, seen.data[7:0]));
      end
      ring_lanes_seen = seen.data[7:0];
    end else if ((seen.data & ~mask) !== 32'd0) begin
      report_error($sformatf("%s: bits outside the register read %h", text, seen.data));
    end else if (request.address == ADDRESS_STATUS) begin
      ring_reset_flag_reads[ring_reset_flag]++;
      if (seen.data[STATUS_RING_RESET] !== ring_reset_flag) begin
        report_error($sformatf("%s: STATUS reads %h, bit 10 expected %b", text, seen.data,
                               ring_reset_flag));
      end
    end else if (reference::is_staging(request.address) && ring_known[request.address]
                 && seen.data !== ring_model[request.address]) begin
      report_error($sformatf("%s: staging register reads %h, written %h", text, seen.data,
                             ring_model[request.address]));
    end
  endfunction

  always @(posedge ring_clk) begin
    ring_packet_t seen;
    ring_packet_t incoming;

    ring_cycle++;
    if (!ring_rst_n) begin
      ring_edges_since_release = 0;
    end else if (ring_edges_since_release < 1000) begin
      ring_edges_since_release++;
    end
    seen     = {ring_out_valid, ring_out_kind, ring_out_hop, ring_out_addr, ring_out_data};
    incoming = {ring_in_valid, ring_in_kind, ring_in_hop, ring_in_addr, ring_in_data};

    if (checks_enabled) begin
      if ($isunknown(ring_out_valid)) begin
        report_error("ring_out_valid unknown after reset");
      end else if (!ring_rst_n || ring_reset_seen || ring_sent_blocked) begin
        if (ring_out_valid) report_error("ring_out_valid high in or after a ring reset");
      end else begin
        check_ring_output(ring_sent, seen, ring_sent_droppable);
      end
    end
    ring_reset_seen = 1'b0;

    // A commit request reaches the core only after this edge
    if (ring_rst_n && incoming.valid && incoming.kind == KIND_WRITE && incoming.hop == 0
        && incoming.address == ADDRESS_COMMIT && incoming.data[0]) begin
      commit_outstanding       = 1'b1;
      engine_may_be_configured = 1'b1;
    end

    ring_sent           = incoming;
    ring_sent_blocked   = !ring_rst_n;
    ring_sent_droppable = ring_edges_since_release <= 3;
  end

  task automatic ring_lock();
    while (ring_busy) @(negedge ring_clk);
    ring_busy = 1'b1;
  endtask

  task automatic ring_idle_inputs();
    ring_in_valid <= 1'b0;
    ring_in_kind  <= 2'(reference::random_range(0, 3));
    ring_in_hop   <= 3'(reference::random_range(0, 7));
    ring_in_addr  <= 6'(reference::random_range(0, 63));
    ring_in_data  <= reference::random_word();
  endtask

  // One packet and the packet that leaves one ring cycle later. A single
  // process drives them, because every task body is copied into each of its
  // call sites by the compiler and the tests make many calls.
  typedef struct packed {
    ring_packet_t packet;
    bit           check_kind;
    logic [1:0]   want_kind;
    logic [31:0]  want_mask;
    logic [31:0]  want_data;
  } ring_request_t;

  ring_request_t ring_requests [$];
  ring_packet_t  ring_answers [int];
  int            ring_tickets = 0;
  int            ring_served  = 0;

  initial begin : ring_server
    ring_request_t request;
    ring_packet_t  response;
    string         text;
    forever begin
      wait (ring_tickets > ring_served);
      request = ring_requests.pop_front();
      ring_lock();
      @(negedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_kind  <= request.packet.kind;
      ring_in_hop   <= request.packet.hop;
      ring_in_addr  <= request.packet.address;
      ring_in_data  <= request.packet.data;
      @(negedge ring_clk);
      ring_idle_inputs();
      response = {ring_out_valid, ring_out_kind, ring_out_hop, ring_out_addr, ring_out_data};
      @(negedge ring_clk);
      ring_busy = 1'b0;

      if (request.packet.kind == KIND_WRITE) begin
        text = $sformatf("write of %h to register %h", request.packet.data, request.packet.address);
      end else begin
        text = $sformatf("read of register %h", request.packet.address);
      end
      if (request.check_kind && (!response.valid || response.kind !== request.want_kind)) begin
        report_error($sformatf("%s answered with valid %b kind %0d, expected kind %0d", text,
                               response.valid, response.kind, request.want_kind));
      end else if ((response.data & request.want_mask)
                   !== (request.want_data & request.want_mask)) begin
        report_error($sformatf("%s reads %h, expected %h under mask %h", text, response.data,
                               request.want_data, request.want_mask));
      end
      ring_answers[ring_served] = response;
      ring_served++;
    end
  end

  task automatic ring_request(ring_request_t request, output ring_packet_t response);
    int ticket;
    ticket = ring_tickets;
    ring_tickets++;
    ring_requests.push_back(request);
    wait (ring_served > ticket);
    response = ring_answers[ticket];
    ring_answers.delete(ticket);
  endtask

  task automatic ring_transfer(logic [1:0] kind, logic [2:0] hop, logic [5:0] address,
                               logic [31:0] data, output ring_packet_t response);
    ring_request({1'b1, kind, hop, address, data, 1'b0, 2'b00, 32'd0, 32'd0}, response);
  endtask

  task automatic ring_read(int address, output logic [31:0] data);
    ring_packet_t response;
    ring_request({1'b1, KIND_READ, 3'd0, 6'(address), 32'd0, 1'b1, KIND_RESPONSE, 32'd0, 32'd0},
                 response);
    data = response.data;
  endtask

  task automatic write_expect(int address, logic [31:0] data, logic [1:0] want);
    ring_packet_t response;
    ring_request({1'b1, KIND_WRITE, 3'd0, 6'(address), data, 1'b1, want, 32'd0, 32'd0}, response);
  endtask

  task automatic read_expect(int address, logic [31:0] mask, logic [31:0] want);
    ring_packet_t response;
    ring_request({1'b1, KIND_READ, 3'd0, 6'(address), 32'd0, 1'b1, KIND_RESPONSE, mask, want},
                 response);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================

  function automatic int add_config(config_words_t words);
    config_table.push_back(words);
    return config_table.size() - 1;
  endfunction

  // Rows of a frame at the widest row that holds as many pixels as at
  // 512-pixel rows, so that a long frame lasts as long on every macro
  function automatic int long_rows(int rows);
    return rows * GEOMETRY_COLUMNS / MAX_WIDTH;
  endfunction

  // Staging writes of the words that differ from what the ring holds
  task automatic serve_load_config(config_words_t words);
    for (int address = 0; address < CONFIG_WORDS; address++) begin
      if (!reference::is_staging(address)) continue;
      if (!ring_known[address] || ring_model[address] !== words[address]) begin
        write_expect(address, words[address], KIND_RESPONSE);
      end
    end
  endtask

  task automatic serve_wait_commit();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      ring_read(ADDRESS_COMMIT, data);
      polls++;
      if (polls > COMMIT_TIMEOUT_RING / 3) begin
        report_error("commit still pending after the time-out");
        return;
      end
    end while (data[0]);
    commit_outstanding = 1'b0;
  endtask

  task automatic serve_commit();
    write_expect(ADDRESS_COMMIT, 32'd1, KIND_RESPONSE);
    serve_wait_commit();
    read_expect(ADDRESS_STATUS, 32'h300, 32'h100);
  endtask

  // ==========================================================================
  // Operation server
  // ==========================================================================

  // The longer waits and the configuration steps run in this one process,
  // for the same reason as the ring transfers.
  localparam int OPERATION_WAIT_INPUT  = 1;
  localparam int OPERATION_WAIT_IDLE   = 2;
  localparam int OPERATION_LOAD        = 3;
  localparam int OPERATION_COMMIT      = 4;
  localparam int OPERATION_WAIT_COMMIT = 5;
  localparam int OPERATION_USE_CONFIG  = 6;

  int            operation_code    = 0;
  bit            operation_pending = 1'b0;
  config_words_t operation_words   = '0;
  int            operation_result  = 0;

  initial begin : operation_server
    forever begin
      wait (operation_pending);
      case (operation_code)
        OPERATION_WAIT_INPUT:  serve_wait_input();
        OPERATION_WAIT_IDLE:   serve_wait_idle();
        OPERATION_LOAD:        serve_load_config(operation_words);
        OPERATION_COMMIT:      serve_commit();
        OPERATION_WAIT_COMMIT: serve_wait_commit();
        OPERATION_USE_CONFIG: begin
          serve_wait_input();
          operation_result = add_config(operation_words);
          serve_load_config(operation_words);
          serve_commit();
        end
        default: report_error("bench: unknown operation");
      endcase
      operation_pending = 1'b0;
    end
  end

  task automatic operate(int code);
    operation_code    = code;
    operation_pending = 1'b1;
    wait (!operation_pending);
  endtask

  task automatic wait_input_done();
    operate(OPERATION_WAIT_INPUT);
  endtask

  task automatic wait_idle();
    operate(OPERATION_WAIT_IDLE);
  endtask

  task automatic load_config(config_words_t words);
    operation_words = words;
    operate(OPERATION_LOAD);
  endtask

  task automatic commit_config();
    operate(OPERATION_COMMIT);
  endtask

  task automatic wait_commit_done();
    operate(OPERATION_WAIT_COMMIT);
  endtask

  // New configuration for the frames pushed after this returns
  task automatic use_config(config_words_t words, output int tag);
    operation_words = words;
    operate(OPERATION_USE_CONFIG);
    tag = operation_result;
  endtask

  // ==========================================================================
  // Status
  // ==========================================================================

  task automatic clear_status();
    write_expect(ADDRESS_STATUS, 32'hFFFF_FFFF, KIND_RESPONSE);
    wait_ring_cycles(6);
  endtask

  task automatic check_status(logic [3:0] want, string label);
    logic [31:0] status;
    wait_ring_cycles(6);
    ring_read(ADDRESS_STATUS, status);
    if (model_status !== want) begin
      report_error($sformatf("bench: %s, frame model sets status %b, table gives %b", label,
                             model_status, want));
    end
    if (status[3:0] !== want) begin
      report_error($sformatf("%s: STATUS bits 3..0 read %b, expected %b", label, status[3:0],
                             want));
    end
  endtask

  // ==========================================================================
  // Reference self-test
  // ==========================================================================

  task automatic check_reference();
    longint big_sum;
    longint low_sum;
    big_sum = 64'sd8388607 + 9 * 64'sd16384;
    low_sum = -64'sd8388608 - 9 * 64'sd16256;
    if (reference::requantize(big_sum, 65535, 40, 0) !== 8'd1
        || reference::requantize(big_sum, 65535, 41, 0) !== 8'd0
        || reference::requantize(big_sum, 65535, 63, 0) !== 8'd0
        || reference::requantize(low_sum, 65535, 40, 0) !== 8'hFF
        || reference::requantize(low_sum, 65535, 41, 0) !== 8'd0
        || reference::requantize(5, 1, 1, 0) !== 8'd3
        || reference::requantize(-5, 1, 1, 0) !== 8'hFD
        || reference::requantize(1000, 1, 0, -20) !== 8'd127
        || reference::requantize(-1000, 1, 0, 20) !== 8'h80
        || reference::requantize(-3, 1, 1, 0) !== 8'hFE) begin
      report_error("bench: reference requantizer fails its own examples");
    end
  endtask

  // ==========================================================================
  // Start of every run
  // ==========================================================================

  task automatic start_run();
    logic [31:0] ident;
    logic [31:0] status;

    // Both resets from a known level, so that a netlist from a random state sees an edge
    #1ns;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    for (int address = 0; address < 64; address++) begin
      ring_known[address] = 1'b0;
      ring_model[address] = 32'd0;
    end
    ring_model[ADDRESS_ACTIVATION] = ACTIVATION_DEFAULT;
    ring_known[ADDRESS_ACTIVATION] = 1'b1;
    wait_ring_cycles(1);
    wait_cycles(3);
    checks_enabled = 1'b1;
    wait_ring_cycles(3);
    #3.3ns ring_rst_n = 1'b1;
    wait_cycles(7);
    core_reset_release();
    wait_ring_cycles(4);

    ring_read(ADDRESS_IDENT, ident);
    lanes = ident[7:0];
    case (lanes)
      8:       latency_bound = 13;
      2:       latency_bound = 16;
      default: latency_bound = 14;
    endcase
    $display("engine IDENT %h, %0d lanes, latency bound %0d cycles", ident, lanes, latency_bound);
    ring_read(ADDRESS_STATUS, status);
    if (status[STATUS_CONFIG_VALID] || status[3:0] != 4'b0000 || !status[STATUS_RING_RESET]) begin
      report_error($sformatf("STATUS reads %h after reset", status));
    end

    // A macro with shorter rows has no flop behind the top bits of the last
    // column, so they read zero from power-up on
    if (MAX_WIDTH < GEOMETRY_COLUMNS) begin
      read_expect(ADDRESS_GEOMETRY, 32'h0000_01FF & ~reference::stored_mask(ADDRESS_GEOMETRY), 32'd0);
    end

    // The host clears bit 10 first, so that every later ring reset shows
    clear_status();
  endtask

  task automatic finish_run();
    logic [31:0] status;
    wait_idle();
    wait_ring_cycles(6);
    ring_read(ADDRESS_STATUS, status);
    if (status[3:0] !== model_status) begin
      report_error($sformatf("STATUS bits 3..0 read %b at the end, frame model %b", status[3:0],
                             model_status));
    end
    if (latency_count == 0) begin
      report_error("no window was measured for latency");
    end
    $display("%0d output beats compared, %0d inputs, %0d windows measured for latency",
             matched_total, inputs_total, latency_count);
    $display("clamp: %0d result bytes raised to ACT_MIN, %0d lowered to ACT_MAX",
             reference::clamped_up, reference::clamped_down);
    $display("STATUS bit 10: %0d reads of 1 and %0d reads of 0 checked", ring_reset_flag_reads[1],
             ring_reset_flag_reads[0]);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE padding_latency_cycles %0d", padding_latency_max);
  endtask

  // ==========================================================================
  // Run: sustained stride-1 workload
  // ==========================================================================

  task automatic test_workload();
    int tag;
    real in_rate;
    real out_rate;
    use_config(reference::random_config(1, 1, MAX_WIDTH, long_rows(8)), tag);
    for (int frame = 0; frame < 3; frame++) begin
      push_frame(tag, GAPS_NONE);
    end
    wait_idle();
    if (first_output_cycle < 0 || last_input_cycle <= first_output_cycle) begin
      report_error("workload: no outputs before the last input");
      return;
    end
    in_rate  = real'(inputs_after_first_output) / real'(last_input_cycle - first_output_cycle);
    out_rate = real'(outputs_after_first_output) / real'(last_output_cycle - first_output_cycle);
    $display("workload: inputs %0d and outputs %0d after cycle %0d", inputs_after_first_output,
             outputs_after_first_output, first_output_cycle);
    $display("FIGURE stride1_in_rate %0.6f", in_rate);
    $display("FIGURE stride1_out_rate %0.6f", out_rate);
  endtask

  // ==========================================================================
  // Run: every stride and dilation
  // ==========================================================================

  task automatic test_modes();
    int widths [8] = '{1, 2, 3, 5, 6, 7, 4, MAX_WIDTH};
    int heights [8] = '{3, 4, 5, 2, 6, 3, 1, 3};
    config_words_t base;
    int tag;
    int gaps;
    base = reference::random_config(1, 1, 1, 1);
    for (int mode = 0; mode < 4; mode++) begin
      for (int shape = 0; shape < 8; shape++) begin
        use_config(reference::reshape(base, (mode & 1) + 1, (mode >> 1) + 1, widths[shape],
                                      heights[shape]), tag);
        gaps = (mode >> 1) ? GAPS_ROW_START : shape % 3;
        push_frame(tag, gaps);
        if (widths[shape] < MAX_WIDTH) push_frame(tag, GAPS_NONE, 0, PIXELS_EXTREME);
      end
    end
    wait_idle();
  endtask

  // ==========================================================================
  // Run: output back-pressure
  // ==========================================================================

  task automatic test_backpressure();
    int tag;
    config_words_t base;
    base = reference::random_config(1, 1, 8, 6);

    // Stalls at output row ends
    use_config(base, tag);
    row_end_stall_percent = 60;
    row_end_stall_cycles  = 50;
    push_frame(tag, GAPS_NONE);
    push_frame(tag, GAPS_RANDOM);
    wait_idle();
    row_end_stall_percent = 0;

    // Stall from a frame's last beat, also at stride 2 and full width
    use_config(reference::reshape(base, 1, 2, 7, 5), tag);
    push_frame(tag, GAPS_NONE);
    input_queue[input_queue.size() - 1].stall = 300;
    push_frame(tag, GAPS_NONE);
    wait_idle();
    use_config(reference::reshape(base, 2, 2, MAX_WIDTH, 3), tag);
    push_frame(tag, GAPS_NONE);
    input_queue[input_queue.size() - 1].stall = 400;
    wait_idle();

    // Short-row and missing-row completion with the output stalled
    use_config(reference::reshape(base, 1, 1, 64, 5), tag);
    push_row(tag, 64, 1'b1, 1'b1);
    push_row(tag, 6, 1'b0, 1'b1);
    input_queue[input_queue.size() - 1].stall = 250;
    push_row(tag, 64, 1'b0, 1'b1);
    push_row(tag, 10, 1'b0, 1'b0);
    input_queue[input_queue.size() - 1].stall = 300;
    push_frame(tag, GAPS_NONE);
    wait_idle();
    use_config(reference::reshape(base, 2, 1, 33, 6), tag);
    push_row(tag, 33, 1'b1, 1'b1);
    input_queue[input_queue.size() - 1].stall = 200;
    push_beat(reference::random_pixel(PIXELS_RANDOM), 1'b1, 1'b0, 0, tag);
    push_row(tag, 32, 1'b0, 1'b1);
    for (int row = 1; row < 6; row++) push_row(tag, 33, 1'b0, 1'b1);
    wait_idle();

    // Frame starts waiting in every store entry. Each output beat of a
    // one-pixel frame carries tuser and tlast. The stall lets six of them
    // fill the store behind the port register, so the pointers move on by
    // six entries of seven in each round and reach every entry.
    use_config(reference::reshape(base, 1, 1, 1, 1), tag);
    for (int round = 0; round < 8; round++) begin
      push_frame(tag, GAPS_NONE);
      input_queue[input_queue.size() - 1].stall = 150;
      for (int frame = 0; frame < 8; frame++) push_frame(tag, GAPS_NONE);
      wait_idle();
    end

    // Random stalls of every length
    use_config(reference::reshape(base, 1, 2, 40, 6), tag);
    ready_percent       = 70;
    ready_burst_percent = 4;
    ready_burst_max     = 40;
    push_frame(tag, GAPS_RANDOM);
    push_frame(tag, GAPS_NONE);
    wait_idle();
    ready_percent       = 100;
    ready_burst_percent = 0;

    // A clean frame for the latency figure
    push_frame(tag, GAPS_NONE);
    clear_status();
    wait_idle();
  endtask

  // ==========================================================================
  // Run: core reset alone in mid-traffic
  // ==========================================================================

  // scan_en stays low, because on a stitched netlist it would shift the
  // chains. The reset falls in a cycle in which the port under test is open,
  // so that only its gate can close it at once.
  task automatic scan_core_reset(int tag, int variant);
    int waited;
    logic [31:0] status;
    for (int frame = 0; frame < 3; frame++) push_frame(tag, GAPS_NONE);
    wait_cycles(reference::random_range(100, 300));
    @(negedge core_clk);
    scan_mode = 1'b1;
    wait_cycles(2);

    // Input port open, or output port open with its beat stalled
    if (variant > 0) ready_hold = 400;
    waited = 0;
    do begin
      @(posedge core_clk);
      #10ps;
      waited++;
    end while (((variant == 0) ? s_axis_tready : m_axis_tvalid) !== 1'b1 && waited < 300);
    if (waited >= 300) begin
      report_error($sformatf("scan mode: %s never high before the reset",
                             (variant == 0) ? "s_axis_tready" : "m_axis_tvalid"));
    end

    if (variant == 2) begin
      @(negedge core_clk);
      core_clock_run = 1'b0;
      #(reference::random_range(200, 2000) * 1ps);
      core_rst_n = 1'b0;
      #5ns;
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
        report_error($sformatf("scan mode, clock stopped: s_axis_tready %b, m_axis_tvalid %b in reset",
                               s_axis_tready, m_axis_tvalid));
      end

      // Run the clock before the release, because in scan mode no
      // synchronizer edge resets the flops behind the ports
      core_clock_run = 1'b1;
    end else begin
      #(reference::random_range(0, core_high_ps + core_low_ps - 200) * 1ps);
      core_rst_n = 1'b0;
    end

    // A frame offered from the first cycle after the reset
    wait_cycles(reference::random_range(3, 12));
    push_frame(tag, GAPS_NONE);
    core_reset_release();
    wait_cycles(6);
    @(negedge core_clk);
    scan_mode = 1'b0;

    // Functional mode again, with a new commit
    wait_cycles(20);
    ring_read(ADDRESS_STATUS, status);
    if (status[STATUS_CONFIG_VALID]) begin
      report_error("STATUS shows a configuration after a core reset in scan mode");
    end
    commit_config();
    wait_idle();
  endtask

  // A commit pending across a core reset is copied at a fixed time, and
  // s_axis_tready rises at this core edge after the release
  localparam int COMMIT_READY_EDGE = 8;

  task automatic check_commit_ready(longint reset_cycles, int offset_ps);
    repeat (COMMIT_READY_EDGE + 8) @(posedge core_clk);
    $display("core_reset: commit pending through a reset of %0d core cycles, released %0d ps after a rising edge, s_axis_tready rose at edge %0d",
             reset_cycles, offset_ps, ready_rise_edge);
    if (ready_rise_edge < 0) begin
      report_error($sformatf("s_axis_tready still low %0d core edges after a reset with a commit pending, expected its rise at edge %0d",
                             COMMIT_READY_EDGE + 8, COMMIT_READY_EDGE));
    end else if (ready_rise_edge != COMMIT_READY_EDGE) begin
      report_error($sformatf("s_axis_tready rose at core edge %0d after a reset with a commit pending, expected edge %0d",
                             ready_rise_edge, COMMIT_READY_EDGE));
    end
  endtask

  task automatic test_core_reset();
    int tag;
    int offset_ps;
    longint reset_cycle;
    config_words_t words;
    logic [31:0] status;
    words = reference::random_config(1, 2, 24, 6);
    use_config(words, tag);
    ready_burst_percent = 2;
    ready_burst_max     = 12;

    for (int round = 0; round < 6; round++) begin
      for (int frame = 0; frame < 4; frame++) push_frame(tag, GAPS_RANDOM);
      wait_cycles(reference::random_range(150, 900));

      if (round % 3 == 2) begin
        // Reset asserted and released with the clock stopped
        @(negedge core_clk);
        core_clock_run = 1'b0;
        #(reference::random_range(500, 3000) * 1ps);
        core_rst_n = 1'b0;
        #7ns core_rst_n = 1'b1;
        push_frame(tag, GAPS_NONE);
        #4ns core_clock_run = 1'b1;
      end else if (round % 3 == 1) begin
        core_reset_assert();
        wait_cycles(reference::random_range(2, 20));

        // A frame offered from the first cycle after the reset
        push_frame(tag, GAPS_NONE);
        core_reset_release();
      end else begin
        // New mode, geometry, zero point and biases, committed in the reset
        core_reset_assert();
        reset_cycle = core_cycle;
        wait_cycles((round == 0) ? 3 : 17);
        words = reference::with_mode(words, (round == 0) ? 2 : 1, (round == 0) ? 1 : 2,
                                     reference::random_range(-128, 127));
        words = reference::with_geometry(words, (round == 0) ? 21 : 24, (round == 0) ? 5 : 6);
        words = reference::with_bias(words, 1 + round, reference::random_range(-131072, 131071));
        words = reference::with_bias(words, 4 + round, reference::random_range(-131072, 131071));
        tag = add_config(words);
        load_config(words);
        write_expect(ADDRESS_COMMIT, 32'd1, KIND_RESPONSE);

        // The frame's tuser beat is waiting at the release, once early in
        // the high phase and once late in the low phase
        push_frame(tag, GAPS_NONE);
        wait_cycles(2);
        if (round == 0) begin
          offset_ps = core_high_ps / 4;
          #(core_high_ps / 4 * 1ps);
        end else begin
          offset_ps = core_high_ps + core_low_ps * 3 / 4;
          @(negedge core_clk);
          #(core_low_ps * 3 / 4 * 1ps);
        end
        core_rst_n = 1'b1;
        if (s_axis_tvalid !== 1'b1 || s_axis_tuser !== 1'b1) begin
          report_error("bench: no tuser beat offered at the release of the core reset");
        end
        check_commit_ready(core_cycle - reset_cycle, offset_ps);
      end

      if (round % 3 == 0) begin
        // The commit made during the reset is applied once it ends
        wait_commit_done();
      end else begin
        // No configuration, so the offered beat must wait
        wait_cycles(60);
        wait_ring_cycles(4);
        ring_read(ADDRESS_STATUS, status);
        if (status[STATUS_CONFIG_VALID] || status[3:0] != 4'b0000) begin
          report_error($sformatf("STATUS reads %h after a core reset", status));
        end
        commit_config();
      end
      wait_idle();
    end
    ready_burst_percent = 0;

    // Scan mode, open input port, open output port, clock stopped
    for (int variant = 0; variant < 3; variant++) begin
      scan_core_reset(tag, variant);
    end
    push_frame(tag, GAPS_NONE);
    wait_idle();
  endtask

  // ==========================================================================
  // Run: ring reset alone in mid-traffic
  // ==========================================================================

  bit ring_traffic_run = 1'b0;

  // Staging register number n, with ACTIVATION after GEOMETRY
  function automatic int staging_address(int number);
    return (number < STAGING_WORDS) ? number : ADDRESS_ACTIVATION;
  endfunction

  task automatic ring_background();
    ring_packet_t response;
    while (ring_traffic_run) begin
      case (reference::random_range(0, 3))
        0: ring_transfer(KIND_READ, 3'd0, 6'(staging_address(reference::random_range(0, STAGING_WORDS))),
                         32'd0, response);
        1: ring_transfer(KIND_READ, 3'(reference::random_range(1, 7)), 6'(reference::random_range(0, 63)),
                         reference::random_word(), response);
        2: ring_transfer(KIND_RESPONSE, 3'(reference::random_range(0, 7)), 6'(reference::random_range(0, 63)),
                         reference::random_word(), response);
        default: ring_transfer(KIND_READ, 3'd0, 6'(ADDRESS_STATUS), 32'd0, response);
      endcase
    end
  endtask

  // The reset falls at a random time, whatever the ring carries, or with a
  // packet leaving when asked. Reads of IDENT, or of the register given, then
  // go in every ring cycle across the release, the first ones while the
  // packet stage is still held in reset.
  task automatic ring_reset_pulse(bit packet_out = 1'b0, int address = ADDRESS_IDENT);
    if (packet_out) begin
      ring_lock();
      repeat (2) begin
        @(negedge ring_clk);
        ring_in_valid <= 1'b1;
        ring_in_kind  <= KIND_READ;
        ring_in_hop   <= 3'd0;
        ring_in_addr  <= 6'(address);
        ring_in_data  <= reference::random_word();
      end
    end
    @(posedge ring_clk);
    #(reference::random_range(300, 9700) * 1ps);
    if (packet_out && ring_out_valid !== 1'b1) begin
      report_error("no packet leaving in the ring cycle after an IDENT read");
    end
    ring_rst_n = 1'b0;
    if (!packet_out) ring_lock();

    // In scan mode the reset acts only on a ring edge, so it spans one
    repeat (reference::random_range(scan_mode ? 2 : 1, 3)) begin
      @(negedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_kind  <= KIND_READ;
      ring_in_hop   <= 3'd0;
      ring_in_addr  <= 6'(address);
      ring_in_data  <= reference::random_word();
    end
    #(reference::random_range(100, 4800) * 1ps);
    ring_rst_n = 1'b1;
    for (int cycle = 0; cycle < 6; cycle++) begin
      @(negedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_kind  <= KIND_READ;
      ring_in_hop   <= 3'(cycle % 2);
      ring_in_addr  <= 6'(address);
      ring_in_data  <= reference::random_word();
    end
    @(negedge ring_clk);
    ring_idle_inputs();
    @(negedge ring_clk);
    ring_busy = 1'b0;
  endtask

  task automatic check_staging_kept();
    logic [31:0] data;
    for (int address = 0; address < CONFIG_WORDS; address++) begin
      if (reference::is_staging(address)) ring_read(address, data);
    end
    read_expect(ADDRESS_COMMIT, 32'h1, 32'h0);
    read_expect(ADDRESS_STATUS, 32'h300, 32'h100);
  endtask

  // STATUS is read in every ring cycle across the reset. The first answers
  // after the release come from synchronizers that restart from zero, while
  // bit 10 reads 1 from the first answer on.
  task automatic status_across_ring_reset();
    logic [31:0] want;
    logic [31:0] answers [$];
    logic [31:0] seen;

    want = 32'h100 | 32'(model_status);
    read_expect(ADDRESS_STATUS, 32'h30F, want);

    ring_lock();
    @(posedge ring_clk);
    #(reference::random_range(300, 9700) * 1ps);
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (reference::random_range(scan_mode ? 2 : 1, 3)) @(negedge ring_clk);
        #(reference::random_range(100, 4800) * 1ps);
        ring_rst_n = 1'b1;
      end
      begin
        repeat (12) begin
          @(negedge ring_clk);
          if (ring_out_valid === 1'b1) answers.push_back(ring_out_data);
          ring_in_valid <= 1'b1;
          ring_in_kind  <= KIND_READ;
          ring_in_hop   <= 3'd0;
          ring_in_addr  <= 6'(ADDRESS_STATUS);
          ring_in_data  <= reference::random_word();
        end
      end
    join
    @(negedge ring_clk);
    if (ring_out_valid === 1'b1) answers.push_back(ring_out_data);
    ring_idle_inputs();
    @(negedge ring_clk);
    ring_busy = 1'b0;

    if (answers.size() < STATUS_RESTART_CYCLES + 2) begin
      report_error($sformatf("ring reset: %0d STATUS reads answered after the release", answers.size()));
    end
    foreach (answers[index]) begin
      if (!answers[index][STATUS_RING_RESET]) begin
        report_error($sformatf("ring reset: STATUS answer %0d after the release reads %h, without bit 10",
                               index + 1, answers[index]));
      end
      seen = answers[index] & 32'h30F;
      if (index < STATUS_RESTART_CYCLES && (seen & 32'h10F) !== 32'd0) begin
        report_error($sformatf("ring reset: STATUS answer %0d after the release reads %h, expected no status bits",
                               index + 1, seen));
      end else if (index >= STATUS_RESTART_CYCLES && seen !== want) begin
        report_error($sformatf("ring reset: STATUS answer %0d after the release reads %h, expected %h",
                               index + 1, seen, want));
      end
    end
  endtask

  // The host's steps once its commit has been taken and before the frame
  // that uses it. Bit 10 set means that ACTIVATION may hold its defaults, so
  // the host clears STATUS, writes 0x2D again and commits again.
  task automatic host_check_ring_reset(config_words_t words, bit want);
    logic [31:0] status;
    ring_read(ADDRESS_STATUS, status);
    if (status[STATUS_RING_RESET] !== want) begin
      report_error($sformatf("host sequence: STATUS reads %h once the commit was taken, bit 10 expected %b",
                             status, want));
    end
    if (status[STATUS_RING_RESET]) begin
      write_expect(ADDRESS_STATUS, 32'h0, KIND_RESPONSE);
      wait_ring_cycles(6);
      write_expect(ADDRESS_ACTIVATION, words[ADDRESS_ACTIVATION], KIND_RESPONSE);
      write_expect(ADDRESS_COMMIT, 32'd1, KIND_RESPONSE);
      wait_commit_done();
      read_expect(ADDRESS_STATUS, 32'h0000_0700, 32'h0000_0100);
    end
  endtask

  task automatic test_ring_reset();
    int tag;
    int long_tag;
    int other;
    int closed_before;
    int defaults_tag;
    int clamped_tag;
    config_words_t relu;
    config_words_t relu6;
    config_words_t words;
    config_words_t layer;
    use_config(reference::random_config(1, 1, 48, 5), tag);

    // Random resets with the stream running and packets on the ring
    for (int round = 0; round < 4; round++) begin
      for (int frame = 0; frame < 3; frame++) push_frame(tag, GAPS_RANDOM);
      ring_traffic_run = 1'b1;
      fork
        ring_background();
      join_none
      wait_cycles(reference::random_range(300, 1200));
      ring_reset_pulse(1'b0, (round % 2 == 0) ? ADDRESS_IDENT : ADDRESS_STATUS);
      wait_cycles(reference::random_range(100, 400));
      ring_traffic_run = 1'b0;
      wait (!ring_busy);
      wait_ring_cycles(8);
      check_staging_kept();
      wait_idle();
    end

    // Ring reset in scan mode, where ring_rst_n acts without its synchronizers
    for (int frame = 0; frame < 2; frame++) push_frame(tag, GAPS_RANDOM);
    wait_cycles(reference::random_range(100, 300));
    scan_mode = 1'b1;
    ring_reset_pulse(1'b1);
    wait_ring_cycles(6);
    scan_mode = 1'b0;
    wait_ring_cycles(2);
    check_staging_kept();
    wait_idle();
    commit_config();
    push_frame(tag, GAPS_NONE);
    wait_idle();

    // A commit cancelled by a ring reset before the core could take it
    use_config(reference::reshape(config_table[tag], 1, 1, MAX_WIDTH, long_rows(6)), long_tag);
    other = add_config(reference::reshape(config_table[tag], 2, 2, MAX_WIDTH, long_rows(6)));
    push_frame(long_tag, GAPS_NONE, 50);
    push_frame(long_tag, GAPS_NONE);
    wait_mark(50);
    closed_before = frames_closed;
    load_config(config_table[other]);
    write_expect(ADDRESS_COMMIT, 32'd1, KIND_RESPONSE);
    read_expect(ADDRESS_COMMIT, 32'h1, 32'h1);
    ring_reset_pulse();
    commit_outstanding = 1'b0;
    wait_ring_cycles(8);
    read_expect(ADDRESS_COMMIT, 32'h1, 32'h0);
    if (frames_closed != closed_before) begin
      report_error("bench: the frame ended before the ring reset, so the cancelled commit was not tested");
    end
    check_staging_kept();
    wait_idle();

    // Staging still holds the other configuration, which a commit now applies
    config_table.push_back(config_table[other]);
    commit_config();
    push_frame(config_table.size() - 1, GAPS_RANDOM);
    wait_idle();

    // Status across ring resets, with a sticky bit set, also in scan mode
    push_row(config_table.size() - 1, 2, 1'b0, 1'b1);
    wait_idle();
    wait_ring_cycles(8);
    status_across_ring_reset();
    scan_mode = 1'b1;
    status_across_ring_reset();
    wait_ring_cycles(2);
    scan_mode = 1'b0;
    wait_ring_cycles(2);
    status_across_ring_reset();

    // ACTIVATION written after the host's STATUS clear, then a ring reset
    // before the commit, with the stream running. The reset loads the clamp
    // defaults and keeps every other staging register, so the commit takes
    // the defaults with the new words. This host starts a frame before it
    // reads bit 10, so that frame runs with the defaults, and the host then
    // writes 0x2D again and commits again for the frames after it.
    tag  = config_table.size() - 1;
    relu = reference::random_config(1, 1, 40, 5);
    relu = reference::with_activation(reference::with_mode(relu, 1, 1, -10), -10, 127);
    for (int frame = 0; frame < 2; frame++) push_frame(tag, GAPS_RANDOM);
    clear_status();
    load_config(relu);
    read_expect(ADDRESS_ACTIVATION, 32'hFFFF_FFFF, relu[ADDRESS_ACTIVATION]);
    ring_reset_pulse(1'b0, ADDRESS_ACTIVATION);
    wait_ring_cycles(8);
    check_staging_kept();
    read_expect(ADDRESS_ACTIVATION, 32'hFFFF_FFFF, ACTIVATION_DEFAULT);
    wait_idle();
    words = relu;
    words[ADDRESS_ACTIVATION] = ACTIVATION_DEFAULT;
    defaults_tag = add_config(words);
    commit_config();
    push_frame(defaults_tag, GAPS_NONE, 40, PIXELS_EXTREME);
    wait_mark(40);
    host_check_ring_reset(relu, 1'b1);
    clamped_tag = add_config(relu);
    push_frame(clamped_tag, GAPS_RANDOM);
    push_frame(clamped_tag, GAPS_NONE, 0, PIXELS_EXTREME);
    wait_idle();

    // A commit with ACTIVATION written, pending during a long frame, cancelled
    // by a ring reset. The long frames run unclamped in the first round and
    // clamped in the second, which the reset must leave alone. In the first
    // round the host commits again without writing 0x2D, so the next frames
    // run with the defaults until it reads bit 10. In the second round it
    // reads bit 10 before the next frame, as a host should.
    relu6 = reference::random_config(2, 1, 33, 5);
    relu6 = reference::with_activation(reference::with_mode(relu6, 2, 1, 12), 12, 70);
    for (int round = 0; round < 2; round++) begin
      words = reference::reshape(relu, 1, 1, MAX_WIDTH, long_rows(6));
      if (round == 0) words[ADDRESS_ACTIVATION] = ACTIVATION_DEFAULT;
      use_config(words, long_tag);
      push_frame(long_tag, GAPS_NONE, 60 + round);
      push_frame(long_tag, GAPS_NONE);
      wait_mark(60 + round);
      closed_before = frames_closed;
      clear_status();
      load_config(relu6);
      write_expect(ADDRESS_COMMIT, 32'd1, KIND_RESPONSE);
      read_expect(ADDRESS_COMMIT, 32'h1, 32'h1);
      ring_reset_pulse(1'b0, (round == 0) ? ADDRESS_ACTIVATION : ADDRESS_STATUS);
      commit_outstanding = 1'b0;
      wait_ring_cycles(8);
      read_expect(ADDRESS_COMMIT, 32'h1, 32'h0);
      if (frames_closed != closed_before) begin
        report_error("bench: the frame ended before the ring reset, so the cancelled commit was not tested");
      end
      check_staging_kept();
      wait_idle();

      if (round == 0) begin
        words = relu6;
        words[ADDRESS_ACTIVATION] = ACTIVATION_DEFAULT;
        defaults_tag = add_config(words);
        commit_config();
        push_frame(defaults_tag, GAPS_RANDOM);
        push_frame(defaults_tag, GAPS_NONE, 0, PIXELS_EXTREME);
        wait_idle();
      end
      host_check_ring_reset(relu6, 1'b1);
      clamped_tag = add_config(relu6);
      push_frame(clamped_tag, GAPS_RANDOM);
      push_frame(clamped_tag, GAPS_NONE, 0, PIXELS_EXTREME);
      wait_idle();
    end

    // A ring reset before the host's STATUS clear, with the stream running.
    // The host writes 0x2D with the layer's other words after the clear, so
    // bit 10 reads 0 once the commit has been taken and the frames are
    // clamped.
    words = reference::random_config(1, 2, 36, 6);
    words = reference::with_activation(reference::with_mode(words, 1, 2, 20), -30, 45);
    for (int frame = 0; frame < 3; frame++) push_frame(clamped_tag, GAPS_RANDOM);
    wait_cycles(reference::random_range(100, 600));
    ring_reset_pulse(1'b0, ADDRESS_STATUS);
    wait_ring_cycles(4);
    clear_status();
    load_config(words);
    wait_input_done();
    clamped_tag = add_config(words);
    commit_config();
    host_check_ring_reset(words, 1'b0);
    push_frame(clamped_tag, GAPS_RANDOM);
    push_frame(clamped_tag, GAPS_NONE, 0, PIXELS_EXTREME);
    wait_idle();

    // A ring reset after the commit has been taken and before the frame that
    // uses it. The active bounds are kept, staging ACTIVATION is not, and the
    // host commits again.
    words = reference::with_activation(reference::with_geometry(words, 29, 5), -5, 60);
    clear_status();
    load_config(words);
    clamped_tag = add_config(words);
    commit_config();
    ring_reset_pulse(1'b0, ADDRESS_STATUS);
    wait_ring_cycles(4);
    read_expect(ADDRESS_ACTIVATION, 32'hFFFF_FFFF, ACTIVATION_DEFAULT);
    host_check_ring_reset(words, 1'b1);
    push_frame(clamped_tag, GAPS_RANDOM);
    push_frame(clamped_tag, GAPS_NONE, 0, PIXELS_EXTREME);
    wait_idle();

    // A ring reset between the host's clear and a commit made during frame N,
    // with frame N+1 queued right behind it. Frame N+1 runs with the
    // defaults, the host sees bit 10 once the commit has been taken, and
    // the commit it makes again during frame N+1 clamps frame N+2.
    layer = reference::random_config(1, 1, 60, 6);
    layer = reference::with_activation(reference::with_mode(layer, 1, 1, -25), -25, 100);
    use_config(reference::reshape(words, 1, 1, 256, 4), long_tag);
    clear_status();
    load_config(layer);
    push_frame(long_tag, GAPS_NONE, 70);
    wait_mark(70);
    closed_before = frames_closed;
    ring_reset_pulse(1'b0, ADDRESS_STATUS);
    wait_ring_cycles(4);
    words = layer;
    words[ADDRESS_ACTIVATION] = ACTIVATION_DEFAULT;
    defaults_tag = add_config(words);
    write_expect(ADDRESS_COMMIT, 32'd1, KIND_RESPONSE);
    push_frame(defaults_tag, GAPS_NONE, 71, PIXELS_EXTREME);
    if (frames_closed != closed_before) begin
      report_error("bench: frame N ended before the commit, so the frame after it was not tested");
    end
    wait_commit_done();
    wait_mark(71);
    host_check_ring_reset(layer, 1'b1);
    clamped_tag = add_config(layer);
    push_frame(clamped_tag, GAPS_NONE, 0, PIXELS_EXTREME);
    push_frame(clamped_tag, GAPS_RANDOM);
    wait_idle();

    // A STATUS write while a clear of bits 3..0 runs. The core clock stops
    // once the core has echoed a clear, and a ring reset then cuts the clear
    // short on the ring side. The echo comes back through its synchronizer
    // after the release and keeps the clear running, so bit 10 is set while
    // a clear runs. A stray beat first sets STRAY_BEAT for the clear to take.
    push_row(clamped_tag, 2, 1'b0, 1'b1);
    wait_idle();
    wait_ring_cycles(8);
    read_expect(ADDRESS_STATUS, 32'h0000_070F, 32'h0000_0108);
    write_expect(ADDRESS_STATUS, reference::random_word(), KIND_RESPONSE);
    @(negedge core_clk);
    core_clock_run = 1'b0;
    ring_reset_pulse(1'b0, ADDRESS_STATUS);
    wait_ring_cycles(4);
    read_expect(ADDRESS_STATUS, 32'h0000_040F, 32'h0000_0400);
    write_expect(ADDRESS_STATUS, reference::random_word() & ~(32'd1 << STATUS_RING_RESET), KIND_RESPONSE);
    read_expect(ADDRESS_STATUS, 32'h0000_040F, 32'h0000_0000);
    core_clock_run = 1'b1;
    wait_ring_cycles(8);
    read_expect(ADDRESS_STATUS, 32'h0000_070F, 32'h0000_0100);

    // A core reset alone in mid-traffic leaves bit 10, clear or set
    words = reference::random_config(1, 2, 24, 6);
    use_config(words, tag);
    for (int round = 0; round < 2; round++) begin
      if (round == 0) begin
        clear_status();
      end else begin
        ring_reset_pulse(1'b0, ADDRESS_STATUS);
      end
      for (int frame = 0; frame < 3; frame++) push_frame(tag, GAPS_RANDOM);
      wait_cycles(reference::random_range(150, 900));
      core_reset_assert();
      wait_cycles(reference::random_range(2, 20));
      core_reset_release();
      wait_cycles(60);
      wait_ring_cycles(4);
      read_expect(ADDRESS_STATUS, 32'h0000_0500, (round == 0) ? 32'h0000_0000 : 32'h0000_0400);
      commit_config();
      push_frame(tag, GAPS_NONE);
      wait_idle();
    end
  endtask

  // ==========================================================================
  // Run: configuration changes and commits
  // ==========================================================================

  // The tail of each frame is held back until COMMIT has been written at a
  // known ring edge, and is offered 4 to 34 core cycles after that edge,
  // followed at once by the next frame. The request is then synchronized
  // before the next frame's tuser beat can be taken, so that frame uses the
  // new configuration, and the copy falls on the first cycle that the frame
  // end allows. The new configuration differs in every coefficient and in
  // the zero point, so an early copy changes the last outputs.
  task automatic commit_at_frame_end(config_words_t previous);
    int shapes [6][4] = '{'{1, 1, 1, 3}, '{1, 1, 2, 3}, '{1, 1, 3, 4}, '{1, 1, 4, 2},
                          '{2, 1, 3, 3}, '{1, 2, 2, 3}};
    int delays [7] = '{0, 1, 2, 3, 5, 8, 30};
    config_words_t words;
    input_beat_t held [$];
    int tag;
    int next;
    int tail;
    int width;
    int mark;
    longint gap;
    longint gap_min;
    longint gap_max;

    mark    = 100;
    gap_min = 1 << 30;
    gap_max = -1;
    for (int shape = 0; shape < 6; shape++) begin
      width = shapes[shape][2];
      words = reference::moderate_config(previous, shapes[shape][0], shapes[shape][1], width,
                                         shapes[shape][3]);
      use_config(words, tag);
      push_frame(tag, GAPS_NONE);
      held.delete();
      held.push_front(input_queue.pop_back());

      for (int step = 0; step < 7; step++) begin
        words = reference::moderate_config(words, shapes[shape][0], shapes[shape][1], width,
                                           shapes[shape][3]);
        next = add_config(words);
        load_config(words);
        wait_input_done();

        // COMMIT at a known ring edge
        ring_lock();
        @(negedge ring_clk);
        ring_in_valid <= 1'b1;
        ring_in_kind  <= KIND_WRITE;
        ring_in_hop   <= 3'd0;
        ring_in_addr  <= 6'(ADDRESS_COMMIT);
        ring_in_data  <= 32'd1;
        @(posedge ring_clk);
        fork
          begin
            @(negedge ring_clk);
            ring_idle_inputs();
            ring_busy = 1'b0;
          end
          begin
            repeat (4 + delays[step]) @(posedge core_clk);

            // Tail of this frame, then the next frame with its own tail held
            held[held.size() - 1].mark = mark;
            foreach (held[index]) input_queue.push_back(held[index]);
            push_frame(next, GAPS_NONE, mark + 1);
            tail = (step % 3 == 0) ? 1 : width * (step % 3);
            if (tail > width * shapes[shape][3] - 1) tail = width * shapes[shape][3] - 1;
            held.delete();
            repeat (tail) held.push_front(input_queue.pop_back());
          end
        join

        wait_commit_done();
        wait_mark(mark + 1);
        gap = mark_cycle[mark + 1] - mark_cycle[mark];
        if (gap < gap_min) gap_min = gap;
        if (gap > gap_max) gap_max = gap;
        mark += 2;
        tag = next;
      end
      foreach (held[index]) input_queue.push_back(held[index]);
      wait_idle();
    end
    $display("config: tuser beat after a pending commit taken %0d to %0d cycles after the last beat before it",
             gap_min, gap_max);
  endtask

  // A COMMIT written after a frame's tuser beat was accepted applies from the
  // frame after it. Here that beat ends the frame before it early, so it
  // waits at the port while zero pixels complete that frame, and the commit
  // arrives during the completion. The last step writes COMMIT before the
  // tuser beat is offered, and that frame takes the new settings.
  task automatic commit_after_held_start(config_words_t previous);
    int delays_ns [3] = '{0, 18, 250};
    config_words_t words;
    int active;
    int staged;
    int mark;
    bit long_row;
    string label;

    mark = 300;
    for (int step = 0; step < 7; step++) begin
      words = reference::moderate_config(previous, 1, 1, 33, 8);
      use_config(words, active);
      if (step < 2) begin
        words = reference::moderate_config(words, 1, 2, 33, 8);
      end else begin
        words = reference::moderate_config(words, 1, 2, 20, 5);
      end
      staged = add_config(words);
      load_config(words);
      clear_status();
      read_expect(ADDRESS_STATUS, 32'hF, 32'h0);

      // Row 0 and part of row 1, or row 0 running long
      long_row = step % 2 == 1;
      if (long_row) begin
        push_row(active, 39, 1'b1, 1'b0);
      end else begin
        push_row(active, 33, 1'b1, 1'b1);
        push_row(active, 15, 1'b0, 1'b0);
      end

      if (step < 6) begin
        push_frame(active, GAPS_NONE, mark);
        push_frame(staged, GAPS_NONE);
        wait_mark(mark);
        #(delays_ns[step / 2] * 1ns);
        write_expect(ADDRESS_COMMIT, 32'd1, KIND_RESPONSE);
        label = $sformatf("commit %0d ns after the tuser beat that ends a frame %s",
                          delays_ns[step / 2], long_row ? "while dropping" : "mid-row");
      end else begin
        wait_input_done();
        write_expect(ADDRESS_COMMIT, 32'd1, KIND_RESPONSE);
        wait_ring_cycles(2);
        push_frame(staged, GAPS_NONE);
        push_frame(staged, GAPS_NONE);
        label = "commit before the tuser beat that ends a frame";
      end

      wait_commit_done();
      wait_idle();
      check_status(long_row ? 4'b0110 : 4'b0100, label);
      previous = words;
      mark++;
    end
  endtask

  task automatic test_config();
    int first;
    int second;
    int third;
    int fourth;
    int closed_before;
    int lost_copies;
    int delay_ps;
    config_words_t words;
    ring_packet_t response;
    logic [31:0] data;
    logic [31:0] status;

    // Commit during a frame, applied at the next frame start
    use_config(reference::random_config(1, 1, 256, 12), first);
    second = add_config(reference::random_config(2, 1, 30, 7));
    closed_before = frames_closed;
    push_frame(first, GAPS_NONE, 10);
    push_frame(second, GAPS_RANDOM);
    wait_mark(10);
    load_config(config_table[second]);
    write_expect(ADDRESS_COMMIT, 32'd1, KIND_RESPONSE);
    write_expect(5, 32'h1234_5678, KIND_ERROR);
    write_expect(ADDRESS_MODE, 32'h0000_0003, KIND_ERROR);
    write_expect(ADDRESS_COMMIT, 32'd1, KIND_ERROR);
    read_expect(5, 32'hFFFF_FFFF, config_table[second][5]);
    read_expect(ADDRESS_MODE, 32'hFFFF_FFFF, config_table[second][ADDRESS_MODE]);
    read_expect(ADDRESS_COMMIT, 32'h1, 32'h1);
    read_expect(ADDRESS_STATUS, 32'h300, 32'h300);
    write_expect(ADDRESS_STATUS, 32'h0, KIND_RESPONSE);
    ring_transfer(KIND_WRITE, 3'd0, 6'(ADDRESS_IDENT), 32'h5, response);
    if (frames_closed != closed_before) begin
      report_error("bench: the frame ended before the pending-commit checks");
    end
    wait_commit_done();
    wait_idle();

    // Commit while the next frame of the same settings shares the padding rows
    use_config(reference::random_config(1, 2, MAX_WIDTH, long_rows(3)), third);
    fourth = add_config(reference::random_config(1, 1, 9, 5));
    load_config(config_table[fourth]);
    push_frame(third, GAPS_NONE);
    push_frame(third, GAPS_NONE, 20);
    push_frame(fourth, GAPS_NONE);
    wait_mark(20);
    write_expect(ADDRESS_COMMIT, 32'd1, KIND_RESPONSE);
    wait_commit_done();
    wait_idle();

    // Core reset at every delay after the commit request
    lost_copies = 0;
    for (int step = 0; step < 28; step++) begin
      words = reference::reshape(config_table[fourth], 1 + step % 2, 1 + (step / 2) % 2, 3 + step % 4,
                      2 + step % 3);
      load_config(words);
      delay_ps = 300 + step * 850;

      ring_lock();
      @(negedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_kind  <= KIND_WRITE;
      ring_in_hop   <= 3'd0;
      ring_in_addr  <= 6'(ADDRESS_COMMIT);
      ring_in_data  <= 32'd1;
      @(posedge ring_clk);
      #(delay_ps * 1ps);
      core_rst_n = 1'b0;
      @(negedge ring_clk);
      ring_idle_inputs();
      ring_busy = 1'b0;
      wait_cycles(4);
      core_reset_release();

      // What software does after a core reset
      wait_commit_done();
      ring_read(ADDRESS_STATUS, status);
      if (!status[STATUS_CONFIG_VALID]) begin
        lost_copies++;
        commit_config();
      end
      push_frame(add_config(words), GAPS_NONE);
      wait_idle();
    end
    $display("config: %0d of 28 commits lost to a core reset and made again", lost_copies);

    // Commit pending at a frame end, next frame right after the last beat
    commit_at_frame_end(config_table[fourth]);

    // STATUS write while no commit is pending, and COMMIT with bit 0 clear
    write_expect(ADDRESS_COMMIT, 32'hFFFF_FFFE, KIND_RESPONSE);
    read_expect(ADDRESS_COMMIT, 32'hFFFF_FFFF, 32'h0);
    read_expect(ADDRESS_STATUS, 32'h30F, 32'h100);

    // Commit during the zero completion of a frame ended by a tuser beat
    commit_after_held_start(config_table[fourth]);
  endtask

  // ==========================================================================
  // Run: last columns beyond the widest row
  // ==========================================================================

  // A commit after a refused GEOMETRY write must keep the legal width. Were
  // the refused column stored, or a top bit kept from power-up, the row
  // addresses would wrap onto earlier columns with no status bit set.
  task automatic test_width_limit();
    int legal_widths [3] = '{MAX_WIDTH, 45, 1};
    config_words_t words;
    ring_packet_t response;
    logic [31:0] refused_word;
    int refused_column;
    int tag;

    if (MAX_WIDTH >= GEOMETRY_COLUMNS) begin
      report_error("width_limit: every last column is legal on this macro");
      return;
    end
    words = reference::random_config(1, 1, 1, 1);
    for (int round = 0; round < 3; round++) begin
      words = reference::reshape(words, 1, 1, legal_widths[round], 3 + round);
      use_config(words, tag);
      push_frame(tag, GAPS_NONE);

      // Refused columns whose low bits name another width than the legal one
      case (round)
        0:       refused_column = MAX_WIDTH;
        1:       refused_column = GEOMETRY_COLUMNS - 1;
        default: do refused_column = reference::random_range(MAX_WIDTH, GEOMETRY_COLUMNS - 1);
                 while (refused_column % MAX_WIDTH == legal_widths[round] - 1);
      endcase
      refused_word = reference::random_word();
      refused_word[8:0] = 9'(refused_column);
      words = reference::with_mode(words, 1 + round % 2, 2 - round % 2, reference::random_range(-128, 127));
      load_config(words);
      write_expect(ADDRESS_GEOMETRY, refused_word, KIND_ERROR);
      read_expect(ADDRESS_GEOMETRY, 32'hFFFF_FFFF, words[ADDRESS_GEOMETRY]);

      // The same word for another engine passes untouched
      ring_transfer(KIND_WRITE, 3'd1, 6'(ADDRESS_GEOMETRY), refused_word, response);

      wait_input_done();
      tag = add_config(words);
      commit_config();
      read_expect(ADDRESS_GEOMETRY, 32'hFFFF_FFFF, words[ADDRESS_GEOMETRY]);
      push_frame(tag, GAPS_NONE);
      push_frame(tag, GAPS_RANDOM);
      wait_idle();
    end
    $display("width limit: GEOMETRY writes beyond %0d pixels refused, frames kept the last legal width",
             MAX_WIDTH);
  endtask

  // ==========================================================================
  // Run: framing errors
  // ==========================================================================

  task automatic framing_case(logic [3:0] want, string label);
    wait_idle();
    check_status(want, label);
    clear_status();
    read_expect(ADDRESS_STATUS, 32'hF, 32'h0);
  endtask

  task automatic test_framing();
    int tag;
    int narrow;
    config_words_t words;
    words = reference::random_config(1, 1, 6, 4);
    use_config(words, tag);
    clear_status();

    push_frame(tag, GAPS_RANDOM);
    framing_case(4'b0000, "normal frame");

    push_row(tag, 6, 1'b1, 1'b1);
    push_row(tag, 3, 1'b0, 1'b1);
    push_row(tag, 6, 1'b0, 1'b1);
    push_row(tag, 6, 1'b0, 1'b1);
    framing_case(4'b0001, "short row");

    push_row(tag, 6, 1'b1, 1'b1);
    push_row(tag, 9, 1'b0, 1'b1);
    push_row(tag, 6, 1'b0, 1'b1);
    push_row(tag, 6, 1'b0, 1'b1);
    framing_case(4'b0010, "long row");

    push_row(tag, 6, 1'b1, 1'b1);
    push_row(tag, 6, 1'b0, 1'b1);
    push_row(tag, 3, 1'b0, 1'b0);
    push_frame(tag, GAPS_NONE);
    framing_case(4'b0100, "tuser mid-row");

    push_row(tag, 6, 1'b1, 1'b1);
    push_row(tag, 6, 1'b0, 1'b1);
    push_frame(tag, GAPS_NONE);
    framing_case(4'b0100, "tuser at a row start");

    push_frame(tag, GAPS_NONE);
    push_row(tag, 3, 1'b0, 1'b1);
    push_frame(tag, GAPS_NONE);
    framing_case(4'b1000, "stray beats");

    push_row(tag, 6, 1'b1, 1'b1);
    push_row(tag, 8, 1'b0, 1'b0);
    push_frame(tag, GAPS_NONE);
    framing_case(4'b0110, "long row then tuser, rows missing");

    push_row(tag, 6, 1'b1, 1'b1);
    push_row(tag, 6, 1'b0, 1'b1);
    push_row(tag, 6, 1'b0, 1'b1);
    push_row(tag, 8, 1'b0, 1'b0);
    push_frame(tag, GAPS_NONE);
    framing_case(4'b0010, "long last row then tuser");

    push_row(tag, 6, 1'b1, 1'b1);
    push_row(tag, 6, 1'b0, 1'b1);
    push_row(tag, 6, 1'b0, 1'b1);
    push_row(tag, 9, 1'b0, 1'b1);
    push_row(tag, 2, 1'b0, 1'b1);
    framing_case(4'b1010, "long last row, then a beat after its tlast");

    push_row(tag, 6, 1'b1, 1'b1);
    push_row(tag, 6, 1'b0, 1'b1);
    push_row(tag, 6, 1'b0, 1'b1);
    push_row(tag, 2, 1'b0, 1'b1);
    framing_case(4'b0001, "short last row");

    push_row(tag, 1, 1'b1, 1'b1);
    push_row(tag, 6, 1'b0, 1'b1);
    push_row(tag, 6, 1'b0, 1'b1);
    push_row(tag, 6, 1'b0, 1'b1);
    framing_case(4'b0001, "tuser with tlast between frames");

    push_row(tag, 6, 1'b1, 1'b1);
    push_row(tag, 6, 1'b0, 1'b1);
    push_row(tag, 2, 1'b0, 1'b0);
    push_row(tag, 1, 1'b1, 1'b1);
    push_row(tag, 6, 1'b0, 1'b1);
    push_row(tag, 6, 1'b0, 1'b1);
    push_row(tag, 6, 1'b0, 1'b1);
    framing_case(4'b0101, "tuser with tlast in an open frame");

    push_row(tag, 4, 1'b0, 1'b0);
    push_row(tag, 1, 1'b0, 1'b1);
    push_frame(tag, GAPS_RANDOM);
    framing_case(4'b1000, "stray beats before a frame");

    // Width 1, where tuser alone is a long row and tuser with tlast is normal
    use_config(reference::reshape(words, 1, 2, 1, 4), narrow);
    push_row(narrow, 1, 1'b1, 1'b0);
    push_row(narrow, 2, 1'b0, 1'b1);
    push_row(narrow, 1, 1'b0, 1'b1);
    push_row(narrow, 1, 1'b0, 1'b1);
    push_row(narrow, 1, 1'b0, 1'b1);
    framing_case(4'b0010, "width 1, tuser without tlast");

    push_frame(narrow, GAPS_RANDOM);
    framing_case(4'b0000, "width 1, normal frame");

    // A clean frame for the latency figure
    push_frame(narrow, GAPS_NONE);
    wait_idle();
  endtask

  // ==========================================================================
  // Run: ring packets and registers
  // ==========================================================================

  task automatic test_ring();
    ring_packet_t response;
    config_words_t words;
    logic [31:0] data;
    logic [1:0]  want;
    bit          refused;
    int tag;
    int kind;
    int hop;

    // Every address, written and read back
    for (int address = 0; address < 64; address++) begin
      data = reference::random_word();
      if (address == ADDRESS_COMMIT) data[0] = 1'b0;
      refused = reference::width_refused(address, data);
      want = (reference::is_mapped(address) && address != ADDRESS_IDENT && !refused) ? KIND_RESPONSE : KIND_ERROR;
      write_expect(address, data, want);
      ring_transfer(KIND_READ, 3'd0, 6'(address), reference::random_word(), response);
      if (!response.valid || response.kind != (reference::is_mapped(address) ? KIND_RESPONSE : KIND_ERROR)) begin
        report_error($sformatf("read of %h answered with %h", address, response));
      end
      if (reference::is_staging(address) && !refused
          && response.data !== (data & reference::stored_mask(address))) begin
        report_error($sformatf("register %h reads %h after writing %h", address, response.data,
                               data));
      end
    end

    // Requests of every hop count, forwarded with the count decremented
    for (int hop = 0; hop < 8; hop++) begin
      for (int kind = 0; kind < 4; kind++) begin
        data = reference::random_word();
        ring_transfer(2'(kind), 3'(hop), 6'(ADDRESS_MODE), data, response);
      end
    end
    read_expect(ADDRESS_MODE, 32'hFFFF_FFFF, ring_model[ADDRESS_MODE]);

    // Packets in every ring cycle
    for (int burst = 0; burst < 4; burst++) begin
      ring_lock();
      for (int cycle = 0; cycle < 40; cycle++) begin
        @(negedge ring_clk);
        kind = reference::random_range(0, 3);
        hop  = reference::random_range(0, 7);
        if (kind == KIND_WRITE && hop == 0) hop = reference::random_range(1, 7);
        if (reference::random_chance(20)) begin
          kind = KIND_READ;
          hop  = 0;
        end
        ring_in_valid <= reference::random_chance(85);
        ring_in_kind  <= 2'(kind);
        ring_in_hop   <= 3'(hop);
        ring_in_addr  <= 6'(reference::random_range(0, 63));
        ring_in_data  <= reference::random_word();
      end
      @(negedge ring_clk);
      ring_idle_inputs();
      @(negedge ring_clk);
      ring_busy = 1'b0;
    end

    // Identification and the status clear
    read_expect(ADDRESS_IDENT, 32'hFFFF_FFFF, {EXPECTED_IDENT, 8'(lanes)});
    write_expect(ADDRESS_IDENT, 32'h0, KIND_ERROR);
    read_expect(ADDRESS_IDENT, 32'hFFFF_FFFF, {EXPECTED_IDENT, 8'(lanes)});
    write_expect(ADDRESS_STATUS, 32'h0, KIND_RESPONSE);
    write_expect(ADDRESS_STATUS, 32'hFFFF_FFFF, KIND_RESPONSE);
    read_expect(ADDRESS_STATUS, 32'hFFFF_FFFF, 32'h0);

    // A frame after all that, clamped by the random word left in ACTIVATION
    words = reference::random_config(2, 1, 17, 5);
    words[ADDRESS_ACTIVATION] = ring_model[ADDRESS_ACTIVATION];
    $display("ring: frame with ACT_MIN %0d and ACT_MAX %0d", reference::activation_min_of(words),
             reference::activation_max_of(words));
    use_config(words, tag);
    push_frame(tag, GAPS_NONE);
    wait_idle();
  endtask

  // ==========================================================================
  // Run: cases written by the reference model
  // ==========================================================================

  logic [31:0] case_config [64];
  logic [67:0] case_beats [CASE_BEATS_MAX];

  function automatic bit case_file_present(string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0) begin
      report_error({"case file missing: ", path});
      return 1'b0;
    end
    $fclose(file);
    return 1'b1;
  endfunction

  // Input gaps and output stalls do not change the expected beats
  task automatic replay_case(string directory, string name, int gaps, int ready);
    string path;
    int count;
    int tag;
    config_words_t words;

    path = {directory, "/", name};
    if (!case_file_present({path, ".cfg.hex"}) || !case_file_present({path, ".in.hex"})
        || !case_file_present({path, ".out.hex"})) begin
      return;
    end
    foreach (case_config[index]) case_config[index] = 'x;
    $readmemh({path, ".cfg.hex"}, case_config);
    words = '0;
    for (int address = 0; address < CONFIG_WORDS; address++) begin
      if (!reference::is_staging(address)) continue;
      if ($isunknown(case_config[address])) begin
        report_error($sformatf("case %s: configuration word %h unreadable", name, address));
        return;
      end
      words[address] = case_config[address];
    end

    // Word 0x2D is zero in the cases of release 1.1, which leave the clamp
    // at its defaults, and 0x8000_hhhh where hhhh is written to ACTIVATION
    if (words[ADDRESS_ACTIVATION] == 32'd0) begin
      words[ADDRESS_ACTIVATION] = ACTIVATION_DEFAULT;
    end else if (words[ADDRESS_ACTIVATION][31:16] == 16'h8000) begin
      words[ADDRESS_ACTIVATION] = {16'h0000, words[ADDRESS_ACTIVATION][15:0]};
    end else begin
      report_error($sformatf("case %s: word 2d reads %h, neither zero nor 8000_hhhh", name,
                             words[ADDRESS_ACTIVATION]));
      return;
    end
    use_config(words, tag);

    // Expected beats of the reference model
    case_beats[0] = 'x;
    $readmemh({path, ".out.hex"}, case_beats);
    count = int'(case_beats[0]);
    if ($isunknown(case_beats[0]) || count <= 0 || count >= CASE_BEATS_MAX) begin
      report_error({"case file without a beat count: ", path, ".out.hex"});
      return;
    end
    case_expected.delete();
    for (int index = 1; index <= count; index++) begin
      case_expected.push_back(case_beats[index]);
    end

    // Input beats, back to back
    case_beats[0] = 'x;
    $readmemh({path, ".in.hex"}, case_beats);
    count = int'(case_beats[0]);
    if ($isunknown(case_beats[0]) || count <= 0 || count >= CASE_BEATS_MAX) begin
      report_error({"case file without a beat count: ", path, ".in.hex"});
      return;
    end
    for (int index = 1; index <= count; index++) begin
      if ($isunknown(case_beats[index])) begin
        report_error($sformatf("case %s: input beat %0d unreadable", name, index));
        return;
      end
      push_beat(case_beats[index][63:0], case_beats[index][65], case_beats[index][64],
                reference::random_gap(gaps, 2), tag);
    end
    ready_percent     = ready;
    case_check_active = 1'b1;
    wait_idle();
    case_check_active = 1'b0;
    ready_percent     = 100;
    check_status(model_status, name);
    if (case_expected.size() > 0) begin
      report_error($sformatf("case %s: %0d beats of the file never seen", name,
                             case_expected.size()));
    end
    $display("case %s: %0d input beats replayed", name, count);
    clear_status();
  endtask

  task automatic test_cases();
    string directory;
    string list;
    string name;
    int replayed;
    int start;
    if (!$value$plusargs("case_dir=%s", directory)) directory = "tests/cases";
    if (!$value$plusargs("cases=%s", list)) begin
      report_error("no case names given (+cases=NAME,NAME)");
      return;
    end
    replayed = 0;
    start    = 0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        if (index > start) begin
          name = list.substr(start, index - 1);
          replay_case(directory, name, replayed % 3, (replayed % 4 == 3) ? 80 : 100);
          replayed++;
        end
        start = index + 1;
      end
    end
    if (replayed == 0) report_error("no case replayed");
  endtask

  // ==========================================================================
  // Run: directed corner cases
  // ==========================================================================

  task automatic test_corners();
    int tag;
    int wide;
    int base_count;
    int output_count;
    config_words_t words;
    logic [63:0] pixel;

    // A frame's last output row does not wait for the next frame
    use_config(reference::random_config(1, 1, MAX_WIDTH, 3), wide);
    push_frame(wide, GAPS_NONE);
    for (int column = 0; column < MAX_WIDTH; column++) begin
      push_beat(reference::random_pixel(PIXELS_RANDOM), column == 0, column == MAX_WIDTH - 1,
                (column == 100) ? 3000 : 0, wide, (column == 99) ? 30 : 0);
    end
    for (int row = 1; row < 3; row++) push_row(wide, MAX_WIDTH, 1'b0, 1'b1);
    wait_mark(30);
    wait_cycles(2400);
    if (expected_queue.size() > 0 || received_queue.size() > 0 || frames_closed < 1) begin
      report_error($sformatf("corners: %0d outputs of the first frame still missing during the next frame's pause",
                             expected_queue.size()));
    end
    wait_idle();

    // The next frame starts when the padding row is at column 37
    push_frame(wide, GAPS_NONE);
    base_count   = int'(received_total);
    output_count = base_count + 2 * MAX_WIDTH + 37;
    wait_input_done();
    while (received_total < output_count) @(posedge core_clk);
    push_frame(wide, GAPS_NONE);
    wait_idle();

    // Next row's first beat two cycles after a row end at dilation 2, then a pause
    use_config(reference::random_config(1, 2, 16, 6), tag);
    for (int variant = 0; variant < 3; variant++) begin
      for (int row = 0; row < 6; row++) begin
        for (int column = 0; column < 16; column++) begin
          push_beat(reference::random_pixel(PIXELS_RANDOM), row == 0 && column == 0, column == 15,
                    (column == variant && row > 0) ? 40 : 0, tag);
        end
      end
    end
    use_config(reference::reshape(config_table[tag], 1, 2, 2, 5), tag);
    push_frame(tag, GAPS_NONE);
    use_config(reference::reshape(config_table[tag], 1, 2, 1, 4), tag);
    push_frame(tag, GAPS_NONE);
    wait_idle();

    // Requantizer at large shifts
    words = '0;
    words[ADDRESS_ACTIVATION] = ACTIVATION_DEFAULT;
    for (int channel = 0; channel < 8; channel++) begin
      for (int tap = 0; tap < 9; tap++) begin
        words = reference::with_weight(words, channel, tap, (channel % 6 < 3) ? -128 : 127);
      end
      words = reference::with_bias(words, channel, (channel % 6 < 3) ? 8388607 : -8388608);
    end
    words = reference::with_scale(words, 0, 65535, 40);
    words = reference::with_scale(words, 1, 65535, 41);
    words = reference::with_scale(words, 2, 65535, 63);
    words = reference::with_scale(words, 3, 65535, 40);
    words = reference::with_scale(words, 4, 65535, 41);
    words = reference::with_scale(words, 5, 65535, 63);
    words = reference::with_scale(words, 6, 65535, 39);
    words = reference::with_scale(words, 7, 1, 0);
    words = reference::with_mode(words, 1, 1, 0);
    words = reference::with_geometry(words, 3, 3);
    pixel = {8{8'h80}};
    for (int zero_point = 0; zero_point < 3; zero_point++) begin
      words = reference::with_mode(words, 1, 1, (zero_point == 0) ? 0 : ((zero_point == 1) ? 127 : -128));
      use_config(words, tag);
      for (int index = 0; index < 9; index++) begin
        push_beat(pixel, index == 0, index % 3 == 2, 0, tag);
      end
    end
    wait_idle();
  endtask

  // ==========================================================================
  // Run: frames back to back
  // ==========================================================================

  // The next frame's first beat is held back by a different number of
  // cycles at every frame end, so that it meets each padding slot of the
  // frame before it, and its first rows have gaps at their starts.
  task automatic test_boundary();
    int widths [6] = '{1, 2, 3, 5, 8, 21};
    int heights [6] = '{3, 2, 5, 4, 3, 6};
    int delays [7];
    int tag;
    int width;
    int first;
    config_words_t base;
    base = reference::random_config(1, 1, 1, 1);
    for (int mode = 0; mode < 4; mode++) begin
      for (int shape = 0; shape < 6; shape++) begin
        width = widths[shape];
        use_config(reference::reshape(base, (mode & 1) + 1, (mode >> 1) + 1, width,
                                      heights[(shape + mode) % 6]), tag);
        delays = '{0, 1, 2, 3, 2 * width + 1, 4 * width + 3,
                   reference::random_range(0, 6 * width + 9)};
        for (int frame = 0; frame < 8; frame++) begin
          first = input_queue.size();
          push_frame(tag, (frame % 2) ? GAPS_ROW_START : GAPS_NONE);
          if (frame > 0) input_queue[first].gap = delays[(frame + shape) % 7];
        end
      end
    end

    // Wider rows, with the next frame starting inside the padding rows
    for (int mode = 0; mode < 4; mode++) begin
      use_config(reference::reshape(base, (mode & 1) + 1, (mode >> 1) + 1, 40, 3), tag);
      for (int frame = 0; frame < 5; frame++) begin
        first = input_queue.size();
        push_frame(tag, GAPS_NONE);
        if (frame > 0) input_queue[first].gap = frame * 23;
      end
    end
    wait_idle();
  endtask

  // ==========================================================================
  // Run: random mix
  // ==========================================================================

  task automatic test_random();
    int tag;
    int width;
    int rows;
    int pick;
    int minimum;
    int maximum;
    config_words_t words;
    words = reference::random_config(1, 1, 1, 1);
    for (int round = 0; round < 16; round++) begin
      pick  = reference::random_range(0, 9);
      width = (pick < 2) ? MAX_WIDTH : ((pick < 5) ? reference::random_range(1, 8) : reference::random_range(9, 160));
      rows  = reference::random_range(1, (width > 200) ? 3 : 7);
      repeat (4) begin
        words[reference::random_range(0, ADDRESS_MODE - 1)] = reference::random_word();
      end
      words = reference::with_mode(words, reference::random_range(1, 2), reference::random_range(1, 2), reference::random_range(-128, 127));
      words = reference::with_geometry(words, width, rows);
      for (int address = 0; address < STAGING_WORDS; address++) begin
        words[address] &= reference::readable_mask(address);
      end
      if (reference::random_chance(35)) begin
        minimum = reference::random_range(-128, 60);
        maximum = reference::random_range(minimum - 8, minimum + 90);
        words = reference::with_activation(words, minimum, (maximum > 127) ? 127 : maximum);
      end else begin
        words[ADDRESS_ACTIVATION] = ACTIVATION_DEFAULT;
      end
      use_config(words, tag);
      ready_percent       = reference::random_chance(50) ? 100 : reference::random_range(50, 100);
      ready_burst_percent = reference::random_chance(30) ? 3 : 0;
      ready_burst_max     = 30;
      repeat (reference::random_range(1, 3)) begin
        push_frame(tag, reference::random_range(0, 3), 0, reference::random_chance(15) ? PIXELS_EXTREME : PIXELS_RANDOM);
      end
    end
    wait_idle();
    ready_percent       = 100;
    ready_burst_percent = 0;
    push_frame(tag, GAPS_NONE);
    wait_idle();
  endtask

  // ==========================================================================
  // Run: output activation clamp
  // ==========================================================================

  task automatic test_clamp();
    // Stride, dilation, width, rows, zero point, ACT_MIN, ACT_MAX
    int shapes [10][7] = '{'{1, 1, 20, 5, -10, -10, 127},
                           '{2, 1, 19, 6, 23, 23, 127},
                           '{1, 2, 17, 6, -10, -10, 50},
                           '{2, 2, 23, 7, 5, 5, 100},
                           '{1, 1, 16, 4, -128, -128, -60},
                           '{1, 2, 9, 5, 0, -128, 0},
                           '{1, 1, 30, 4, 100, -128, 90},
                           '{1, 1, 12, 4, 0, 40, -20},
                           '{2, 1, 7, 3, 60, 127, -128},
                           '{1, 1, 5, 3, -30, 7, 7}};
    config_words_t base;
    config_words_t words;
    config_words_t next;
    ring_packet_t response;
    logic [31:0] data;
    logic [31:0] status;
    int tag;
    int second;
    int closed_before;

    // Defaults after reset, and a host that never writes 0x2D
    read_expect(ADDRESS_ACTIVATION, 32'hFFFF_FFFF, ACTIVATION_DEFAULT);
    base = reference::random_config(1, 1, 24, 6);
    use_config(base, tag);
    push_frame(tag, GAPS_RANDOM);
    push_frame(tag, GAPS_NONE, 0, PIXELS_EXTREME);
    wait_idle();
    if (reference::clamped_up != 0 || reference::clamped_down != 0) begin
      report_error("bench: the reference clamped a result at the default bounds");
    end

    // Register read-back under its mask, and a write forwarded past the engine
    for (int index = 0; index < 6; index++) begin
      data = reference::random_word();
      write_expect(ADDRESS_ACTIVATION, data, KIND_RESPONSE);
      read_expect(ADDRESS_ACTIVATION, 32'hFFFF_FFFF, data & 32'h0000_FFFF);
    end
    write_expect(ADDRESS_ACTIVATION, 32'hFFFF_FFFF, KIND_RESPONSE);
    ring_transfer(KIND_WRITE, 3'd3, 6'(ADDRESS_ACTIVATION), 32'h0000_0102, response);
    read_expect(ADDRESS_ACTIVATION, 32'hFFFF_FFFF, 32'h0000_FFFF);
    for (int address = ADDRESS_ACTIVATION + 1; address < 64; address += 9) begin
      write_expect(address, reference::random_word(), KIND_ERROR);
      ring_transfer(KIND_READ, 3'd0, 6'(address), 32'd0, response);
      if (!response.valid || response.kind != KIND_ERROR) begin
        report_error($sformatf("read of unmapped register %h answered with %h", address, response));
      end
    end
    write_expect(ADDRESS_ACTIVATION, ACTIVATION_DEFAULT, KIND_RESPONSE);

    // ReLU and ReLU6-like bounds at nonzero zero points, ACT_MIN above
    // ACT_MAX and ACT_MIN equal to ACT_MAX, with saturation below the clamp
    foreach (shapes[shape]) begin
      words = reference::reshape(base, shapes[shape][0], shapes[shape][1], shapes[shape][2],
                                 shapes[shape][3]);
      words = reference::with_mode(words, shapes[shape][0], shapes[shape][1], shapes[shape][4]);
      words = reference::with_activation(words, shapes[shape][5], shapes[shape][6]);
      use_config(words, tag);
      push_frame(tag, (shape % 2 == 1) ? GAPS_ROW_START : GAPS_RANDOM);
      push_frame(tag, GAPS_NONE, 0, PIXELS_EXTREME);
    end
    wait_idle();

    // Only the bounds change between frames
    words = reference::with_mode(reference::reshape(base, 1, 1, 32, 4), 1, 1, 3);
    for (int step = 0; step < 6; step++) begin
      next = reference::with_activation(words, reference::random_range(-128, 40),
                                        reference::random_range(-40, 127));
      use_config(next, tag);
      push_frame(tag, GAPS_NONE);
    end
    wait_idle();

    // Commit during a frame, with the next frame queued right behind it. The
    // running frame keeps its bounds and the next one takes the new ones.
    // Writes of 0x2D are refused while the commit is pending.
    words = reference::with_activation(reference::reshape(words, 1, 1, 128, 8), -10, 127);
    use_config(words, tag);
    next   = reference::with_activation(words, 50, -50);
    second = add_config(next);
    closed_before = frames_closed;
    push_frame(tag, GAPS_NONE, 70);
    push_frame(second, GAPS_NONE);
    wait_mark(70);
    write_expect(ADDRESS_ACTIVATION, next[ADDRESS_ACTIVATION], KIND_RESPONSE);
    write_expect(ADDRESS_COMMIT, 32'd1, KIND_RESPONSE);
    write_expect(ADDRESS_ACTIVATION, 32'h0000_1234, KIND_ERROR);
    read_expect(ADDRESS_ACTIVATION, 32'hFFFF_FFFF, next[ADDRESS_ACTIVATION]);
    read_expect(ADDRESS_COMMIT, 32'h1, 32'h1);
    if (frames_closed != closed_before) begin
      report_error("bench: the frame ended before the pending-commit checks");
    end
    wait_commit_done();
    wait_idle();

    // Core reset in mid-traffic with the clamp active. Staging ACTIVATION
    // keeps its value, so a commit without a new write brings the bounds back.
    words = reference::with_mode(reference::reshape(base, 1, 2, 24, 6), 1, 2, -20);
    words = reference::with_activation(words, -20, 60);
    use_config(words, tag);
    for (int round = 0; round < 2; round++) begin
      for (int frame = 0; frame < 3; frame++) push_frame(tag, GAPS_RANDOM);
      wait_cycles(reference::random_range(150, 900));
      core_reset_assert();
      wait_cycles(reference::random_range(2, 20));
      if (round == 1) write_expect(ADDRESS_COMMIT, 32'd1, KIND_RESPONSE);

      // A frame offered from the first cycle after the reset
      push_frame(tag, GAPS_NONE);
      core_reset_release();
      read_expect(ADDRESS_ACTIVATION, 32'hFFFF_FFFF, words[ADDRESS_ACTIVATION]);
      if (round == 1) begin
        wait_commit_done();
      end else begin
        wait_cycles(60);
        wait_ring_cycles(4);
        ring_read(ADDRESS_STATUS, status);
        if (status[STATUS_CONFIG_VALID]) begin
          report_error($sformatf("STATUS reads %h after a core reset", status));
        end
        commit_config();
      end
      wait_idle();
    end

    if (reference::clamped_up == 0 || reference::clamped_down == 0) begin
      report_error("bench: the clamp run raised or lowered no result byte");
    end
  endtask

  // ==========================================================================
  // Main sequence and watchdog
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
      core_low_ps  = $rtoi(period_ns * 1000.0 + 0.5) - core_high_ps;
    end
    reference::random_seed(seed);
    $display("run %s, seed %0d, core period %0d ps", test_name, seed, core_high_ps + core_low_ps);
    check_reference();
    start_run();

    case (test_name)
      "workload":     test_workload();
      "modes": begin
        test_modes();
        test_boundary();
      end
      "boundary":     test_boundary();
      "backpressure": test_backpressure();
      "core_reset":   test_core_reset();
      "ring_reset":   test_ring_reset();
      "config": begin
        test_config();
        if (MAX_WIDTH < GEOMETRY_COLUMNS) test_width_limit();
      end
      "width_limit":  test_width_limit();
      "framing":      test_framing();
      "ring":         test_ring();
      "cases":        test_cases();
      "corners":      test_corners();
      "random":       test_random();
      "clamp":        test_clamp();
      default:        report_error({"unknown run ", test_name});
    endcase

    finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("watchdog: run %s still going at %0t ps", test_name, $time);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
