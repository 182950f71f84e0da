// ============================================================================
// ring_config_tb.sv
// Commit and status handshakes across the ring and core clocks
// ============================================================================

`timescale 1ns / 1ps

module ring_config_tb #(
  parameter int CORE_PERIOD_PS = 943
);
  import dwc_pkg::*;

  localparam int CONFIG_BITS  = 986 + COLUMN_BITS;
  localparam int STAGING_TOP  = 'h29;
  localparam int CORE_HIGH_PS = CORE_PERIOD_PS / 2;
  localparam int CORE_LOW_PS  = CORE_PERIOD_PS - CORE_HIGH_PS;

  localparam logic [1:0] READ     = 2'd0;
  localparam logic [1:0] WRITE    = 2'd1;
  localparam logic [1:0] RESPONSE = 2'd2;
  localparam logic [1:0] ERROR    = 2'd3;

  // The derivative's part code and revision come from its bench defines
`ifdef BENCH_PART_CODE
  localparam logic [31:0] IDENT_VALUE = {16'h`BENCH_PART_CODE, 8'h`BENCH_REVISION, 8'(LANES)};
`else
  localparam logic [31:0] IDENT_VALUE = 32'hDC33_0400 | 32'(LANES);
`endif
  localparam logic [15:0] ACTIVATION_DEFAULT = 16'h7F80;

  typedef struct packed {
    logic        valid;
    logic [1:0]  kind;
    logic [2:0]  hop;
    logic [5:0]  addr;
    logic [31:0] data;
  } packet_t;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic ring_clk       = 1'b0;
  logic core_clk       = 1'b0;
  logic ring_reset_raw = 1'b0;
  logic core_reset_raw = 1'b0;
  logic ring_rst_n;
  logic core_rst_n;

  initial begin
    repeat ($urandom_range(0, 999)) #0.01;
    forever begin
      #5 ring_clk = 1'b1;
      #5 ring_clk = 1'b0;
    end
  end

  initial begin
    repeat ($urandom_range(0, 999)) #0.01;
    forever begin
      #(CORE_LOW_PS * 1ps) core_clk = 1'b1;
      #(CORE_HIGH_PS * 1ps) core_clk = 1'b0;
    end
  end

  reset_sync u_ring_reset (
    .clk         (ring_clk),
    .async_rst_n (ring_reset_raw),
    .scan_mode   (1'b0),
    .rst_n       (ring_rst_n)
  );

  reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_reset_raw),
    .scan_mode   (1'b0),
    .rst_n       (core_rst_n)
  );

  // --------------------------------------------------------------------------
  // Ring node and active configuration
  // --------------------------------------------------------------------------

  packet_t                             packet_in;
  packet_t                             packet_out;
  logic                                ring_out_valid;
  logic [1:0]                          ring_out_kind;
  logic [2:0]                          ring_out_hop;
  logic [5:0]                          ring_out_addr;
  logic [31:0]                         ring_out_data;

  logic [CHANNELS-1:0][8:0][7:0]       staging_weights;
  logic [CHANNELS-1:0][BIAS_BITS-1:0]  staging_biases;
  logic [CHANNELS-1:0][SCALE_BITS-1:0] staging_scales;
  logic [CHANNELS-1:0][SHIFT_BITS-1:0] staging_shifts;
  logic [7:0]                          staging_zero_point;
  logic                                staging_stride2;
  logic                                staging_dilation2;
  logic [COLUMN_BITS-1:0]              staging_last_column;
  logic [ROW_BITS-1:0]                 staging_last_row;
  logic [15:0]                         staging_activation;

  logic [CHANNELS-1:0][8:0][7:0]       active_weights;
  logic [CHANNELS-1:0][BIAS_BITS-1:0]  active_biases;
  logic [CHANNELS-1:0][SCALE_BITS-1:0] active_scales;
  logic [CHANNELS-1:0][SHIFT_BITS-1:0] active_shifts;
  logic [7:0]                          active_zero_point;
  logic                                active_stride2;
  logic                                active_dilation2;
  logic [COLUMN_BITS-1:0]              active_last_column;
  logic [ROW_BITS-1:0]                 active_last_row;
  logic [15:0]                         active_activation;
  logic signed [9:0]                   active_lower_limit;
  logic signed [9:0]                   active_upper_limit;
  logic signed [7:0]                   active_floor;

  logic                                commit_request;
  logic                                commit_acknowledge;
  logic                                clear_request;
  logic                                clear_echo;
  logic [3:0]                          status_sticky;
  logic                                config_valid;
  logic                                commit_waiting;
  logic                                load_allowed  = 1'b0;
  logic [3:0]                          status_events = 4'd0;

  ring_node u_ring (
    .ring_clk            (ring_clk),
    .rst_n               (ring_rst_n),
    .port_rst_n          (ring_rst_n),
    .scan_en             (1'b0),
    .ring_in_valid       (packet_in.valid),
    .ring_in_kind        (packet_in.kind),
    .ring_in_hop         (packet_in.hop),
    .ring_in_addr        (packet_in.addr),
    .ring_in_data        (packet_in.data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_kind       (ring_out_kind),
    .ring_out_hop        (ring_out_hop),
    .ring_out_addr       (ring_out_addr),
    .ring_out_data       (ring_out_data),
    .staging_weights     (staging_weights),
    .staging_biases      (staging_biases),
    .staging_scales      (staging_scales),
    .staging_shifts      (staging_shifts),
    .staging_zero_point  (staging_zero_point),
    .staging_stride2     (staging_stride2),
    .staging_dilation2   (staging_dilation2),
    .staging_last_column (staging_last_column),
    .staging_last_row    (staging_last_row),
    .staging_activation  (staging_activation),
    .commit_request      (commit_request),
    .commit_acknowledge  (commit_acknowledge),
    .clear_request       (clear_request),
    .clear_echo          (clear_echo),
    .status_sticky       (status_sticky),
    .config_valid        (config_valid)
  );

  config_active u_core (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .scan_en             (1'b0),
    .staging_weights     (staging_weights),
    .staging_biases      (staging_biases),
    .staging_scales      (staging_scales),
    .staging_shifts      (staging_shifts),
    .staging_zero_point  (staging_zero_point),
    .staging_stride2     (staging_stride2),
    .staging_dilation2   (staging_dilation2),
    .staging_last_column (staging_last_column),
    .staging_last_row    (staging_last_row),
    .staging_activation  (staging_activation),
    .commit_request      (commit_request),
    .commit_acknowledge  (commit_acknowledge),
    .clear_request       (clear_request),
    .clear_echo          (clear_echo),
    .status_events       (status_events),
    .status_sticky       (status_sticky),
    .config_valid        (config_valid),
    .commit_waiting      (commit_waiting),
    .load_allowed        (load_allowed),
    .active_weights      (active_weights),
    .active_biases       (active_biases),
    .active_scales       (active_scales),
    .active_shifts       (active_shifts),
    .active_zero_point   (active_zero_point),
    .active_stride2      (active_stride2),
    .active_dilation2    (active_dilation2),
    .active_last_column  (active_last_column),
    .active_last_row     (active_last_row),
    .active_activation   (active_activation),
    .active_lower_limit  (active_lower_limit),
    .active_upper_limit  (active_upper_limit),
    .active_floor        (active_floor)
  );

  assign packet_out = {ring_out_valid, ring_out_kind, ring_out_hop, ring_out_addr, ring_out_data};

  logic [CONFIG_BITS-1:0] staging_bits;
  logic [CONFIG_BITS-1:0] active_bits;

  assign staging_bits = {staging_weights, staging_biases, staging_scales, staging_shifts, staging_zero_point,
                         staging_stride2, staging_dilation2, staging_last_column, staging_last_row,
                         staging_activation};
  assign active_bits  = {active_weights, active_biases, active_scales, active_shifts, active_zero_point,
                         active_stride2, active_dilation2, active_last_column, active_last_row,
                         active_activation};

  initial begin
    packet_in = '0;
  end

  // --------------------------------------------------------------------------
  // Failure count
  // --------------------------------------------------------------------------

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ns: %s", $realtime, message);
  endtask

  // --------------------------------------------------------------------------
  // Core-side stimulus
  // --------------------------------------------------------------------------

  bit         random_load   = 1'b0;
  int         event_odds    = 0;
  logic [3:0] manual_events = 4'd0;
  logic [3:0] inject_events = 4'd0;
  int         injected      = 0;

  // An injected event is placed in the cycle that ends on the clear edge
  always @(negedge core_clk) begin
    status_events = 4'd0;
    if (event_odds != 0) begin
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        status_events[bit_index] = ($urandom_range(0, event_odds - 1) == 0);
      end
    end
    status_events = status_events | manual_events;
    manual_events = 4'd0;
    if (inject_events != 4'd0 && u_core.clear_synced && !clear_echo) begin
      status_events = status_events | inject_events;
      inject_events = 4'd0;
      injected++;
    end
    if (random_load && $urandom_range(0, 15) == 0) begin
      load_allowed = ~load_allowed;
    end
  end

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  logic [CONFIG_BITS-1:0] snapshot;
  bit                     snapshot_valid = 1'b0;
  int                     copies         = 0;

  // The staging content at the COMMIT write is what every copy must take
  always @(posedge commit_request) begin
    #0.01;
    snapshot       = staging_bits;
    snapshot_valid = 1'b1;
  end

  always @(posedge commit_acknowledge) begin
    #0.01;
    copies++;
    if (!snapshot_valid) begin
      fail("copy without a commit");
    end else if (active_bits !== snapshot) begin
      fail("active registers differ from the staging registers at the commit");
    end
    if (staging_bits !== snapshot) begin
      fail("staging registers changed while a commit was pending");
    end
  end

  // Core edge: active registers, sticky bits and reset
  always @(posedge core_clk) begin
    logic                   reset_before;
    logic                   acknowledge_before;
    logic                   echo_before;
    logic [3:0]             events_before;
    logic [3:0]             sticky_before;
    logic [CONFIG_BITS-1:0] active_before;
    logic                   clear_edge;

    reset_before       = core_rst_n;
    acknowledge_before = commit_acknowledge;
    echo_before        = clear_echo;
    events_before      = status_events;
    sticky_before      = status_sticky;
    active_before      = active_bits;
    #0.005;

    if (active_bits !== active_before && !(commit_acknowledge === 1'b1 && acknowledge_before === 1'b0)) begin
      fail("active registers changed without a copy");
    end

    if (!reset_before) begin
      if (config_valid !== 1'b0 || commit_acknowledge !== 1'b0 || clear_echo !== 1'b0 || status_sticky !== 4'd0) begin
        fail("core reset did not clear its registers");
      end
    end else begin
      clear_edge = clear_echo && !echo_before;
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        if (status_sticky[bit_index] !== (events_before[bit_index] || (sticky_before[bit_index] && !clear_edge))) begin
          fail($sformatf("sticky bit %0d is %b after event %b, old %b, clear %b", bit_index,
                         status_sticky[bit_index], events_before[bit_index], sticky_before[bit_index], clear_edge));
        end
      end
      if (commit_waiting !== (u_core.request_synced && !commit_acknowledge)) begin
        fail("commit_waiting");
      end
      if (acknowledge_before === 1'b1 && commit_acknowledge === 1'b0 && commit_request !== 1'b0) begin
        fail("acknowledge fell while the request was high");
      end
    end
  end

  // Ring edge: no packet leaves and no staging bit changes in reset, but
  // ACTIVATION may take its defaults
  always @(posedge ring_clk) begin
    logic                   reset_before;
    logic [CONFIG_BITS-1:0] staging_before;

    reset_before   = ring_rst_n;
    staging_before = staging_bits;
    #1;
    if (ring_out_valid && !ring_rst_n) begin
      fail("ring_out_valid high in reset");
    end
    if (!reset_before && staging_bits[CONFIG_BITS-1:16] !== staging_before[CONFIG_BITS-1:16]) begin
      fail("staging register written in reset");
    end
    if (!reset_before && staging_activation !== staging_before[15:0]
        && staging_activation !== ACTIVATION_DEFAULT) begin
      fail($sformatf("ACTIVATION took %h in reset", staging_activation));
    end
  end

  always @(negedge ring_rst_n) begin
    ring_reset_expected = 1'b1;
    ring_resets++;
    #0.002;
    if (ring_out_valid !== 1'b0) begin
      fail("ring_out_valid not gated at once by the reset");
    end
  end

  // --------------------------------------------------------------------------
  // Host on the ring
  // --------------------------------------------------------------------------

  logic [31:0] shadow       [STAGING_TOP + 1];
  bit          shadow_known [STAGING_TOP + 1];
  logic        ring_reset_expected = 1'b1;
  int          ring_resets   = 0;
  bit          maybe_pending = 1'b0;
  bit          write_lost    = 1'b0;
  int          dropped       = 0;
  int          refused       = 0;
  int          refused_width = 0;

  // STATUS bit 10 and the ring reset count at the edge that took the last
  // request. A reset can fall between that edge and the end of the request.
  logic        expected_at_edge;
  int          resets_at_edge;

  function automatic logic [31:0] field_mask(input int address);
    if (address < 24) begin
      return (address % 3 == 2) ? 32'h0000_00FF : 32'hFFFF_FFFF;
    end else if (address < 32) begin
      return 32'h00FF_FFFF;
    end else if (address < 40) begin
      return 32'h003F_FFFF;
    end else if (address == 40) begin
      return 32'h0000_FF03;
    end
    return {16'hFFFF, 7'h00, 9'(MAX_WIDTH - 1)};
  endfunction

  // A last column beyond the widest row is refused like a read-only word
  function automatic bit width_refused(input int address, input logic [31:0] data);
    return address == 'h29 && int'(data[8:0]) >= MAX_WIDTH;
  endfunction

  // One request at hop 0. A missing answer is legal only when the ring
  // reset was asserted at or after the edge that took the request.
  task automatic request(input logic [1:0] kind, input int address, input logic [31:0] data,
                         output logic [1:0] answer_kind, output logic [31:0] answer_data, output bit lost,
                         output bit reset_at_edge);
    packet_t answer;

    @(negedge ring_clk);
    packet_in.valid = 1'b1;
    packet_in.kind  = kind;
    packet_in.hop   = 3'd0;
    packet_in.addr  = 6'(address);
    packet_in.data  = data;
    @(posedge ring_clk);
    reset_at_edge    = !ring_rst_n;
    expected_at_edge = ring_reset_expected;
    resets_at_edge   = ring_resets;
    #1;
    answer = packet_out;
    lost   = !answer.valid;
    if (lost) begin
      dropped++;
      if (!reset_at_edge && ring_rst_n) begin
        fail($sformatf("no answer to a request at 0x%02h outside reset", address));
      end
    end else if (answer.hop !== 3'd0 || answer.addr !== 6'(address)) begin
      fail($sformatf("answer %h to a request at 0x%02h", answer, address));
    end
    answer_kind = answer.kind;
    answer_data = answer.data;
    @(negedge ring_clk);
    packet_in = '0;
  endtask

  task automatic host_write(input int address, input logic [31:0] data, output logic [1:0] answer_kind);
    logic [31:0] answer_data;
    bit          lost;
    bit          reset_at_edge;

    request(WRITE, address, data, answer_kind, answer_data, lost, reset_at_edge);
    write_lost = lost;
    if (lost) begin
      if (address <= STAGING_TOP && !reset_at_edge) begin
        shadow_known[address] = 1'b0;
      end
      if (address == 'h2A) begin
        maybe_pending = 1'b1;
      end
      return;
    end

    if (answer_kind == RESPONSE && answer_data !== data) begin
      fail($sformatf("write response data %h against %h", answer_data, data));
    end
    if (answer_kind == ERROR && answer_data !== 32'd0) begin
      fail("error response with data");
    end
    if (answer_kind == ERROR) begin
      refused++;
    end

    if (width_refused(address, data)) begin
      refused_width++;
      if (answer_kind !== ERROR) begin
        fail($sformatf("GEOMETRY write of %h beyond the widest row answered %0d", data, answer_kind));
      end
    end else if (address <= 'h2A && answer_kind == ERROR && !maybe_pending) begin
      fail($sformatf("write to 0x%02h refused with no commit pending", address));
    end
    if (address <= STAGING_TOP && answer_kind == RESPONSE) begin
      shadow[address]       = data & field_mask(address);
      shadow_known[address] = 1'b1;
    end
    if (address == 'h2A && answer_kind == RESPONSE && data[0]) begin
      maybe_pending = 1'b1;
    end
    if (address == 'h2B && answer_kind != RESPONSE) begin
      fail("STATUS write refused");
    end
    if (address == 'h2B && ring_resets == resets_at_edge) begin
      ring_reset_expected = 1'b0;
    end
  endtask

  task automatic host_read(input int address, output logic [31:0] value, output bit lost);
    logic [1:0] answer_kind;
    bit         reset_at_edge;

    request(READ, address, 32'hFFFF_FFFF, answer_kind, value, lost, reset_at_edge);
    if (lost) begin
      return;
    end
    if (answer_kind !== RESPONSE) begin
      fail($sformatf("read of 0x%02h answered with kind %0d", address, answer_kind));
    end

    if (address <= STAGING_TOP) begin
      if (shadow_known[address] && value !== shadow[address]) begin
        fail($sformatf("read 0x%02h: %h, written %h", address, value, shadow[address]));
      end
      shadow[address]       = value;
      shadow_known[address] = 1'b1;
    end else if (address == 'h2A) begin
      if (value[31:1] !== '0) begin
        fail("COMMIT read has bits above bit 0");
      end
      if (value[0] === 1'b0) begin
        maybe_pending = 1'b0;
      end
    end else if (address == 'h2B) begin
      if (value[31:11] !== '0 || value[7:4] !== '0) begin
        fail($sformatf("STATUS read %h has unlisted bits", value));
      end
      if (value[10] !== expected_at_edge) begin
        fail($sformatf("STATUS read %h, bit 10 expected %b", value, expected_at_edge));
      end
      if (value[9] === 1'b0) begin
        maybe_pending = 1'b0;
      end
    end else if (address == 'h2C && value !== IDENT_VALUE) begin
      fail($sformatf("IDENT read %h", value));
    end
  endtask

  task automatic check_write(input int address, input logic [31:0] data, input logic [1:0] expected,
                             input string label);
    logic [1:0] answer_kind;

    host_write(address, data, answer_kind);
    if (write_lost || answer_kind !== expected) begin
      fail($sformatf("%s: write to 0x%02h answered %0d, expected %0d", label, address, answer_kind, expected));
    end
  endtask

  task automatic check_read(input int address, input logic [31:0] expected, input string label);
    logic [31:0] value;
    bit          lost;

    host_read(address, value, lost);
    if (lost || value !== expected) begin
      fail($sformatf("%s: read of 0x%02h gave %h, expected %h", label, address, value, expected));
    end
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic core_idle(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // Time for a level to cross either way and be seen in the ring
  task automatic settle();
    ring_idle(4);
    core_idle(4);
    ring_idle(4);
  endtask

  // --------------------------------------------------------------------------
  // Host sequences
  // --------------------------------------------------------------------------

  localparam int POLL_LIMIT = 400;

  task automatic write_all_staging();
    logic [31:0] data;

    for (int address = 0; address <= STAGING_TOP; address++) begin
      data = $urandom();
      check_write(address, data, width_refused(address, data) ? ERROR : RESPONSE, "staging write");
    end
  endtask

  task automatic read_all_staging();
    logic [31:0] value;
    bit          lost;

    for (int address = 0; address <= STAGING_TOP; address++) begin
      host_read(address, value, lost);
    end
  endtask

  task automatic wait_not_pending(input string label);
    logic [31:0] value;
    bit          lost;

    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      host_read('h2A, value, lost);
      if (!lost && value[0] === 1'b0) begin
        return;
      end
      ring_idle(2);
    end
    fail($sformatf("%s: commit still pending after %0d polls", label, POLL_LIMIT));
  endtask

  task automatic commit_and_wait(input string label);
    check_write('h2A, 32'd1, RESPONSE, label);
    wait_not_pending(label);
    settle();
    check_read('h2B, {21'd0, ring_reset_expected, 1'b0, 1'b1, 4'd0, status_sticky}, {label, ", STATUS"});
    if (config_valid !== 1'b1 || active_bits !== staging_bits) begin
      fail($sformatf("%s: configuration not applied", label));
    end
  endtask

  task automatic wait_clear_done(input string label);
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      if (!clear_request && !clear_echo) begin
        return;
      end
      ring_idle(1);
    end
    fail($sformatf("%s: status clear did not finish", label));
  endtask

  // Asserts a reset a random fraction of a period after an edge of its own
  // clock, never on an edge
  task automatic assert_ring_reset();
    @(posedge ring_clk);
    repeat ($urandom_range(1, 98)) #0.1;
    #0.05;
    ring_reset_raw = 1'b0;
  endtask

  task automatic assert_core_reset();
    @(posedge core_clk);
    repeat ($urandom_range(1, CORE_PERIOD_PS / 10 - 1)) #0.01;
    #0.005;
    core_reset_raw = 1'b0;
  endtask

  // A ring reset must outlast the core's reply to the dropped request, or
  // a slow core can still hold its acknowledge when the ring comes out.
  function automatic int ring_reset_cycles();
    return 2 + (4 * CORE_PERIOD_PS) / 10000 + $urandom_range(0, 3);
  endfunction

  task automatic release_ring_reset(input int cycles);
    repeat (cycles) @(posedge ring_clk);
    #3;
    ring_reset_raw = 1'b1;
  endtask

  task automatic release_core_reset(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #0.003;
    core_reset_raw = 1'b1;
  endtask

  // Sends a request in the first cycle in which the ring reset is released
  task automatic first_ring_access(input logic [1:0] kind, input int address, input logic [31:0] data,
                                   output packet_t answer);
    while (!ring_rst_n) begin
      @(negedge ring_clk);
    end
    packet_in.valid = 1'b1;
    packet_in.kind  = kind;
    packet_in.hop   = 3'd0;
    packet_in.addr  = 6'(address);
    packet_in.data  = data;
    @(posedge ring_clk);
    #1;
    answer = packet_out;
    @(negedge ring_clk);
    packet_in = '0;
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  int lost_commits    = 0;
  int repeated_copies = 0;
  int taken_in_reset  = 0;
  int cancelled       = 0;

  task automatic test_power_up();
    packet_t answer;

    fork
      release_ring_reset($urandom_range(3, 12));
      release_core_reset($urandom_range(3, 20));
    join
    core_idle(3);

    if ($isunknown({ring_out_valid, ring_out_kind, ring_out_hop, ring_out_addr, ring_out_data, commit_request,
                    clear_request})) begin
      fail("ring outputs unknown after reset");
    end
    if ($isunknown({commit_acknowledge, clear_echo, status_sticky, config_valid, commit_waiting})) begin
      fail("core outputs unknown after reset");
    end

    settle();
    check_read('h2B, 32'h0000_0400, "STATUS after power-up");
    check_read('h2A, 32'd0, "COMMIT after power-up");
    check_read('h2C, IDENT_VALUE, "IDENT after power-up");

    // First cycle after a ring reset, a read and then a write
    assert_ring_reset();
    release_ring_reset(ring_reset_cycles());
    first_ring_access(READ, 'h2C, 32'd0, answer);
    if (answer !== {1'b1, RESPONSE, 3'd0, 6'h2C, IDENT_VALUE}) begin
      fail($sformatf("read in the first cycle after a ring reset: %h", answer));
    end
    assert_ring_reset();
    release_ring_reset(ring_reset_cycles());
    first_ring_access(WRITE, 'h18, 32'h0055_AA55, answer);
    if (answer !== {1'b1, RESPONSE, 3'd0, 6'h18, 32'h0055_AA55} || staging_biases[0] !== 24'h55_AA55) begin
      fail($sformatf("write in the first cycle after a ring reset: %h", answer));
    end
  endtask

  task automatic test_commit();
    logic [CONFIG_BITS-1:0] committed;

    write_all_staging();
    read_all_staging();
    random_load = 1'b1;
    commit_and_wait("first commit");
    committed = active_bits;

    // Refusals while pending
    load_allowed = 1'b0;
    random_load  = 1'b0;
    check_write('h2A, 32'd1, RESPONSE, "commit");
    check_write('h05, 32'h1234_5678, ERROR, "weight while pending");
    check_write('h1C, 32'h1234_5678, ERROR, "bias while pending");
    check_write('h24, 32'h1234_5678, ERROR, "scale while pending");
    check_write('h28, 32'h1234_5678, ERROR, "mode while pending");
    check_write('h29, 32'h1234_5678, ERROR, "geometry while pending");
    check_write('h2A, 32'd1, ERROR, "commit while pending");
    check_write('h2A, 32'd0, ERROR, "commit with bit 0 clear while pending");
    check_write('h2C, 32'd0, ERROR, "IDENT");
    check_read('h2A, 32'd1, "COMMIT while pending");
    check_read('h2B, {21'd0, ring_reset_expected, 1'b1, 1'b1, 4'd0, status_sticky}, "STATUS while pending");
    read_all_staging();

    // No copy while the sequencer holds the load off
    ring_idle(40);
    if (!commit_waiting || active_bits !== committed) begin
      fail("commit taken or not waiting while loads are held off");
    end
    check_read('h2A, 32'd1, "COMMIT while loads are held off");
    core_idle(5);
    load_allowed = 1'b1;
    wait_not_pending("held commit");
    if (commit_waiting || config_valid !== 1'b1 || active_bits !== staging_bits) begin
      fail("held commit not applied");
    end
    read_all_staging();
    check_write('h2A, 32'h0000_0002, RESPONSE, "commit with bit 0 clear");
    check_read('h2A, 32'd0, "COMMIT after a write with bit 0 clear");
    random_load = 1'b1;
  endtask

  // A commit after a refused GEOMETRY write keeps the last legal width
  task automatic test_width_limit();
    logic [31:0] legal;
    logic [31:0] beyond;

    legal = {16'($urandom()), 7'h00, 9'($urandom_range(0, MAX_WIDTH - 1))};
    check_write('h29, legal, RESPONSE, "legal GEOMETRY");
    commit_and_wait("commit of a legal width");

    beyond      = $urandom();
    beyond[8:0] = 9'($urandom_range(MAX_WIDTH, 511));
    check_write('h29, beyond, ERROR, "GEOMETRY beyond the widest row");
    check_read('h29, legal, "GEOMETRY after a refused write");
    check_write('h28, $urandom(), RESPONSE, "MODE");
    commit_and_wait("commit after a refused GEOMETRY write");
    if (active_last_column !== COLUMN_BITS'(legal[8:0]) || active_last_row !== legal[31:16]) begin
      fail($sformatf("active geometry %h %h after a refused write of %h, legal %h", active_last_row,
                     active_last_column, beyond, legal));
    end
  endtask

  task automatic test_status();
    logic [31:0] value;
    bit          lost;

    // Each event alone, then its clear
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      manual_events[bit_index] = 1'b1;
      settle();
      check_read('h2B, {21'd0, ring_reset_expected, 1'b0, config_valid, 4'd0, 4'd1 << bit_index},
                 "STATUS after one event");
      check_write('h2B, 32'd0, RESPONSE, "STATUS clear");
      check_write('h2B, 32'd0, RESPONSE, "STATUS write while clearing");
      wait_clear_done("clear");
      settle();
      check_read('h2B, {21'd0, 1'b0, 1'b0, config_valid, 8'd0}, "STATUS after the clear");
    end

    // An event on the clear edge survives the clear
    for (int round = 0; round < 8; round++) begin
      manual_events = 4'b1111;
      settle();
      inject_events = 4'd1 << (round % 4);
      check_write('h2B, 32'hFFFF_FFFF, RESPONSE, "STATUS clear");
      wait_clear_done("clear against an event");
      if (inject_events != 4'd0) begin
        fail("event was not placed on the clear edge");
      end
      settle();
      check_read('h2B, {21'd0, 1'b0, 1'b0, config_valid, 4'd0, 4'd1 << (round % 4)}, "event on the clear edge");
      check_write('h2B, 32'd0, RESPONSE, "STATUS clear");
      wait_clear_done("final clear");
    end

    // An event in the first core cycle after a core reset
    assert_core_reset();
    release_core_reset($urandom_range(2, 6));
    while (!core_rst_n) begin
      @(posedge core_clk);
      #0.005;
    end
    manual_events[2] = 1'b1;
    @(posedge core_clk);
    @(posedge core_clk);
    #0.005;
    if (status_sticky !== 4'b0100) begin
      fail($sformatf("event in the first cycle after a core reset: sticky %b", status_sticky));
    end
    settle();
    host_read('h2B, value, lost);
    if (lost || value[3:0] !== 4'b0100 || value[8] !== 1'b0) begin
      fail($sformatf("STATUS %h after an event following a core reset", value));
    end
    check_write('h2B, 32'd0, RESPONSE, "STATUS clear");
    wait_clear_done("clear after core reset");
    commit_and_wait("commit after core reset");
  endtask

  // A commit that the core has not copied survives a core reset
  task automatic test_commit_across_core_reset();
    random_load  = 1'b0;
    load_allowed = 1'b0;
    write_all_staging();
    check_write('h2A, 32'd1, RESPONSE, "commit before a core reset");
    ring_idle(3);
    assert_core_reset();
    ring_idle($urandom_range(1, 5));
    release_core_reset($urandom_range(2, 8));
    ring_idle(5);
    check_read('h2A, 32'd1, "COMMIT pending through a core reset");
    if (config_valid !== 1'b0) begin
      fail("config_valid set after a core reset");
    end
    @(negedge core_clk);
    load_allowed = 1'b1;
    wait_not_pending("commit after a core reset");
    if (config_valid !== 1'b1 || active_bits !== staging_bits) begin
      fail("commit held across a core reset was not applied");
    end
    random_load = 1'b1;
  endtask

  // The ring has seen the acknowledge and dropped its request, and the core
  // is reset before it sees the request fall. The copy is lost.
  task automatic test_core_reset_after_copy();
    logic [31:0] value;
    bit          lost;

    write_all_staging();
    random_load  = 1'b0;
    load_allowed = 1'b1;
    fork
      check_write('h2A, 32'd1, RESPONSE, "commit");
      begin
        @(negedge commit_request);
        #0.05;
        if (commit_acknowledge !== 1'b1) begin
          fail("acknowledge already low when the request fell");
        end
        core_reset_raw = 1'b0;
        release_core_reset($urandom_range(2, 6));
      end
    join
    wait_not_pending("lost commit");
    settle();
    host_read('h2B, value, lost);
    if (lost || value[9:8] !== 2'b00 || config_valid !== 1'b0) begin
      fail($sformatf("lost commit: STATUS %h", value));
    end
    lost_commits++;
    commit_and_wait("commit again after a lost one");
    random_load = 1'b1;
  endtask

  // Core reset at a random time just after the copy
  task automatic test_core_reset_race(input int rounds);
    logic [31:0] value;
    bit          lost;

    for (int round = 0; round < rounds; round++) begin
      write_all_staging();
      random_load  = 1'b0;
      load_allowed = 1'b1;
      fork
        check_write('h2A, 32'd1, RESPONSE, "commit");
        begin
          @(posedge commit_acknowledge);
          repeat ($urandom_range(0, (3 * CORE_PERIOD_PS + 30000) / 100)) #0.1;
          #0.005;
          core_reset_raw = 1'b0;
          release_core_reset($urandom_range(2, 6));
        end
      join
      wait_not_pending("commit raced by a core reset");
      settle();
      host_read('h2B, value, lost);
      if (lost || value[8] !== config_valid || value[9] !== 1'b0) begin
        fail($sformatf("STATUS %h against config_valid %b", value, config_valid));
      end
      if (config_valid === 1'b1) begin
        repeated_copies++;
        if (active_bits !== staging_bits) begin
          fail("commit repeated after a core reset with other data");
        end
      end else begin
        lost_commits++;
        commit_and_wait("commit again after a core reset");
      end
    end
    random_load = 1'b1;
  endtask

  // Ring reset at a random time while a commit is pending
  task automatic test_ring_reset_race(input int rounds);
    packet_t    answer;
    int         copies_before;
    logic       valid_before;
    logic [1:0] answer_kind;

    for (int round = 0; round < rounds; round++) begin
      write_all_staging();
      read_all_staging();
      random_load   = 1'b1;
      valid_before  = config_valid;
      copies_before = copies;
      fork
        host_write('h2A, 32'd1, answer_kind);
        begin
          @(posedge commit_request);
          repeat ($urandom_range(0, (6 * CORE_PERIOD_PS) / 100 + 300)) #0.1;
          #0.05;
          ring_reset_raw = 1'b0;
        end
      join
      if (!write_lost && answer_kind !== RESPONSE) begin
        fail("commit refused");
      end
      while (ring_rst_n) begin
        @(negedge ring_clk);
      end
      release_ring_reset(ring_reset_cycles());
      first_ring_access(READ, 'h2A, 32'd0, answer);
      if (answer !== {1'b1, RESPONSE, 3'd0, 6'h2A, 32'd0}) begin
        fail($sformatf("COMMIT read in the first cycle after a ring reset: %h", answer));
      end
      maybe_pending = 1'b0;
      read_all_staging();
      settle();

      if (copies != copies_before) begin
        taken_in_reset++;
        if (config_valid !== 1'b1) begin
          fail("commit copied but config_valid low");
        end
      end else begin
        cancelled++;
        if (config_valid !== valid_before) begin
          fail("cancelled commit changed config_valid");
        end
      end
      commit_and_wait("commit after a ring reset");
    end
  endtask

  // Random traffic with each reset alone at random times
  task automatic test_random(input int operations);
    logic [31:0] value;
    logic [1:0]  answer_kind;
    bit          lost;
    bit          running;

    random_load = 1'b1;
    event_odds  = 50;
    running     = 1'b1;
    fork
      begin
        while (running) begin
          ring_idle($urandom_range(50, 400));
          if (!running) begin
            break;
          end
          if ($urandom_range(0, 1) == 0) begin
            assert_ring_reset();
            release_ring_reset(ring_reset_cycles());
          end else begin
            assert_core_reset();
            ring_idle($urandom_range(0, 4));
            release_core_reset($urandom_range(2, 12));
          end
        end
      end
      begin
        for (int operation = 0; operation < operations; operation++) begin
          case ($urandom_range(0, 9))
            0, 1, 2: host_write($urandom_range(0, STAGING_TOP), $urandom(), answer_kind);
            3, 4:    host_read($urandom_range(0, 'h2C), value, lost);
            5:       host_write('h2A, 32'd1, answer_kind);
            6:       host_write('h2B, 32'd0, answer_kind);
            7:       host_read('h2B, value, lost);
            8:       host_read('h2A, value, lost);
            default: ring_idle($urandom_range(1, 20));
          endcase
        end
        running = 1'b0;
      end
    join

    event_odds = 0;
    while (!ring_rst_n || !core_rst_n) begin
      ring_idle(1);
    end
    wait_not_pending("end of random traffic");
    read_all_staging();
    commit_and_wait("commit at the end of random traffic");
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int operations;
    int rounds;

    if (!$value$plusargs("operations=%d", operations)) begin
      operations = 3000;
    end
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 20;
    end
    $display("core period %0d ps, ring period 10000 ps", CORE_PERIOD_PS);

    test_power_up();
    test_commit();
    if (MAX_WIDTH < 512) begin
      test_width_limit();
    end
    test_status();
    test_commit_across_core_reset();
    test_core_reset_after_copy();
    test_core_reset_race(rounds);
    test_ring_reset_race(rounds);
    test_random(operations);

    $display("COUNT copies %0d lost %0d repeated %0d taken_in_ring_reset %0d cancelled %0d", copies,
             lost_commits, repeated_copies, taken_in_reset, cancelled);
    $display("COUNT injected %0d dropped %0d refused %0d refused_width %0d", injected, dropped, refused,
             refused_width);
    if (MAX_WIDTH < 512 && refused_width == 0) begin
      fail("no GEOMETRY write beyond the widest row");
    end
    if (errors == 0) begin
      $display("ring_config_tb: PASSED at a core period of %0d ps", CORE_PERIOD_PS);
    end else begin
      $display("ring_config_tb: FAILED at a core period of %0d ps, %0d errors", CORE_PERIOD_PS, errors);
      $fatal(1, "ring_config_tb failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $fatal(1, "ring_config_tb timed out");
  end

endmodule
