// ============================================================================
// reset_engine.sv
// Engine ports on a few registers, for the reset check
// ============================================================================

module dwc_engine (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,

  input  logic        ring_in_valid,
  input  logic [1:0]  ring_in_kind,
  input  logic [2:0]  ring_in_hop,
  input  logic [5:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [1:0]  ring_out_kind,
  output logic [2:0]  ring_out_hop,
  output logic [5:0]  ring_out_addr,
  output logic [31:0] ring_out_data,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out
);

  logic ready;
  logic valid;
  logic packet_valid;

  // Core domain
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ready        <= 1'b0;
      valid        <= 1'b0;
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else begin
      ready <= s_axis_tvalid;
      valid <= valid && !m_axis_tready;
    end
  end

  always_ff @(posedge core_clk) begin
    if (valid) begin
      m_axis_tdata <= s_axis_tdata;
    end
  end

  assign s_axis_tready = ready && core_rst_n;
  assign m_axis_tvalid = valid && core_rst_n;

  // Ring domain
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      packet_valid  <= 1'b0;
      ring_out_kind <= '0;
      ring_out_hop  <= '0;
      ring_out_addr <= '0;
      ring_out_data <= '0;
    end else begin
      packet_valid  <= ring_in_valid;
      ring_out_kind <= ring_in_kind;
      ring_out_hop  <= ring_in_hop;
      ring_out_addr <= ring_in_addr;
      ring_out_data <= ring_in_data;
    end
  end

  assign ring_out_valid = packet_valid && ring_rst_n;
  assign scan_out       = '0;

endmodule
