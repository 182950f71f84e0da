// ============================================================================
// output_buffer.sv
// Beat assembly, reserved beat buffer and output port
// ============================================================================

module output_buffer
  import dwc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        port_rst_n,
  input  logic                        scan_en,

  input  logic                        reserve,
  output logic                        space_available,

  input  logic                        result_valid,
  input  logic [HALF_BITS-1:0]        result_half,
  input  logic [LANES-1:0][7:0]       result_bytes,
  input  logic                        result_first,
  input  logic                        result_last,

  output logic [PIXEL_BITS-1:0]       m_axis_tdata,
  output logic                        m_axis_tvalid,
  input  logic                        m_axis_tready,
  output logic                        m_axis_tuser,
  output logic                        m_axis_tlast,

  output logic                        beat_leaves
);

  localparam int HALF_WIDTH    = 8 * LANES;
  localparam int STORE_DEPTH   = BUFFER_DEPTH - 1;
  localparam int POINTER_BITS  = $clog2(STORE_DEPTH);
  localparam int COUNT_BITS    = $clog2(BUFFER_DEPTH + 1);

  // --------------------------------------------------------------------------
  // Beat assembly
  // --------------------------------------------------------------------------

  logic                  beat_complete;
  logic [PIXEL_BITS-1:0] beat_data;

  assign beat_complete = result_valid && (result_half == HALF_BITS'(SLOT_CYCLES - 1));

  assign beat_data[PIXEL_BITS-1 -: HALF_WIDTH] = result_bytes;

  for (genvar half = 0; half < SLOT_CYCLES - 1; half++) begin : g_assembly
    logic                  half_clk;
    logic [HALF_WIDTH-1:0] out_assembly;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (result_valid && (result_half == HALF_BITS'(half))),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      out_assembly <= result_bytes;
    end

    assign beat_data[HALF_WIDTH*half +: HALF_WIDTH] = out_assembly;
  end

  // --------------------------------------------------------------------------
  // Buffer control
  // --------------------------------------------------------------------------

  // The port register is the head of the buffer and the other beats wait in
  // a ring of STORE_DEPTH entries. Only the head's load and the counters
  // depend on m_axis_tready, to keep the late ready off the data inputs.
  logic                    head_valid;
  logic [COUNT_BITS-1:0]   stored_count;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;

  logic pop;
  logic load_head;
  logic stored_any;
  logic take_stored;
  logic store_beat;

  assign pop         = head_valid && m_axis_tready;
  assign load_head   = !head_valid || m_axis_tready;
  assign stored_any  = stored_count != '0;
  assign take_stored = load_head && stored_any;
  assign store_beat  = beat_complete && !(load_head && !stored_any);

  function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(STORE_DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid    <= 1'b0;
      stored_count  <= '0;
      read_pointer  <= '0;
      write_pointer <= '0;
    end else begin
      if (load_head) begin
        head_valid <= stored_any || beat_complete;
      end

      if (take_stored) begin
        read_pointer <= next_pointer(read_pointer);
      end

      if (store_beat) begin
        write_pointer <= next_pointer(write_pointer);
      end

      if (store_beat && !take_stored) begin
        stored_count <= stored_count + 1'b1;
      end else if (take_stored && !store_beat) begin
        stored_count <= stored_count - 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stored beats
  // --------------------------------------------------------------------------

  // A completed beat is written at the write pointer whenever the head is
  // valid, even if it then goes straight to the head. The entry is free, and
  // the write enable stays independent of m_axis_tready. Beats are stored
  // only behind a valid head, so an empty head means an empty store.
  logic                  write_stored;
  logic [PIXEL_BITS-1:0] stored_data  [STORE_DEPTH];
  logic                  stored_first [STORE_DEPTH];
  logic                  stored_last  [STORE_DEPTH];

  assign write_stored = beat_complete && head_valid;

  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_entry
    logic                  entry_clk;
    logic [PIXEL_BITS-1:0] out_entry_data;
    logic                  out_entry_first;
    logic                  out_entry_last;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_stored && (write_pointer == POINTER_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      out_entry_data  <= beat_data;
      out_entry_first <= result_first;
      out_entry_last  <= result_last;
    end

    assign stored_data[entry]  = out_entry_data;
    assign stored_first[entry] = out_entry_first;
    assign stored_last[entry]  = out_entry_last;
  end

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  logic                  fill_head;
  logic                  head_clk;
  logic [PIXEL_BITS-1:0] out_head_data;
  logic                  out_head_first;
  logic                  out_head_last;
  logic [PIXEL_BITS-1:0] next_data;
  logic                  next_first;
  logic                  next_last;

  logic [PIXEL_BITS-1:0] oldest_data;
  logic                  oldest_first;
  logic                  oldest_last;

  // The pointer never passes the last entry, but a decoded read keeps the
  // unused codes defined for synthesis and equivalence.
  always_comb begin
    oldest_data  = '0;
    oldest_first = 1'b0;
    oldest_last  = 1'b0;
    for (int entry = 0; entry < STORE_DEPTH; entry++) begin
      if (read_pointer == POINTER_BITS'(entry)) begin
        oldest_data  = stored_data[entry];
        oldest_first = stored_first[entry];
        oldest_last  = stored_last[entry];
      end
    end
  end

  assign next_data  = stored_any ? oldest_data  : beat_data;
  assign next_first = stored_any ? oldest_first : result_first;
  assign next_last  = stored_any ? oldest_last  : result_last;
  assign fill_head  = load_head && (stored_any || beat_complete);

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (fill_head),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    out_head_data <= next_data;
  end

  // Reset the frame and row marks so that no output port is unknown after
  // reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_head_first <= 1'b0;
      out_head_last  <= 1'b0;
    end else if (fill_head) begin
      out_head_first <= next_first;
      out_head_last  <= next_last;
    end
  end

  // The port reset asserts asynchronously, so gating tvalid with it stops a
  // handshake before the synchronous reset reaches the head. It comes from a
  // synchronizer of its own at the port, off the core reset tree.
  assign m_axis_tdata  = out_head_data;
  assign m_axis_tvalid = head_valid && port_rst_n;

  // The core counts a beat as gone by the valid register alone, so that the
  // port reset's asynchronous edge never reaches a flop; the core reset that
  // follows clears the buffer anyway.
  assign beat_leaves   = pop;
  assign m_axis_tuser  = out_head_first;
  assign m_axis_tlast  = out_head_last;

  // --------------------------------------------------------------------------
  // Reservations
  // --------------------------------------------------------------------------

  // Counts beats reserved and not yet sent, whether held or in flight
  logic [COUNT_BITS-1:0] reserved_count;
  logic [COUNT_BITS-1:0] reserved_next;
  logic [COUNT_BITS-1:0] held_count;

  always_comb begin
    reserved_next = reserved_count;
    if (reserve && !pop) begin
      reserved_next = reserved_count + 1'b1;
    end else if (pop && !reserve) begin
      reserved_next = reserved_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_count  <= '0;
      space_available <= 1'b1;
    end else begin
      reserved_count  <= reserved_next;
      space_available <= reserved_next < COUNT_BITS'(BUFFER_DEPTH);
    end
  end

  assign held_count = stored_count + COUNT_BITS'(head_valid);

  // Reservation checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!reserve || space_available)
        else $error("output_buffer: reserve without space");
      assert (!(beat_complete && !load_head && stored_count == COUNT_BITS'(STORE_DEPTH)))
        else $error("output_buffer: result arriving without space");
      assert (held_count <= reserved_count)
        else $error("output_buffer: %0d beats held against %0d reserved", held_count, reserved_count);
    end
  end

endmodule
