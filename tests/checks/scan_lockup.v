// ============================================================================
// scan_lockup.v
// Scan chains with a lockup latch between domains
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
 wire core_link;
 wire core_q0;
 wire core_q1;
 wire core_q2;
 wire core_q3;
 wire core_q4;
 wire core_q5;
 wire lockup_q;
 wire ring_buffered;
 wire ring_d0;
 wire ring_q0;
 wire ring_q1;

 ICGx1_ASAP7_75t_R core_gate (.CLK(core_clk),
    .ENA(core_rst_n),
    .SE(scan_en),
    .GCLK(core_gated));
 SDFHx1_ASAP7_75t_R core_flop_0 (.CLK(core_gated),
    .D(core_q3),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(core_q0));
 SDFHx1_ASAP7_75t_R core_flop_1 (.CLK(core_gated),
    .D(core_q0),
    .SE(scan_en),
    .SI(core_q0),
    .QN(core_q1));
 INVx1_ASAP7_75t_R core_link_inverter (.A(core_q1),
    .Y(core_link));
 SDFHx1_ASAP7_75t_L core_flop_2 (.CLK(core_gated),
    .D(core_q1),
    .SE(scan_en),
    .SI(core_link),
    .QN(core_q2));
 SDFHx1_ASAP7_75t_R core_flop_3 (.CLK(core_gated),
    .D(core_q2),
    .SE(scan_en),
    .SI(core_q2),
    .QN(core_q3));
 BUFx2_ASAP7_75t_R core_out_buffer (.A(core_q3),
    .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R core_flop_4 (.CLK(core_gated),
    .D(ring_q1),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(core_q4));
 SDFHx1_ASAP7_75t_R core_flop_5 (.CLK(core_gated),
    .D(core_q4),
    .SE(scan_en),
    .SI(core_q4),
    .QN(core_q5));
 DLLx1_ASAP7_75t_R lockup_latch (.CLK(core_gated),
    .D(core_q5),
    .Q(lockup_q));

 BUFx4_ASAP7_75t_R ring_clock_buffer (.A(ring_clk),
    .Y(ring_buffered));
 NAND2xp5_ASAP7_75t_R ring_logic (.A(core_q5),
    .B(ring_rst_n),
    .Y(ring_d0));
 SDFHx1_ASAP7_75t_R ring_flop_0 (.CLK(ring_buffered),
    .D(ring_d0),
    .SE(scan_en),
    .SI(lockup_q),
    .QN(ring_q0));
 SDFHx1_ASAP7_75t_R ring_flop_1 (.CLK(ring_buffered),
    .D(ring_q0),
    .SE(scan_en),
    .SI(ring_q0),
    .QN(ring_q1));
 BUFx2_ASAP7_75t_R ring_out_buffer (.A(ring_q1),
    .Y(scan_out[1]));
endmodule
