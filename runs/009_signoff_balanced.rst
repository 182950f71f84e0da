.. ============================================================================
.. 009_signoff_balanced.rst
.. Whole sign-off with balanced chains and stages
.. ============================================================================

=========================================================
Run 009: whole sign-off with balanced chains and stages
=========================================================

1. Changes since run 007
========================

The 18 scan chains were 14.1% apart in run 007, because each chain stayed
in one clock domain. The stitch now takes the flops of both domains as
one sequence and cuts it into equal chains, and chain 14 passes from
``core_clk`` into ``ring_clk`` through the lockup latch
``scan_lockup_14_1`` (DLLx1, open while ``core_clk`` is low). Shift mode
drives both clocks from one 10 ns test clock and leaves ``scan_en`` free
under its port budget, so that the scan enable tree, the capture paths
and the crossing are timed. In functional mode the latch's path into
``ring_clk`` is bounded like the other crossings.

The repair now gives the four middle pipeline stages a period 60 ps
shorter than the clock (run 008), and a scan enable leaf drives at most 16
loads, since a leaf of 24 left a clock gate's test enable at 321.8 ps of
slew against 320 in a partial sign-off of the first layout. The bench
gained the synchronizer reset phase, and the hand-off views are committed
under views/ and compared by the sign-off.

2. Result
=========

``make signoff SIGNOFF_ARGS=--record THREADS=8`` on commit 368c359, with
the build folder holding the layout that the same flow had built, ran the
views, the sign-off command, the own checks and the path excerpts in 15 min
44 s. The sign-off command ended with::

    SIGNOFF PASS dwc_engine: 30 passed; not applicable: frozen, antenna,
    levels, record

and every own check passed. The main figures are given below beside
those of run 007.

==========================  =========================  =========================
Figure                      Run 007                    Run 009
==========================  =========================  =========================
Setup, func, SS / TT / FF   +56.0 / +203.9 / +277.6    +70.8 / +207.0 / +276.7
Hold, func, SS / TT / FF    +26.6 / +15.7 / +9.0       +19.6 / +14.9 / +9.3
Setup, shift, SS            +509.5                     +591.6
Hold, shift, FF             +9.0                       +9.3
Stage spread (flow SPEF)    121.6                      38.3
Scan chains                 304 to 347 (14.1%)         311 to 312 (0.3%)
Clock skew, latency         21.7 / 285 ps              25.5 / 303 ps
Port-register skew          11.3 ps                    13.6 ps
Clock slew                  30.6 ps                    29.3 ps
DRC, LVS, router            0, pass, 0                 0, pass, 0
Static IR drop              0.76%                      0.76% (5.34 mV, VSS)
Power, workload at TT       62.9 mW                    63.5 mW (SRAMs 45.1)
Placed cells                30,121                     31,045
Cell area                   4,749.6 um2                4,862.5 um2
SLVT share                  11.7%                      16.3%
Wire length                 296,733 um                 297,063 um
Mutants, all / control      86.7% / 100%               90.0% / 100%
Coverage, lines / branches  99.9% / 99.1%              99.9% / 99.1%
==========================  =========================  =========================

Slacks are in ps. The record's figures were renewed in runs/signoff.csv.

3. Worst paths
==============

``make path-excerpt`` timed the routed DEF on the sign-off's own
parasitics, one corner and mode a session. The worst setup path of each
stage and port group at SS in functional mode is given below.

