// ============================================================================
// output_buffer_tb.sv
// Output buffer under reservations, backpressure and reset
// ============================================================================

`timescale 1ns / 1ps

module output_buffer_tb;
  import dwc_pkg::*;

  // Cycles from a reservation to half 0 at the buffer, as in the pipeline
  localparam int DELAY      = 7;
  localparam int HALF_WIDTH = 8 * LANES;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  scan_en = 1'b0;
  logic                  reserve = 1'b0;
  logic                  space_available;
  logic                  result_valid = 1'b0;
  logic [HALF_BITS-1:0]  result_half;
  logic [LANES-1:0][7:0] result_bytes;
  logic                  result_first;
  logic                  result_last;
  logic [PIXEL_BITS-1:0] m_axis_tdata;
  logic                  m_axis_tvalid;
  logic                  m_axis_tready = 1'b0;
  logic                  m_axis_tuser;
  logic                  m_axis_tlast;

  // In the engine both resets come from synchronizers of the same input
  output_buffer dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .port_rst_n      (rst_n),
    .scan_en         (scan_en),
    .reserve         (reserve),
    .space_available (space_available),
    .result_valid    (result_valid),
    .result_half     (result_half),
    .result_bytes    (result_bytes),
    .result_first    (result_first),
    .result_last     (result_last),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tlast    (m_axis_tlast),
    .beat_leaves     ()
  );

  always #5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Beats in flight and expected at the port
  // --------------------------------------------------------------------------

  typedef struct {
    logic [PIXEL_BITS-1:0] data;
    logic                  first;
    logic                  last;
    int                    start;
    int                    complete;
  } beat_t;

  beat_t in_flight [$];
  beat_t expected  [$];

  typedef enum int {
    MODE_READY,
    MODE_RANDOM,
    MODE_SPARSE,
    MODE_STALL,
    MODE_DRAIN
  } mode_t;

  mode_t mode = MODE_READY;

  int cycle             = 0;
  int reserved          = 0;
  int most_reserved     = 0;
  int blocked_slots     = 0;
  int ready_slots       = 0;
  int sent              = 0;
  int errors            = 0;
  int resets            = 0;
  int reset_cycles      = 4;
  int stall_count       = 0;
  int slot_phase        = 0;
  bit first_after_reset = 1'b0;
  bit first_access_seen = 1'b0;

  // --------------------------------------------------------------------------
  // Sequencer and lanes
  // --------------------------------------------------------------------------

  always @(negedge clk) begin
    beat_t beat;
    int    half;
    bit    want;

    if (!rst_n) begin
      in_flight.delete();
      expected.delete();
      reserved = 0;
    end

    // Release of reset, synchronous to the clock
    if (reset_cycles > 0) begin
      reset_cycles--;
      if (reset_cycles == 0) begin
        rst_n             = 1'b1;
        first_after_reset = 1'b1;
        slot_phase        = 0;
      end
    end

    // Halves of the oldest beat in flight
    result_valid = 1'b0;
    result_half  = HALF_BITS'($urandom);
    result_bytes = {LANES{8'($urandom)}};
    result_first = 1'($urandom);
    result_last  = 1'($urandom);
    if (in_flight.size() > 0 && cycle >= in_flight[0].start) begin
      half         = cycle - in_flight[0].start;
      result_valid = 1'b1;
      result_half  = HALF_BITS'(half);
      result_bytes = in_flight[0].data[HALF_WIDTH*half +: HALF_WIDTH];
      if (half == SLOT_CYCLES - 1) begin
        result_first = in_flight[0].first;
        result_last  = in_flight[0].last;
        beat          = in_flight.pop_front();
        beat.complete = cycle;
        foreach (expected[index]) begin
          if (expected[index].start == beat.start) begin
            expected[index].complete = cycle;
          end
        end
      end
    end

    // One reservation at most per slot
    reserve = 1'b0;
    if (rst_n && slot_phase == 0) begin
      case (mode)
        MODE_READY, MODE_STALL: want = 1'b1;
        MODE_DRAIN:             want = 1'b0;
        default:                want = ($urandom_range(0, 3) != 0);
      endcase
      if (first_after_reset) begin
        want = 1'b1;
      end
      if (want && mode == MODE_READY) begin
        ready_slots++;
        if (!space_available) begin
          blocked_slots++;
        end
      end
      if (want && space_available) begin
        reserve     = 1'b1;
        beat.data   = {$urandom, $urandom};
        beat.first  = 1'($urandom);
        beat.last   = 1'($urandom);
        beat.start  = cycle + DELAY;
        beat.complete = -1;
        in_flight.push_back(beat);
        expected.push_back(beat);
        reserved++;
        if (reserved > most_reserved) begin
          most_reserved = reserved;
        end
        if (reserved > BUFFER_DEPTH) begin
          $error("cycle %0d: %0d beats reserved", cycle, reserved);
          errors++;
        end
        if (first_after_reset) begin
          first_access_seen = 1'b1;
        end
      end
      first_after_reset = 1'b0;
    end

    // Downstream ready
    case (mode)
      MODE_READY, MODE_DRAIN: m_axis_tready = 1'b1;
      MODE_RANDOM:            m_axis_tready = 1'($urandom_range(0, 1));
      MODE_SPARSE:            m_axis_tready = ($urandom_range(0, 9) == 0);
      default: begin
        stall_count   = (stall_count + 1) % 100;
        m_axis_tready = (stall_count >= 60);
      end
    endcase

    slot_phase = (slot_phase + 1) % SLOT_CYCLES;
    cycle++;
  end

  // --------------------------------------------------------------------------
  // Port monitor
  // --------------------------------------------------------------------------

  logic                  held = 1'b0;
  logic [PIXEL_BITS+1:0] held_beat;
  beat_t                 beat_out;

  always @(posedge clk) begin
    if (held && rst_n) begin
      if (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tuser, m_axis_tdata} !== held_beat) begin
        $error("cycle %0d: port changed before its handshake", cycle);
        errors++;
      end
    end
    held      = m_axis_tvalid && !m_axis_tready;
    held_beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};

    if (rst_n && $isunknown({m_axis_tvalid, m_axis_tuser, m_axis_tlast, space_available})) begin
      $error("cycle %0d: unknown control output", cycle);
      errors++;
    end

    if (m_axis_tvalid && m_axis_tready) begin
      if (expected.size() == 0) begin
        $error("cycle %0d: beat without a reservation", cycle);
        errors++;
      end else begin
        beat_out = expected.pop_front();
        reserved--;
        sent++;
        if (m_axis_tdata !== beat_out.data || m_axis_tuser !== beat_out.first || m_axis_tlast !== beat_out.last) begin
          $error("cycle %0d: beat %h %b %b, expected %h %b %b", cycle, m_axis_tdata, m_axis_tuser,
                 m_axis_tlast, beat_out.data, beat_out.first, beat_out.last);
          errors++;
        end
        if (beat_out.complete < 0) begin
          $error("cycle %0d: beat sent before its last half", cycle);
          errors++;
        end else if (mode == MODE_READY && cycle - beat_out.complete != 2) begin
          $error("cycle %0d: beat completed in cycle %0d left %0d edges later", cycle,
                 beat_out.complete, cycle - beat_out.complete);
          errors++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Test phases
  // --------------------------------------------------------------------------

  // Reset asserts away from the clock edge, as the synchronizer lets it, and
  // holds for at least one edge.
  task automatic reset_in_traffic();
    @(posedge clk);
    #3;
    rst_n = 1'b0;
    #0.5;
    if (m_axis_tvalid !== 1'b0) begin
      $error("m_axis_tvalid high during reset");
      errors++;
    end
    reset_cycles = $urandom_range(2, 5);
    resets++;
    wait (rst_n);
    @(posedge clk);
    if (space_available !== 1'b1) begin
      $error("no space after reset");
      errors++;
    end
  endtask

  int cycles_per_phase = 3000;

  initial begin
    void'($value$plusargs("cycles=%d", cycles_per_phase));

    wait (rst_n);
    mode = MODE_READY;
    repeat (cycles_per_phase) @(posedge clk);
    mode = MODE_STALL;
    repeat (cycles_per_phase) @(posedge clk);
    if (most_reserved != BUFFER_DEPTH) begin
      $error("reservations reached %0d of %0d", most_reserved, BUFFER_DEPTH);
      errors++;
    end
    mode = MODE_RANDOM;
    for (int round = 0; round < 10; round++) begin
      repeat (cycles_per_phase / 10) @(posedge clk);
      reset_in_traffic();
    end
    mode = MODE_SPARSE;
    repeat (cycles_per_phase) @(posedge clk);
    reset_in_traffic();
    repeat (cycles_per_phase / 10) @(posedge clk);
    mode = MODE_DRAIN;
    repeat (DELAY + 4 * BUFFER_DEPTH * SLOT_CYCLES) @(posedge clk);

    if (expected.size() != 0 || in_flight.size() != 0) begin
      $error("%0d beats never left", expected.size());
      errors++;
    end
    if (blocked_slots != 0) begin
      $error("%0d of %0d slots blocked with a ready port", blocked_slots, ready_slots);
      errors++;
    end
    if (!first_access_seen) begin
      $error("no reservation in the first cycle after a reset");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "output_buffer_tb: FAILED, %0d errors, %0d beats sent", errors, sent);
    end
    $display("output_buffer_tb: PASSED, LANES=%0d, %0d beats sent, %0d of %0d buffer beats used, %0d resets",
             LANES, sent, most_reserved, BUFFER_DEPTH, resets);
    $finish;
  end

endmodule
