// ============================================================================
// scan_chains.v
// Two short scan chains on kit cells
// ============================================================================

module dwc_engine (core_clk,
    core_rst_n,
    ring_clk,
    ring_rst_n,
    scan_en,
    scan_mode,
    scan_in,
    scan_out);
 input core_clk;
 input core_rst_n;
 input ring_clk;
 input ring_rst_n;
 input scan_en;
 input scan_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire core_gated;
 wire core_head;
 wire core_link;
 wire core_q0;
 wire core_q1;
 wire core_q2;
 wire core_q3;
 wire ring_buffered;
 wire ring_d0;
 wire ring_q0;
 wire ring_q1;
 wire ring_q2;
 wire ring_q3;

 TAPCELL_ASAP7_75t_R tap_0 ();
 ICGx1_ASAP7_75t_R core_gate (.CLK(core_clk),
    .ENA(core_rst_n),
    .SE(scan_en),
    .GCLK(core_gated));
 BUFx2_ASAP7_75t_L core_in_buffer (.A(scan_in[0]),
    .Y(core_head));
 SDFHx1_ASAP7_75t_R core_flop_0 (.CLK(core_gated),
    .D(core_q0),
    .SE(scan_en),
    .SI(core_head),
    .QN(core_q0));
 SDFHx1_ASAP7_75t_L core_flop_1 (.CLK(core_gated),
    .D(core_q2),
    .SE(scan_en),
    .SI(core_q0),
    .QN(core_q1));
 INVx1_ASAP7_75t_SL core_link_inverter (.A(core_q1),
    .Y(core_link));
 SDFHx1_ASAP7_75t_SL core_flop_2 (.CLK(core_gated),
    .D(core_q1),
    .SE(scan_en),
    .SI(core_link),
    .QN(core_q2));
 SDFHx1_ASAP7_75t_R core_flop_3 (.CLK(core_gated),
    .D(core_q0),
    .SE(scan_en),
    .SI(core_q2),
    .QN(core_q3));
 BUFx2_ASAP7_75t_R core_out_buffer (.A(core_q3),
    .Y(scan_out[0]));

 BUFx4_ASAP7_75t_R ring_clock_buffer (.A(ring_clk),
    .Y(ring_buffered));
 NAND2xp5_ASAP7_75t_R ring_logic (.A(ring_q3),
    .B(ring_rst_n),
    .Y(ring_d0));
 SDFHx1_ASAP7_75t_R ring_flop_0 (.CLK(ring_buffered),
    .D(ring_d0),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(ring_q0));
 SDFHx1_ASAP7_75t_R ring_flop_1 (.CLK(ring_buffered),
    .D(ring_q2),
    .SE(scan_en),
    .SI(ring_q0),
    .QN(ring_q1));
 SDFHx1_ASAP7_75t_R ring_flop_2 (.CLK(ring_buffered),
    .D(ring_q0),
    .SE(scan_en),
    .SI(ring_q1),
    .QN(ring_q2));
 SDFHx1_ASAP7_75t_R ring_flop_3 (.CLK(ring_buffered),
    .D(ring_q1),
    .SE(scan_en),
    .SI(ring_q2),
    .QN(ring_q3));
 INVx1_ASAP7_75t_R ring_out_inverter (.A(ring_q3),
    .Y(scan_out[1]));
endmodule
