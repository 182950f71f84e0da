// ============================================================================
// stream_ingress.sv
// Input stream port register and ready
// ============================================================================

module stream_ingress
  import dwc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,

  input  logic [PIXEL_BITS-1:0] s_axis_tdata,
  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,
  input  logic                  s_axis_tuser,
  input  logic                  s_axis_tlast,

  input  logic                  ready_next,
  input  logic                  head_take,
  input  logic                  write_zero,

  output logic                  arrival,
  output logic                  arrival_first,
  output logic                  head_valid,
  output logic                  head_first,
  output logic                  head_last,
  output logic [PIXEL_BITS-1:0] write_data
);

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  logic port_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= ready_next;
    end
  end

  // The port reset asserts asynchronously, so the gate stops a handshake
  // before the synchronous reset reaches the ready register. It comes from a
  // synchronizer of its own at the port, off the core reset tree.
  assign s_axis_tready = port_ready && port_rst_n;

  // The core counts a beat by the ready register alone, so that the port
  // reset's asynchronous edge never reaches a flop. A beat counted in the
  // cycle or two before the core reset follows is dropped with the rest.
  assign arrival       = s_axis_tvalid && port_ready;
  assign arrival_first = s_axis_tuser;

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  logic [PIXEL_BITS-1:0] head_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_first <= 1'b0;
      head_last  <= 1'b0;
    end else begin
      head_valid <= arrival || (head_valid && !head_take);
      if (arrival) begin
        head_first <= s_axis_tuser;
        head_last  <= s_axis_tlast;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrival) begin
      head_data <= s_axis_tdata;
    end
  end

  // Zero pixels complete short rows and frames
  assign write_data = head_data & {PIXEL_BITS{!write_zero}};

endmodule
