// ============================================================================
// ring_node_tb.sv
// Ring node packets, registers and handshakes against a model
// ============================================================================

`timescale 1ns / 1ps

module ring_node_tb;
  import dwc_pkg::*;

  localparam int  CONFIG_BITS = 970 + COLUMN_BITS;
  localparam real RING_HALF   = 5.0;

  // The derivative's part code and revision come from its bench defines
`ifdef BENCH_PART_CODE
  localparam logic [31:0] IDENT_VALUE = {16'h`BENCH_PART_CODE, 8'h`BENCH_REVISION, 8'(LANES)};
`else
  localparam logic [31:0] IDENT_VALUE = 32'hDC33_0400 | 32'(LANES);
`endif

  localparam logic [1:0] READ     = 2'd0;
  localparam logic [1:0] WRITE    = 2'd1;
  localparam logic [1:0] RESPONSE = 2'd2;
  localparam logic [1:0] ERROR    = 2'd3;

  typedef struct packed {
    logic        valid;
    logic [1:0]  kind;
    logic [2:0]  hop;
    logic [5:0]  addr;
    logic [31:0] data;
  } packet_t;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic                                ring_clk = 1'b0;
  logic                                rst_n    = 1'b0;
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

  logic                                commit_request;
  logic                                commit_acknowledge = 1'b0;
  logic                                clear_request;
  logic                                clear_echo         = 1'b0;
  logic [3:0]                          status_sticky      = 4'd0;
  logic                                config_valid       = 1'b0;

  ring_node u_dut (
    .ring_clk            (ring_clk),
    .rst_n               (rst_n),
    .port_rst_n          (rst_n),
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

  assign packet_out = {ring_out_valid, ring_out_kind, ring_out_hop, ring_out_addr, ring_out_data};

  always #(RING_HALF) ring_clk = ~ring_clk;

  initial begin
    packet_in = '0;
  end

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------

  logic [CHANNELS-1:0][8:0][7:0]       model_weights;
  logic [CHANNELS-1:0][BIAS_BITS-1:0]  model_biases;
  logic [CHANNELS-1:0][SCALE_BITS-1:0] model_scales;
  logic [CHANNELS-1:0][SHIFT_BITS-1:0] model_shifts;
  logic [7:0]                          model_zero_point;
  logic                                model_stride2;
  logic                                model_dilation2;
  logic [COLUMN_BITS-1:0]              model_last_column;
  logic [ROW_BITS-1:0]                 model_last_row;
  logic [15:0]                         model_activation;

  logic       model_commit_request = 1'b0;
  logic       model_ring_reset     = 1'b0;
  logic       model_clear_request  = 1'b0;
  logic [1:0] model_acknowledge    = 2'd0;
  logic [1:0] model_echo           = 2'd0;
  logic [1:0] model_config_valid   = 2'd0;
  logic [3:0] model_sticky [2];
  packet_t    model_out;

  initial begin
    model_out      = '0;
    model_sticky[0] = 4'd0;
    model_sticky[1] = 4'd0;
  end

  function automatic logic model_pending();
    return model_commit_request || model_acknowledge[1];
  endfunction

  function automatic logic [31:0] model_register(input int address);
    logic [31:0] value;
    int          channel;
    int          tap;

    value = '0;
    if (address < 24) begin
      channel = address / 3;
      for (int lane_byte = 0; lane_byte < 4; lane_byte++) begin
        tap = 4 * (address % 3) + lane_byte;
        if (tap < 9) begin
          value[8*lane_byte +: 8] = model_weights[channel][tap];
        end
      end
    end else if (address < 32) begin
      value[23:0] = model_biases[address - 24];
    end else if (address < 40) begin
      value[15:0]  = model_scales[address - 32];
      value[21:16] = model_shifts[address - 32];
    end else begin
      case (address)
        40: value = {16'd0, model_zero_point, 6'd0, model_dilation2, model_stride2};
        41: value = {model_last_row, 16'(model_last_column)};
        42: value = {31'd0, model_pending()};
        43: value = {21'd0, model_ring_reset, model_pending(), model_config_valid[1], 4'd0, model_sticky[1]};
        44: value = IDENT_VALUE;
        45: value = {16'd0, model_activation};
        default: value = '0;
      endcase
    end
    return value;
  endfunction

  // A last column beyond the widest row is refused like a read-only word
  function automatic logic width_refused(input int address, input logic [31:0] data);
    return address == 'h29 && int'(data[8:0]) >= MAX_WIDTH;
  endfunction

  function automatic logic model_refused(input int address, input logic [31:0] data);
    if (address == 'h2C || address > 'h2D || width_refused(address, data)) begin
      return 1'b1;
    end
    return model_pending() && (address <= 'h2A || address == 'h2D);
  endfunction

  always @(posedge ring_clk) begin
    packet_t answer;
    logic    accepted;
    int      address;

    if (!rst_n) begin
      // ACTIVATION takes its defaults once the request was low at the edge before
      if (!model_commit_request) begin
        model_activation <= 16'h7F80;
      end
      model_ring_reset     <= 1'b1;
      model_commit_request <= 1'b0;
      model_clear_request  <= 1'b0;
      model_acknowledge    <= 2'd0;
      model_echo           <= 2'd0;
      model_config_valid   <= 2'd0;
      model_sticky[0]      <= 4'd0;
      model_sticky[1]      <= 4'd0;
      model_out            <= '0;
    end else begin
      answer   = packet_in;
      accepted = 1'b0;
      address  = int'(packet_in.addr);

      if (packet_in.valid && (packet_in.kind == READ || packet_in.kind == WRITE)) begin
        if (packet_in.hop != 3'd0) begin
          answer.hop = packet_in.hop - 3'd1;
        end else if (packet_in.kind == READ) begin
          answer.kind = (address <= 'h2D) ? RESPONSE : ERROR;
          answer.data = model_register(address);
        end else if (model_refused(address, packet_in.data)) begin
          answer.kind = ERROR;
          answer.data = '0;
        end else begin
          answer.kind = RESPONSE;
          accepted    = 1'b1;
        end
      end

      model_out.valid <= packet_in.valid;
      if (packet_in.valid) begin
        model_out <= answer;
      end

      if (accepted && address < 24) begin
        for (int lane_byte = 0; lane_byte < 4; lane_byte++) begin
          if (4 * (address % 3) + lane_byte < 9) begin
            model_weights[address / 3][4 * (address % 3) + lane_byte] <= packet_in.data[8*lane_byte +: 8];
          end
        end
      end else if (accepted && address < 32) begin
        model_biases[address - 24] <= packet_in.data[23:0];
      end else if (accepted && address < 40) begin
        model_scales[address - 32] <= packet_in.data[15:0];
        model_shifts[address - 32] <= packet_in.data[21:16];
      end else if (accepted && address == 40) begin
        model_stride2    <= packet_in.data[0];
        model_dilation2  <= packet_in.data[1];
        model_zero_point <= packet_in.data[15:8];
      end else if (accepted && address == 41) begin
        model_last_column <= packet_in.data[COLUMN_BITS-1:0];
        model_last_row    <= packet_in.data[31:16];
      end else if (accepted && address == 45) begin
        model_activation <= packet_in.data[15:0];
      end

      if (accepted && address == 43) begin
        model_ring_reset <= 1'b0;
      end

      if (accepted && address == 42 && packet_in.data[0]) begin
        model_commit_request <= 1'b1;
      end else if (model_acknowledge[1]) begin
        model_commit_request <= 1'b0;
      end

      if (accepted && address == 43 && !model_clear_request && !model_echo[1]) begin
        model_clear_request <= 1'b1;
      end else if (model_echo[1]) begin
        model_clear_request <= 1'b0;
      end

      model_acknowledge  <= {model_acknowledge[0], commit_acknowledge};
      model_echo         <= {model_echo[0], clear_echo};
      model_config_valid <= {model_config_valid[0], config_valid};
      model_sticky[0]    <= status_sticky;
      model_sticky[1]    <= model_sticky[0];
    end
  end

  // --------------------------------------------------------------------------
  // Checks against the model
  // --------------------------------------------------------------------------

  int  errors        = 0;
  int  checked       = 0;
  bit  staging_known = 1'b0;

  logic [CONFIG_BITS-1:0] staging_bits;
  logic [CONFIG_BITS-1:0] model_bits;

  assign staging_bits = {staging_weights, staging_biases, staging_scales, staging_shifts, staging_zero_point,
                         staging_stride2, staging_dilation2, staging_last_column, staging_last_row};
  assign model_bits   = {model_weights, model_biases, model_scales, model_shifts, model_zero_point,
                         model_stride2, model_dilation2, model_last_column, model_last_row};

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ns: %s", $realtime, message);
  endtask

  always @(posedge ring_clk) begin
    packet_t expected;

    #1;
    checked++;
    expected = model_out;
    expected.valid = model_out.valid && rst_n;

    if (packet_out.valid !== expected.valid) begin
      fail($sformatf("ring_out_valid %b, model %b (rst_n %b)", packet_out.valid, expected.valid, rst_n));
    end else if (expected.valid && packet_out !== expected) begin
      fail($sformatf("packet out %h, model %h", packet_out, expected));
    end

    if (commit_request !== model_commit_request || clear_request !== model_clear_request) begin
      fail($sformatf("requests commit %b clear %b, model %b %b", commit_request, clear_request,
                     model_commit_request, model_clear_request));
    end

    if (staging_known && staging_bits !== model_bits) begin
      fail("staging registers differ from the model");
    end
    if (!$isunknown(model_activation) && staging_activation !== model_activation) begin
      fail($sformatf("staging ACTIVATION %h, model %h", staging_activation, model_activation));
    end
  end

  // --------------------------------------------------------------------------
  // Packet tasks
  // --------------------------------------------------------------------------

  function automatic packet_t make(input logic [1:0] kind, input int hop, input int addr, input logic [31:0] data);
    packet_t packet;

    packet.valid = 1'b1;
    packet.kind  = kind;
    packet.hop   = 3'(hop);
    packet.addr  = 6'(addr);
    packet.data  = data;
    return packet;
  endfunction

  // Drives one packet for one cycle and returns what leaves the node
  task automatic exchange(input packet_t packet, output packet_t answer);
    @(negedge ring_clk);
    packet_in = packet;
    @(posedge ring_clk);
    #1;
    answer = packet_out;
    @(negedge ring_clk);
    packet_in = '0;
  endtask

  task automatic expect_answer(input packet_t packet, input logic [1:0] kind, input logic [31:0] data,
                               input string label);
    packet_t answer;

    exchange(packet, answer);
    if (!answer.valid || answer.kind !== kind || answer.hop !== 3'd0 || answer.addr !== packet.addr ||
        answer.data !== data) begin
      fail($sformatf("%s: answer %h, expected kind %0d data %h", label, answer, kind, data));
    end
  endtask

  task automatic write_ok(input int addr, input logic [31:0] data);
    expect_answer(make(WRITE, 0, addr, data), RESPONSE, data, $sformatf("write 0x%02h", addr));
  endtask

  task automatic write_refused(input int addr, input logic [31:0] data);
    expect_answer(make(WRITE, 0, addr, data), ERROR, 32'd0, $sformatf("refused write 0x%02h", addr));
  endtask

  task automatic read_expect(input int addr, input logic [31:0] data);
    expect_answer(make(READ, 0, addr, 32'hFFFF_FFFF), RESPONSE, data, $sformatf("read 0x%02h", addr));
  endtask

  task automatic expect_ring_reset_bit(input logic expected, input string label);
    packet_t answer;

    exchange(make(READ, 0, 'h2B, 32'hFFFF_FFFF), answer);
    if (!answer.valid || answer.kind !== RESPONSE || answer.data[10] !== expected) begin
      fail($sformatf("%s: STATUS answer %h, bit 10 expected %b", label, answer, expected));
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // --------------------------------------------------------------------------
  // Register layout
  // --------------------------------------------------------------------------

  task automatic test_layout();
    logic [31:0]     value;
    logic [8:0][7:0] taps;

    // Every register once with a distinct pattern
    for (int address = 0; address < 'h2A; address++) begin
      value = $urandom();
      if (width_refused(address, value)) begin
        write_refused(address, value);
      end else begin
        write_ok(address, value);
      end
    end
    staging_known = 1'b1;

    for (int channel = 0; channel < CHANNELS; channel++) begin
      write_ok(3 * channel,     32'h4433_2211 + 32'(channel));
      write_ok(3 * channel + 1, 32'h8877_6655);
      write_ok(3 * channel + 2, 32'hAABB_CC99);
      write_ok('h18 + channel,  32'hFF87_6540 + 32'(channel));
      write_ok('h20 + channel,  32'hFFEA_1230 + 32'(channel));
    end
    write_ok('h28, 32'hFFFF_A5FF);
    write_ok('h29, {16'hBEEF, 7'h7F, 9'(MAX_WIDTH - 1)});

    for (int channel = 0; channel < CHANNELS; channel++) begin
      taps = {8'h99, 8'h88, 8'h77, 8'h66, 8'h55, 8'h44, 8'h33, 8'h22, 8'h11 + 8'(channel)};
      if (staging_weights[channel] !== taps) begin
        fail($sformatf("weights of channel %0d: %h", channel, staging_weights[channel]));
      end
      if (staging_biases[channel] !== 24'h87_6540 + 24'(channel)) begin
        fail($sformatf("bias of channel %0d: %h", channel, staging_biases[channel]));
      end
      if (staging_scales[channel] !== 16'h1230 + 16'(channel) || staging_shifts[channel] !== 6'h2A) begin
        fail($sformatf("scale of channel %0d: %h shift %h", channel, staging_scales[channel],
                       staging_shifts[channel]));
      end
      read_expect(3 * channel,     32'h4433_2211 + 32'(channel));
      read_expect(3 * channel + 1, 32'h8877_6655);
      read_expect(3 * channel + 2, 32'h0000_0099);
      read_expect('h18 + channel,  32'h0087_6540 + 32'(channel));
      read_expect('h20 + channel,  32'h002A_1230 + 32'(channel));
    end

    if (staging_stride2 !== 1'b1 || staging_dilation2 !== 1'b1 || staging_zero_point !== 8'hA5) begin
      fail("MODE fields");
    end
    if (staging_last_column !== COLUMN_BITS'(MAX_WIDTH - 1) || staging_last_row !== 16'hBEEF) begin
      fail("GEOMETRY fields");
    end
    read_expect('h28, 32'h0000_A503);
    read_expect('h29, {16'hBEEF, 7'h00, 9'(MAX_WIDTH - 1)});

    write_ok('h28, 32'h0000_8001);
    write_ok('h29, 32'h0000_0000);
    if (staging_stride2 !== 1'b1 || staging_dilation2 !== 1'b0 || staging_zero_point !== 8'h80) begin
      fail("MODE fields, second value");
    end
    if (staging_last_column !== '0 || staging_last_row !== 16'd0) begin
      fail("GEOMETRY fields, second value");
    end
    read_expect('h28, 32'h0000_8001);
    read_expect('h29, 32'h0000_0000);

    // ACTIVATION from its defaults
    read_expect('h2D, 32'h0000_7F80);
    write_ok('h2D, 32'hFFFF_EC14);
    if (staging_activation !== 16'hEC14) begin
      fail($sformatf("ACTIVATION field %h", staging_activation));
    end
    read_expect('h2D, 32'h0000_EC14);

    // Identification, read-only and unmapped words
    read_expect('h2C, IDENT_VALUE);
    write_refused('h2C, 32'h1234_5678);
    read_expect('h2C, IDENT_VALUE);
    for (int address = 'h2E; address < 64; address++) begin
      expect_answer(make(READ, 0, address, 32'hFFFF_FFFF), ERROR, 32'd0, "unmapped read");
      write_refused(address, 32'hFFFF_FFFF);
    end
    read_expect('h2A, 32'd0);
    read_expect('h2B, 32'h0000_0400);
  endtask

  // --------------------------------------------------------------------------
  // Last columns beyond the widest row
  // --------------------------------------------------------------------------

  // Refused with ERROR and the register kept, at hop 0 alone. The top bits
  // of the field read zero.
  task automatic test_width_limit();
    logic [31:0] kept;
    logic [31:0] refused;
    packet_t     packet;
    packet_t     answer;
    int          columns [$];

    kept = {16'h5A3C, 7'h00, 9'(MAX_WIDTH - 1)};
    write_ok('h29, kept | 32'h0000_FE00);
    read_expect('h29, kept);
    columns = {MAX_WIDTH, MAX_WIDTH + 1, 511};
    repeat (8) columns.push_back($urandom_range(MAX_WIDTH, 511));
    foreach (columns[index]) begin
      refused      = $urandom();
      refused[8:0] = 9'(columns[index]);
      write_refused('h29, refused);
      read_expect('h29, kept);
      if (staging_last_column !== COLUMN_BITS'(MAX_WIDTH - 1) || staging_last_row !== 16'h5A3C) begin
        fail($sformatf("refused GEOMETRY write of %h changed the staging register", refused));
      end

      packet = make(WRITE, 1 + index % 7, 'h29, refused);
      exchange(packet, answer);
      packet.hop = packet.hop - 3'd1;
      if (answer !== packet) begin
        fail($sformatf("GEOMETRY write for another node forwarded as %h", answer));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Hop counts and packet kinds
  // --------------------------------------------------------------------------

  task automatic test_hops();
    packet_t packet;
    packet_t answer;
    logic [CONFIG_BITS-1:0] previous_bits;

    for (int kind = 0; kind < 4; kind++) begin
      for (int hop = 0; hop < 8; hop++) begin
        previous_bits = staging_bits;
        packet = make(2'(kind), hop, 3 * (hop % 8), $urandom());
        exchange(packet, answer);

        if (kind >= 2 || hop > 0) begin
          packet.hop = (kind < 2) ? 3'(hop - 1) : 3'(hop);
          if (answer !== packet) begin
            fail($sformatf("kind %0d hop %0d: out %h, expected %h", kind, hop, answer, packet));
          end
          if (staging_bits !== previous_bits) begin
            fail($sformatf("kind %0d hop %0d changed a staging register", kind, hop));
          end
        end else if (!answer.valid || answer.kind !== RESPONSE || answer.hop !== 3'd0) begin
          fail($sformatf("kind %0d hop 0 not consumed: %h", kind, answer));
        end
      end
    end

    // A WRITE at hop 0 that is not valid must not write
    previous_bits = staging_bits;
    packet = make(WRITE, 0, 5, ~model_register(5));
    packet.valid = 1'b0;
    exchange(packet, answer);
    if (answer.valid !== 1'b0 || staging_bits !== previous_bits) begin
      fail("invalid write packet had an effect");
    end

    // Back to back, one packet each cycle
    for (int index = 0; index < 64; index++) begin
      @(negedge ring_clk);
      packet_in = make(2'($urandom_range(0, 3)), $urandom_range(0, 2), $urandom_range(0, 'h29), $urandom());
    end
    @(negedge ring_clk);
    packet_in = '0;
  endtask

  // --------------------------------------------------------------------------
  // Commit handshake and refusals
  // --------------------------------------------------------------------------

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
    #1;
  endtask

  task automatic test_commit();
    logic [31:0] old_bias;

    old_bias = model_register('h18);

    write_ok('h2A, 32'hFFFF_FFFE);
    if (commit_request !== 1'b0) begin
      fail("COMMIT with bit 0 clear raised the request");
    end
    write_ok('h2A, 32'h0000_0001);
    if (commit_request !== 1'b1) begin
      fail("COMMIT did not raise the request");
    end

    // Refused while pending, reads still answered
    write_refused('h18, ~old_bias);
    write_refused('h00, 32'h0);
    write_refused('h29, 32'h0);
    write_refused('h2A, 32'h1);
    write_refused('h2A, 32'h0);
    write_refused('h2D, 32'h0);
    read_expect('h18, old_bias);
    read_expect('h2A, 32'd1);
    read_expect('h2B, 32'h0000_0600);
    write_ok('h2B, 32'd0);
    read_expect('h2B, 32'h0000_0200);

    // Acknowledge clears the request, pending holds until it falls
    @(negedge ring_clk);
    commit_acknowledge = 1'b1;
    wait_ring(3);
    if (commit_request !== 1'b0) begin
      fail("request did not fall on the acknowledge");
    end
    write_refused('h18, ~old_bias);
    read_expect('h2A, 32'd1);

    @(negedge ring_clk);
    commit_acknowledge = 1'b0;
    write_refused('h19, 32'h0);
    read_expect('h2A, 32'd0);
    write_ok('h18, ~old_bias);
    read_expect('h18, {8'd0, ~old_bias[23:0]});

    // Status clear handshake, with the request raised above still open
    write_ok('h2B, 32'd0);
    if (clear_request !== 1'b1) begin
      fail("clear request lost");
    end

    @(negedge ring_clk);
    status_sticky = 4'b1010;
    config_valid  = 1'b1;
    idle(3);
    read_expect('h2B, 32'h0000_010A);

    @(negedge ring_clk);
    clear_echo = 1'b1;
    wait_ring(3);
    if (clear_request !== 1'b0) begin
      fail("clear request did not fall on the echo");
    end

    // A write while the echo is still high has no effect
    write_ok('h2B, 32'd0);
    if (clear_request !== 1'b0) begin
      fail("STATUS write during the echo raised the clear request");
    end

    @(negedge ring_clk);
    clear_echo    = 1'b0;
    status_sticky = 4'b0000;
    idle(3);
    read_expect('h2B, 32'h0000_0100);
    write_ok('h2B, 32'hFFFF_FFFF);
    if (clear_request !== 1'b1) begin
      fail("STATUS write after the echo fell did not raise the clear request");
    end

    @(negedge ring_clk);
    clear_echo = 1'b1;
    wait_ring(3);
    @(negedge ring_clk);
    clear_echo = 1'b0;
    idle(3);
  endtask

  // --------------------------------------------------------------------------
  // Ring reset
  // --------------------------------------------------------------------------

  bit resetting = 1'b0;

  // Asserts the reset at a random point of the cycle and releases it just
  // after a rising edge, as the reset synchronizer does.
  task automatic pulse_reset(input int cycles);
    resetting = 1'b1;
    #0.05;
    repeat ($urandom_range(0, 49)) #0.1;
    if ($urandom_range(0, 1) == 1) begin
      #5;
    end
    rst_n = 1'b0;
    #0.01;
    if (ring_out_valid !== 1'b0) begin
      fail("ring_out_valid high while the reset is asserted");
    end
    repeat (cycles) @(posedge ring_clk);
    #0.1;
    rst_n     = 1'b1;
    resetting = 1'b0;
  endtask

  task automatic test_reset();
    logic [CONFIG_BITS-1:0] previous_bits;
    packet_t                answer;

    // Reset with a packet in the stage and a commit pending, then a packet
    // in the first cycle after the reset
    write_ok('h2A, 32'd1);
    @(negedge ring_clk);
    packet_in = make(READ, 0, 'h2C, 32'd0);
    previous_bits    = staging_bits;
    fork
      pulse_reset(3);
      begin
        wait (!rst_n);
        while (!rst_n) begin
          packet_in = make(2'($urandom_range(0, 1)), 0, $urandom_range(0, 'h2B), $urandom());
          @(negedge ring_clk);
        end
        packet_in = make(READ, 0, 'h2C, 32'd0);
        @(posedge ring_clk);
        #1;
        answer = packet_out;
        @(negedge ring_clk);
        packet_in = '0;
      end
    join

    if (answer !== make(RESPONSE, 0, 'h2C, IDENT_VALUE)) begin
      fail($sformatf("first packet after reset: %h", answer));
    end
    if (staging_bits !== previous_bits) begin
      fail("ring reset changed a staging register");
    end
    if (commit_request !== 1'b0) begin
      fail("ring reset left the commit request");
    end
    write_ok('h18, 32'h0012_3456);

    // An old acknowledge is seen again once the synchronizer leaves reset
    @(negedge ring_clk);
    commit_acknowledge = 1'b1;
    pulse_reset(2);
    read_expect('h2A, 32'd0);
    idle(2);
    read_expect('h2A, 32'd1);
    write_refused('h18, 32'd0);
    @(negedge ring_clk);
    commit_acknowledge = 1'b0;
    idle(3);
    read_expect('h2A, 32'd0);

    // Bit 10 from the first packet after a reset, cleared by any STATUS write
    pulse_reset(1);
    expect_ring_reset_bit(1'b1, "first read after a ring reset");
    write_ok('h2B, 32'h0000_0000);
    expect_ring_reset_bit(1'b0, "read after a STATUS write");

    // Also by a write while an old echo holds a clear running
    @(negedge ring_clk);
    clear_echo = 1'b1;
    pulse_reset(2);
    idle(3);
    expect_ring_reset_bit(1'b1, "read after a ring reset with the echo high");
    write_ok('h2B, 32'h0000_0000);
    if (clear_request !== 1'b0) begin
      fail("STATUS write during a running clear raised the clear request");
    end
    expect_ring_reset_bit(1'b0, "read after a STATUS write during a running clear");
    @(negedge ring_clk);
    clear_echo = 1'b0;
    idle(3);
  endtask

  // --------------------------------------------------------------------------
  // Random traffic with a core that answers at random
  // --------------------------------------------------------------------------

  bit random_core = 1'b0;

  always @(negedge ring_clk) begin
    if (random_core) begin
      if (commit_request && !commit_acknowledge && $urandom_range(0, 3) == 0) begin
        commit_acknowledge = 1'b1;
        config_valid       = 1'b1;
      end else if (!commit_request && commit_acknowledge && $urandom_range(0, 2) == 0) begin
        commit_acknowledge = 1'b0;
      end

      if (clear_request && !clear_echo && $urandom_range(0, 3) == 0) begin
        clear_echo    = 1'b1;
        status_sticky = 4'd0;
      end else if (!clear_request && clear_echo && $urandom_range(0, 2) == 0) begin
        clear_echo = 1'b0;
      end

      if ($urandom_range(0, 15) == 0) begin
        status_sticky[$urandom_range(0, 3)] = 1'b1;
      end
      if ($urandom_range(0, 63) == 0) begin
        config_valid = ~config_valid;
      end
    end
  end

  int count_kind [4];
  int count_refused_pending = 0;
  int count_refused_width   = 0;
  int count_forwarded       = 0;
  int count_commits         = 0;
  int count_clears          = 0;
  int count_resets          = 0;

  always @(posedge ring_clk) begin
    if (rst_n && packet_in.valid && packet_in.kind inside {READ, WRITE} && packet_in.hop != 3'd0) begin
      count_forwarded++;
    end
    if (rst_n && packet_in.valid && packet_in.kind == WRITE && packet_in.hop == 3'd0 &&
        model_pending() && packet_in.addr <= 6'h2A) begin
      count_refused_pending++;
    end
    if (random_core && rst_n && packet_in.valid && packet_in.kind == WRITE && packet_in.hop == 3'd0 &&
        width_refused(int'(packet_in.addr), packet_in.data)) begin
      count_refused_width++;
    end
    #1;
    if (ring_out_valid) begin
      count_kind[ring_out_kind]++;
    end
  end

  always @(posedge commit_request) begin
    count_commits++;
  end

  always @(posedge clear_request) begin
    count_clears++;
  end

  task automatic test_random(input int cycles);
    random_core = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge ring_clk);
      packet_in.valid = ($urandom_range(0, 3) != 0);
      packet_in.kind  = 2'($urandom_range(0, 3));
      packet_in.hop   = ($urandom_range(0, 1) == 0) ? 3'd0 : 3'($urandom_range(0, 7));
      packet_in.addr  = ($urandom_range(0, 7) == 0) ? 6'($urandom_range(0, 63)) : 6'($urandom_range('h18, 'h2B));
      packet_in.data  = $urandom();
      if ($urandom_range(0, 7) == 0) begin
        packet_in.addr = 6'h2A;
        packet_in.data[0] = 1'b1;
      end
      if (!resetting && $urandom_range(0, 499) == 0) begin
        count_resets++;
        fork
          pulse_reset($urandom_range(1, 4));
        join_none
      end
    end
    @(negedge ring_clk);
    packet_in   = '0;
    random_core = 1'b0;
    wait (rst_n);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    int cycles;

    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 20000;
    end
    foreach (count_kind[kind]) begin
      count_kind[kind] = 0;
    end

    repeat (3) @(posedge ring_clk);
    #0.1;
    rst_n = 1'b1;

    test_layout();
    if (MAX_WIDTH < 512) begin
      test_width_limit();
    end
    test_hops();
    test_commit();
    test_reset();
    test_random(cycles);
    idle(4);

    $display("COUNT responses %0d errors %0d reads %0d writes %0d", count_kind[RESPONSE], count_kind[ERROR],
             count_kind[READ], count_kind[WRITE]);
    $display("COUNT forwarded %0d refused_pending %0d refused_width %0d commits %0d clears %0d resets %0d",
             count_forwarded, count_refused_pending, count_refused_width, count_commits, count_clears,
             count_resets);
    if (count_refused_pending == 0 || count_commits < 10 || count_clears < 10 || count_resets == 0
        || (MAX_WIDTH < 512 && count_refused_width == 0)) begin
      fail("random traffic missed a case");
    end

    if (errors == 0) begin
      $display("ring_node_tb: PASSED, %0d cycles checked", checked);
    end else begin
      $display("ring_node_tb: FAILED, %0d errors in %0d cycles", errors, checked);
      $fatal(1, "ring_node_tb failed");
    end
    $finish;
  end

endmodule
