// ============================================================================
// control_smoke_tb.sv
// Directed frames through the whole engine
// ============================================================================

module control_smoke_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dwc_pkg::*;

  localparam int LATENCY = 7 + SLOT_CYCLES;

  // ==========================================================================
  // Engine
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

  logic [17:0] scan_out;

  // The derivative's defines name its own top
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
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (18'd0),
    .scan_out       (scan_out)
  );

  always #0.5 core_clk = ~core_clk;
  always #5.0 ring_clk = ~ring_clk;

  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  int errors = 0;

  // ==========================================================================
  // Settings
  // ==========================================================================

  typedef struct {
    int stride;
    int dilation;
    int width;
    int rows;
    int zero_point;
    int weights [8][9];
    int biases [8];
    int multipliers [8];
    int shifts [8];
  } settings_t;

  function automatic settings_t random_settings(int stride, int dilation, int width, int rows);
    settings_t s;
    s.stride     = stride;
    s.dilation   = dilation;
    s.width      = width;
    s.rows       = rows;
    s.zero_point = $urandom_range(40) - 20;
    for (int channel = 0; channel < 8; channel++) begin
      for (int tap = 0; tap < 9; tap++) begin
        s.weights[channel][tap] = int'($urandom_range(255)) - 128;
      end
      s.biases[channel]      = int'($urandom_range(4000)) - 2000;
      s.multipliers[channel] = $urandom_range(65535, 1000);
      s.shifts[channel]      = $urandom_range(26, 20);
    end
    // Edge values of the arithmetic on two channels
    s.shifts[3]      = 0;
    s.multipliers[3] = 1;
    s.shifts[5]      = 41;
    return s;
  endfunction

  // ==========================================================================
  // Register ring
  // ==========================================================================

  task automatic ring_access(input logic [1:0] kind, input logic [5:0] address,
                             input logic [31:0] data, output logic [1:0] reply_kind,
                             output logic [31:0] reply_data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_kind  = kind;
    ring_in_hop   = 3'd0;
    ring_in_addr  = address;
    ring_in_data  = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    if (!ring_out_valid || ring_out_addr != address) begin
      $error("ring: no answer to address %0h", address);
      errors++;
    end
    reply_kind = ring_out_kind;
    reply_data = ring_out_data;
  endtask

  task automatic ring_write(input logic [5:0] address, input logic [31:0] data);
    logic [1:0]  kind;
    logic [31:0] reply;
    ring_access(2'd1, address, data, kind, reply);
    if (kind != 2'd2) begin
      $error("ring: write to %0h refused", address);
      errors++;
    end
  endtask

  task automatic ring_read(input logic [5:0] address, output logic [31:0] data);
    logic [1:0] kind;
    ring_access(2'd0, address, 32'd0, kind, data);
  endtask

  task automatic program_settings(input settings_t s);
    logic [31:0] word;
    for (int channel = 0; channel < 8; channel++) begin
      for (int part = 0; part < 3; part++) begin
        word = '0;
        for (int byte_index = 0; byte_index < 4; byte_index++) begin
          if (4 * part + byte_index < 9) begin
            word[8*byte_index +: 8] = 8'(s.weights[channel][4*part+byte_index]);
          end
        end
        ring_write(6'(3 * channel + part), word);
      end
      ring_write(6'(8'h18 + channel), 32'(s.biases[channel]) & 32'h00FF_FFFF);
      ring_write(6'(8'h20 + channel), {10'd0, 6'(s.shifts[channel]), 16'(s.multipliers[channel])});
    end
    ring_write(6'h28, {16'd0, 8'(s.zero_point), 6'd0, s.dilation == 2, s.stride == 2});
    ring_write(6'h29, {16'(s.rows - 1), 7'd0, 9'(s.width - 1)});
    ring_write(6'h2A, 32'd1);
  endtask

  task automatic wait_commit();
    logic [31:0] status;
    for (int attempt = 0; attempt < 200; attempt++) begin
      ring_read(6'h2B, status);
      if (status[8] && !status[9]) begin
        return;
      end
    end
    $error("ring: commit not applied");
    errors++;
  endtask

  // ==========================================================================
  // Stream driver and monitors
  // ==========================================================================

  typedef struct {
    logic [63:0] data;
    logic        first;
    logic        last;
  } beat_t;

  typedef struct {
    logic [63:0] data;
    logic        first;
    logic        last;
    longint      cycle;
  } record_t;

  beat_t   send_queue [$];
  record_t sent [$];
  record_t received [$];
  int      gap_percent   = 0;
  int      stall_percent = 0;
  logic    beat_taken    = 1'b0;

  always @(negedge core_clk) begin
    beat_t beat;
    if (!s_axis_tvalid || beat_taken) begin
      if (send_queue.size() > 0 && int'($urandom_range(99)) >= gap_percent) begin
        beat = send_queue.pop_front();
        s_axis_tvalid <= 1'b1;
        s_axis_tdata  <= beat.data;
        s_axis_tuser  <= beat.first;
        s_axis_tlast  <= beat.last;
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
    m_axis_tready <= int'($urandom_range(99)) >= stall_percent;
  end

  always @(posedge core_clk) begin
    beat_taken <= s_axis_tvalid && s_axis_tready;
    if (s_axis_tvalid && s_axis_tready) begin
      sent.push_back('{s_axis_tdata, s_axis_tuser, s_axis_tlast, cycle});
    end
    if (m_axis_tvalid && m_axis_tready) begin
      received.push_back('{m_axis_tdata, m_axis_tuser, m_axis_tlast, cycle});
    end
    if (core_rst_n && $isunknown({s_axis_tready, m_axis_tvalid})) begin
      $error("stream: unknown handshake");
      errors++;
    end
    if (m_axis_tvalid && $isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast})) begin
      $error("stream: unknown output beat");
      errors++;
    end
  end

  // ==========================================================================
  // Reference
  // ==========================================================================

  // A frame as the programmed geometry sees it, after the rules for short
  // and long rows, short frames and stray beats
  typedef struct {
    logic [63:0] pixels [$];
    longint      cycles [$];
  } frame_t;

  frame_t frames [$];
  logic [3:0] expected_status;

  function automatic void rebuild_frames(input settings_t s, input record_t beats [$]);
    frame_t frame;
    bit     open;
    bit     dropping;
    int     column;
    int     row;
    frames          = {};
    expected_status = '0;
    open            = 0;
    dropping        = 0;
    column          = 0;
    row             = 0;
    foreach (beats[index]) begin
      if (beats[index].first) begin
        dropping = 0;
        if (open) begin
          expected_status[2] = 1'b1;
          while (row < s.rows) begin
            frame.pixels.push_back('0);
            frame.cycles.push_back(-1);
            column++;
            if (column == s.width) begin
              column = 0;
              row++;
            end
          end
          frames.push_back(frame);
        end
        frame.pixels = {};
        frame.cycles = {};
        open   = 1;
        row    = 0;
        column = 0;
      end else if (dropping) begin
        dropping = !beats[index].last;
        continue;
      end else if (!open) begin
        expected_status[3] = 1'b1;
        continue;
      end

      frame.pixels.push_back(beats[index].data);
      frame.cycles.push_back(beats[index].cycle);
      if (beats[index].last && column != s.width - 1) begin
        expected_status[0] = 1'b1;
        while (column != s.width - 1) begin
          frame.pixels.push_back('0);
          frame.cycles.push_back(-1);
          column++;
        end
      end else if (!beats[index].last && column == s.width - 1) begin
        expected_status[1] = 1'b1;
        dropping           = 1;
      end
      column++;
      if (column == s.width) begin
        column = 0;
        row++;
        if (row == s.rows) begin
          open = 0;
          frames.push_back(frame);
        end
      end
    end
  endfunction

  function automatic logic [7:0] requantize(longint sum, int multiplier, int shift, int zero_point);
    longint product;
    longint magnitude;
    longint scaled;
    product = sum * longint'(multiplier);
    if (shift == 0) begin
      scaled = product;
    end else begin
      magnitude = (product < 0) ? -product : product;
      magnitude = (magnitude + (64'sd1 <<< (shift - 1))) >>> shift;
      scaled    = (product < 0) ? -magnitude : magnitude;
    end
    scaled = scaled + longint'(zero_point);
    if (scaled > 127) begin
      scaled = 127;
    end else if (scaled < -128) begin
      scaled = -128;
    end
    return 8'(scaled);
  endfunction

  function automatic logic [63:0] output_pixel(settings_t s, frame_t frame, int y, int x);
    logic [63:0] result;
    for (int channel = 0; channel < 8; channel++) begin
      longint sum;
      sum = longint'(s.biases[channel]);
      for (int i = 0; i < 3; i++) begin
        for (int j = 0; j < 3; j++) begin
          int row;
          int column;
          row    = y + (i - 1) * s.dilation;
          column = x + (j - 1) * s.dilation;
          if (row >= 0 && row < s.rows && column >= 0 && column < s.width) begin
            sum += s.weights[channel][3*i+j]
                 * int'($signed(frame.pixels[row*s.width+column][8*channel +: 8]));
          end
        end
      end
      result[8*channel +: 8] = requantize(sum, s.multipliers[channel], s.shifts[channel], s.zero_point);
    end
    return result;
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  int worst_latency = 0;

  // Compares the outputs of the frames with the reference. The latency is
  // checked against the exact pipeline figure from frame exact_from on,
  // which must have seen neither gaps nor stalls.
  task automatic check_outputs(input string name, input settings_t s, input int first_output,
                               input int exact_from);
    int out_rows;
    int out_columns;
    int index;
    out_rows    = (s.rows + s.stride - 1) / s.stride;
    out_columns = (s.width + s.stride - 1) / s.stride;
    index       = first_output;
    foreach (frames[frame_index]) begin
      for (int y = 0; y < out_rows; y++) begin
        for (int x = 0; x < out_columns; x++) begin
          logic [63:0] expected;
          int          row_in;
          int          column_in;
          if (index >= received.size()) begin
            $error("%s: frame %0d output %0d,%0d missing", name, frame_index, y, x);
            errors++;
            return;
          end
          row_in    = s.stride * y;
          column_in = s.stride * x;
          expected  = output_pixel(s, frames[frame_index], row_in, column_in);
          if (received[index].data !== expected
              || received[index].first !== (y == 0 && x == 0)
              || received[index].last !== (x == out_columns - 1)) begin
            $error("%s: frame %0d output %0d,%0d is %h %b%b, expected %h %b%b", name, frame_index,
                   y, x, received[index].data, received[index].first, received[index].last,
                   expected, y == 0 && x == 0, x == out_columns - 1);
            errors++;
          end
          if (row_in + s.dilation < s.rows) begin
            bit     exact_latency;
            int     completing_column;
            int     edge_slots;
            longint completed;
            int     latency;
            exact_latency     = frame_index >= exact_from;
            completing_column = column_in + s.dilation;
            edge_slots        = 0;
            if (completing_column > s.width - 1) begin
              edge_slots        = completing_column - (s.width - 1);
              completing_column = s.width - 1;
            end
            completed = frames[frame_index].cycles[(row_in + s.dilation) * s.width + completing_column];
            if (completed >= 0) begin
              latency = int'(received[index].cycle - completed);
              if (exact_latency && latency > worst_latency) begin
                worst_latency = latency;
              end
              // At width 1 and dilation 2 the empty first padding column is
              // skipped, and the right edge leaves one slot early.
              if (exact_latency && s.width < s.dilation) begin
                edge_slots--;
              end
              // At one cycle a slot, a beat that completes a row of width 1
              // can wait one cycle in the port register at a frame boundary.
              if (exact_latency && s.width == 1 && SLOT_CYCLES == 1
                  && latency == LATENCY + edge_slots + 1) begin
                latency--;
              end
              if (exact_latency && latency != LATENCY + edge_slots * SLOT_CYCLES) begin
                $error("%s: frame %0d output %0d,%0d latency %0d, expected %0d", name, frame_index,
                       y, x, latency, LATENCY + edge_slots * SLOT_CYCLES);
                errors++;
              end
            end
          end
          index++;
        end
      end
    end
  endtask

  task automatic wait_outputs(input int count);
    for (int wait_cycles = 0; wait_cycles < 200000; wait_cycles++) begin
      if (received.size() >= count && send_queue.size() == 0) begin
        repeat (40) @(posedge core_clk);
        return;
      end
      @(posedge core_clk);
    end
    $error("timeout: %0d of %0d outputs", received.size(), count);
    errors++;
  endtask

  task automatic check_status(input string name, input logic [3:0] expected);
    logic [31:0] status;
    repeat (10) @(posedge ring_clk);
    ring_read(6'h2B, status);
    if (status[3:0] !== expected) begin
      $error("%s: status %b, expected %b", name, status[3:0], expected);
      errors++;
    end
    ring_write(6'h2B, 32'd0);
    repeat (10) @(posedge ring_clk);
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  function automatic void queue_frame(input settings_t s, input int rows, input int width_of_row [$]);
    for (int row = 0; row < rows; row++) begin
      int width;
      width = (row < width_of_row.size()) ? width_of_row[row] : s.width;
      for (int column = 0; column < width; column++) begin
        beat_t beat;
        beat.data  = {$urandom(), $urandom()};
        beat.first = row == 0 && column == 0;
        beat.last  = column == width - 1;
        send_queue.push_back(beat);
      end
    end
  endfunction

  task automatic run_frames(input string name, input settings_t s, input int frame_count,
                            input int gaps, input int stalls);
    int first_output;
    int first_sent;
    int widths [$];
    int outputs;
    longint first_cycle;
    longint last_cycle;
    program_settings(s);
    wait_commit();
    gap_percent   = gaps;
    stall_percent = stalls;
    first_output  = received.size();
    first_sent    = sent.size();
    widths        = {};
    for (int frame = 0; frame < frame_count; frame++) begin
      queue_frame(s, s.rows, widths);
    end
    outputs = frame_count * ((s.rows + s.stride - 1) / s.stride) * ((s.width + s.stride - 1) / s.stride);
    wait_outputs(first_output + outputs);
    rebuild_frames(s, sent[first_sent:$]);
    check_outputs(name, s, first_output, (gaps == 0 && stalls == 0) ? 0 : frame_count);
    first_cycle = sent[first_sent].cycle;
    last_cycle  = sent[sent.size()-1].cycle;
    $display("%s: %0d frames of %0dx%0d, stride %0d, dilation %0d, %0d outputs, input rate %.3f",
             name, frame_count, s.width, s.rows, s.stride, s.dilation, received.size() - first_output,
             real'(sent.size() - first_sent - 1) / real'(last_cycle - first_cycle));
    if (received.size() != first_output + outputs) begin
      $error("%s: %0d outputs, expected %0d", name, received.size() - first_output, outputs);
      errors++;
    end
    check_status(name, 4'b0000);
  endtask

  // A commit made while frames stream is applied between frames
  task automatic run_config_change(input string name, input settings_t first, input settings_t second);
    int first_output;
    int first_sent;
    int first_beats;
    int first_outputs;
    int second_outputs;
    int widths [$];
    record_t beats [$];
    program_settings(first);
    wait_commit();
    gap_percent    = 0;
    stall_percent  = 0;
    first_output   = received.size();
    first_sent     = sent.size();
    widths         = {};
    first_beats    = 3 * first.width * first.rows;
    first_outputs  = 3 * ((first.rows + first.stride - 1) / first.stride)
                       * ((first.width + first.stride - 1) / first.stride);
    second_outputs = 2 * ((second.rows + second.stride - 1) / second.stride)
                       * ((second.width + second.stride - 1) / second.stride);
    for (int frame = 0; frame < 3; frame++) begin
      queue_frame(first, first.rows, widths);
    end

    // The commit must follow the start of the last frame, or that frame
    // would wait for it and take the new settings
    while (sent.size() <= first_sent + 2 * first.width * first.rows) begin
      @(posedge core_clk);
    end
    program_settings(second);
    if (send_queue.size() == 0) begin
      $error("%s: frames ended before the commit", name);
      errors++;
    end
    for (int frame = 0; frame < 2; frame++) begin
      queue_frame(second, second.rows, widths);
    end
    wait_outputs(first_output + first_outputs + second_outputs);
    wait_commit();
    beats = sent[first_sent:first_sent+first_beats-1];
    rebuild_frames(first, beats);
    check_outputs(name, first, first_output, 0);
    beats = sent[first_sent+first_beats:$];
    rebuild_frames(second, beats);
    check_outputs(name, second, first_output + first_outputs, 0);
    if (received.size() != first_output + first_outputs + second_outputs) begin
      $error("%s: %0d outputs, expected %0d", name, received.size() - first_output,
             first_outputs + second_outputs);
      errors++;
    end
    $display("%s: 3 frames of %0dx%0d, then 2 of %0dx%0d", name, first.width, first.rows,
             second.width, second.rows);
    check_status(name, 4'b0000);
  endtask

  // Output stalls early in the first frame only. The beats that they leave
  // in the output buffer must drain, so that the next frames leave with the
  // pipeline latency again. Dilation 1 loses too few slots at frame
  // boundaries to drain them by itself.
  task automatic run_stalls_then_clean(input string name, input settings_t s);
    int first_output;
    int first_sent;
    int widths [$];
    int outputs;
    program_settings(s);
    wait_commit();
    gap_percent   = 0;
    stall_percent = 70;
    first_output  = received.size();
    first_sent    = sent.size();
    widths        = {};
    for (int frame = 0; frame < 4; frame++) begin
      queue_frame(s, s.rows, widths);
    end
    while (sent.size() <= first_sent + s.width * s.rows / 4) begin
      @(posedge core_clk);
    end
    stall_percent = 0;
    outputs = 4 * ((s.rows + s.stride - 1) / s.stride) * ((s.width + s.stride - 1) / s.stride);
    wait_outputs(first_output + outputs);
    rebuild_frames(s, sent[first_sent:$]);
    check_outputs(name, s, first_output, 1);
    if (received.size() != first_output + outputs) begin
      $error("%s: %0d outputs, expected %0d", name, received.size() - first_output, outputs);
      errors++;
    end
    $display("%s: 4 frames of %0dx%0d, output stalls early in the first", name, s.width, s.rows);
    check_status(name, 4'b0000);
  endtask

  // Frames with framing errors, compared after the same rules
  task automatic run_errors(input string name, input settings_t s);
    int first_output;
    int first_sent;
    int widths [$];
    beat_t beat;
    program_settings(s);
    wait_commit();
    gap_percent   = 20;
    stall_percent = 20;
    first_output  = received.size();
    first_sent    = sent.size();

    // Short row 1, long row 2, complete frame
    widths = {s.width, s.width - 2, s.width + 3};
    queue_frame(s, s.rows, widths);

    // Stray beat between frames
    beat = '{64'h0102_0304_0506_0708, 1'b0, 1'b0};
    send_queue.push_back(beat);

    // Frame cut short by the next frame's start
    widths = {};
    queue_frame(s, 2, widths);
    queue_frame(s, s.rows, widths);

    // Long last row, then a complete frame
    widths = {s.width, s.width, s.width, s.width + 2};
    queue_frame(s, s.rows, widths);
    queue_frame(s, s.rows, widths[0:0]);

    for (int wait_cycles = 0; wait_cycles < 20000 && send_queue.size() > 0; wait_cycles++) begin
      @(posedge core_clk);
    end
    repeat (2000) @(posedge core_clk);
    rebuild_frames(s, sent[first_sent:$]);
    check_outputs(name, s, first_output, frames.size());
    if (received.size() != first_output + frames.size() * ((s.rows + s.stride - 1) / s.stride)
                                                         * ((s.width + s.stride - 1) / s.stride)) begin
      $error("%s: %0d outputs for %0d frames", name, received.size() - first_output, frames.size());
      errors++;
    end
    $display("%s: %0d frames rebuilt, status %b", name, frames.size(), expected_status);
    check_status(name, expected_status);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    settings_t s;
    settings_t second;

    // The resets assert on an edge, as the synchronizers expect
    #0.1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);

    s = random_settings(1, 1, 6, 5);
    run_frames("s1d1", s, 1, 0, 0);
    s = random_settings(1, 2, 7, 6);
    run_frames("s1d2", s, 1, 0, 0);
    s = random_settings(2, 1, 9, 7);
    run_frames("s2d1", s, 1, 0, 0);
    s = random_settings(2, 2, 8, 5);
    run_frames("s2d2", s, 1, 0, 0);

    s = random_settings(1, 1, 32, 6);
    run_frames("back_to_back_d1", s, 3, 0, 0);
    s = random_settings(1, 2, 32, 6);
    run_frames("back_to_back_d2", s, 3, 0, 0);
    s = random_settings(2, 2, 11, 7);
    run_frames("back_to_back_s2d2", s, 3, 0, 0);

    s = random_settings(1, 2, 13, 9);
    run_frames("gaps_and_stalls_d2", s, 3, 30, 40);
    s = random_settings(2, 1, 10, 8);
    run_frames("gaps_and_stalls_s2", s, 2, 50, 50);

    s = random_settings(1, 2, 1, 4);
    run_frames("width1_d2", s, 2, 0, 0);
    s = random_settings(1, 2, 2, 3);
    run_frames("width2_d2", s, 2, 10, 10);
    s = random_settings(1, 2, 5, 1);
    run_frames("one_row_d2", s, 3, 0, 0);
    s = random_settings(2, 1, 1, 1);
    run_frames("one_pixel", s, 3, 0, 0);

    s = random_settings(1, 2, MAX_WIDTH, 3);
    run_frames("widest_row_d2", s, 2, 0, 0);
    s = random_settings(2, 1, MAX_WIDTH, 4);
    run_frames("widest_row_s2", s, 1, 20, 20);

    s = random_settings(1, 1, 64, 12);
    run_stalls_then_clean("stalls_then_clean", s);

    s      = random_settings(1, 1, 64, 24);
    second = random_settings(2, 2, 23, 7);
    run_config_change("config_change", s, second);

    s = random_settings(1, 1, 9, 6);
    run_errors("errors_d1", s);
    s = random_settings(1, 2, 9, 6);
    run_errors("errors_d2", s);

    $display("worst latency without gaps or stalls %0d cycles (pipeline %0d)", worst_latency, LATENCY);
    if (errors == 0) begin
      $display("control_smoke_tb: PASSED");
    end else begin
      $display("control_smoke_tb: FAILED with %0d errors", errors);
    end
    $finish;
  end

endmodule
