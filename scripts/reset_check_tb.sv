// ============================================================================
// reset_check_tb.sv
// Four-state reset check of the engine's outputs
// ============================================================================

// The derivative's design file names its own top
`ifndef DWC_ENGINE_NAME
`define DWC_ENGINE_NAME dwc_engine
`endif

module reset_check_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_PERIOD = 0.943ns;
  localparam realtime RING_PERIOD = 10.0ns;
  localparam int      REPORT_LIMIT = 10;

  // ==========================================================================
  // Ports, held idle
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
  logic        m_axis_tready = 1'b1;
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
  // Clocks
  // ==========================================================================

  // The ring clock starts 3.1 ns late so that its edges never meet the
  // core clock's
  initial forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #3.1ns;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int core_edges_in_reset   = 0;
  int ring_edges_in_reset   = 0;
  int core_edges_running    = 0;
  int ring_edges_running    = 0;
  bit core_controls_checked = 1'b0;
  bit ring_controls_checked = 1'b0;
  bit all_outputs_checked   = 1'b0;
  int unknown_count         = 0;
  int sample_count          = 0;
  int unknown_at_start      = 0;

  task automatic report_unknown(string name, string value);
    unknown_count++;
    if (unknown_count <= REPORT_LIMIT) begin
      $display("RESET CHECK X %s = %s at %0.3f ns", name, value, $realtime);
    end
  endtask

  `define CHECK_KNOWN(signal) \
    if ($isunknown(signal)) report_unknown(`"signal`", $sformatf("%b", signal));

  task automatic check_outputs();
    sample_count++;
    if (!core_controls_checked && $isunknown({m_axis_tuser, m_axis_tlast})) begin
      unknown_at_start++;
    end
    if (core_controls_checked) begin
      `CHECK_KNOWN(s_axis_tready)
      `CHECK_KNOWN(m_axis_tvalid)
      `CHECK_KNOWN(m_axis_tuser)
      `CHECK_KNOWN(m_axis_tlast)
    end
    if (ring_controls_checked) begin
      `CHECK_KNOWN(ring_out_valid)
      `CHECK_KNOWN(ring_out_kind)
      `CHECK_KNOWN(ring_out_hop)
    end
    // The output data register is loaded only with a beat, so it holds X
    // until the first one, and tdata is judged only while tvalid is high.
    // scan_out is left out because in a stitched netlist it shows the last
    // flop of a chain, which may be a data flop without a reset.
    if (all_outputs_checked) begin
      if (m_axis_tvalid === 1'b1) begin
        `CHECK_KNOWN(m_axis_tdata)
      end
      `CHECK_KNOWN(ring_out_addr)
      `CHECK_KNOWN(ring_out_data)
    end
  endtask

  // Outputs are sampled 1 ps after every clock edge and reset change, since
  // nothing else moves them in a zero-delay run
  always @(core_clk or ring_clk or core_rst_n or ring_rst_n) begin
    #1ps;
    check_outputs();
  end

  // Control outputs are judged from the second edge of their clock with the
  // reset asserted, and from then on to the end
  always @(posedge core_clk) begin
    core_edges_running = core_rst_n ? core_edges_running + 1 : 0;
    if (!core_rst_n) begin
      core_edges_in_reset++;
    end
    if (!core_controls_checked && core_edges_in_reset == 2) begin
      core_controls_checked = 1'b1;
      $display("RESET CHECK core controls judged from %0.3f ns", $realtime);
    end
  end

  always @(posedge ring_clk) begin
    ring_edges_running = ring_rst_n ? ring_edges_running + 1 : 0;
    if (!ring_rst_n) begin
      ring_edges_in_reset++;
    end
    if (!ring_controls_checked && ring_edges_in_reset == 2) begin
      ring_controls_checked = 1'b1;
      $display("RESET CHECK ring controls judged from %0.3f ns", $realtime);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic wait_ring(int edges);
    repeat (edges) @(posedge ring_clk);
  endtask

  initial begin
    // Both resets asserted from an all-X start, ahead of the first edge
    #0.3ns;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ring(6);

    // Ring released first, then the core
    #1.7ns;
    ring_rst_n = 1'b1;
    wait_ring(2);
    #0.2ns;
    core_rst_n = 1'b1;

    // Every output once both domains have run eight edges
    wait (core_edges_running >= 8 && ring_edges_running >= 8);
    all_outputs_checked = 1'b1;
    $display("RESET CHECK all outputs judged from %0.3f ns", $realtime);
    wait_ring(10);

    // Each reset alone
    #4.1ns;
    core_rst_n = 1'b0;
    wait_ring(3);
    core_rst_n = 1'b1;
    wait_ring(10);
    #0.6ns;
    ring_rst_n = 1'b0;
    wait_ring(3);
    ring_rst_n = 1'b1;
    wait_ring(10);

    $display("RESET CHECK start unknown in %0d samples", unknown_at_start);
    if (!core_controls_checked || !ring_controls_checked || sample_count == 0) begin
      $display("RESET CHECK FAIL the checks never started");
    end else if (unknown_count != 0) begin
      $display("RESET CHECK FAIL %0d unknown samples", unknown_count);
    end else begin
      $display("RESET CHECK PASS %0d samples", sample_count);
    end
    $finish;
  end

endmodule