==========  ============================================  ==============================================  ========  =====  ========
Group       Start                                         End                                             Logic     Wire   Slack
==========  ============================================  ==============================================  ========  =====  ========
win         ``u_sequencer.early_left[0]``                 ``g_lane[2]...win_taps[5]``                     671.7     7.9    +162.2
prod        ``u_config_active.active_weights[561]``       ``g_lane[3]...prod_products[126]``              729.5     3.7    +114.7
sum         ``g_lane[1]...prod_products[113]``            ``g_lane[1]...sum_value_copy[20]``              741.5     3.3    +116.4
rq1         ``u_config_active.active_scales[101]``        ``g_lane[2]...rq1_partial_sum[23]``             709.9     4.0    +118.5
rq2         ``g_lane[1]...rq1_partial_carry[19]``         ``g_lane[1]...rq2_value[1]``                    747.4     6.6    +117.7
out         ``m_axis_tready``                             ``u_output_buffer.out_head_first``              254.7     12.8   +151.4
s_axis in   ``s_axis_tvalid``                             ``u_stream_ingress.head_data[56]``              304.1     3.7    +93.9
s_axis out  ``u_input_port_reset.second_stage``           ``s_axis_tready``                               287.1     10.3   +244.6
m_axis in   ``m_axis_tready``                             ``u_sequencer.outstanding[2]``                  339.6     6.0    +73.8
m_axis out  ``u_output_buffer.out_head_data[39]``         ``m_axis_tdata[39]``                            326.8     20.4   +189.9
ring in     ``ring_in_valid``                             ``u_ring_node.ring_out_data[9]``                1462.3    132.9  +3785.0
ring out    ``u_ring_node.ring_out_addr[2]``              ``ring_out_addr[2]``                            231.5     9.6    +5233.7
all         ``u_sequencer.state[62]``                     ``u_sequencer.read_when_empty``                 800.7     4.7    +70.8
==========  ============================================  ==============================================  ========  =====  ========

Times are in ps, and the port paths include the port budget as logic. On
these parasitics the stage spread is 47.5 ps (prod +114.7 to win +162.2),
against 38.3 ps on the flow's own extraction, which the stage spread check
reads. The worst paths in shift mode at SS are given below.

===========  ============================  ===============================================  ======  =====  =======
Group        Start                         End                                              Logic   Wire   Slack
===========  ============================  ===============================================  ======  =====  =======
scan in      ``scan_in[17]``               ``u_ring_node...staging_weight[3]/SI``           221.6   21.0   +5113.2
scan out     ``...staging_scale[13]``      ``scan_out[17]``                                 450.9   45.9   +4968.0
scan chain   ``scan_lockup_14_1/Q``        ``u_ring_node...staging_weight[0]/SI``           68.0    0.0    +4781.9
scan enable  ``scan_en``                   ``g_lane[3].u_channel_lane.u_prod_gate/SE``      243.5   180.9  +4717.9
all          ``core_rst_n``                ``s_axis_tready``                                342.5   26.3   +591.6
===========  ============================  ===============================================  ======  =====  =======

The scan enable tree reaches its farthest pin, a clock gate's test enable
in lane 3, 424 ps after the port. The worst hold paths at FF are given
below.

===========  ===========================================  ===============================================  ======  =====  ======
Group        Start                                        End                                              Logic   Wire   Slack
===========  ===========================================  ===============================================  ======  =====  ======
func, all    ``u_config_active.active_weights[58]``       ``u_config_active.active_weights[346]/SI``       25.6    0.1    +9.3
s_axis in    ``s_axis_tdata[16]``                         ``u_stream_ingress.head_data[16]``               49.9    2.8    +23.5
ring in      ``ring_in_data[29]``                         ``u_ring_node...staging_weight[5]``              34.0    4.8    +14.0
scan enable  ``scan_en``                                  ``u_row_memory.g_slot[0].g_phase[0]...ce_in``    68.8    16.9   +17.9
===========  ===========================================  ===============================================  ======  =====  ======

The whole tables, with full names, are in build/paths/path_excerpt.rst
after ``make path-excerpt``.

4. Not checked
==============

The SRAM has only a typical timing view, so paths through it and the
power and IR figures that rest on it are estimates. The shift simulation
has no delays, and the sign-off's crossing search takes ``scan_en`` as 0,
so the lockup crossing rests on static timing alone. No test patterns
were generated, so the rule that a capture across the domain crossings is
taken as unknown is not exercised.
