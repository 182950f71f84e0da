.. ============================================================================
.. 012_overdrive_closure.rst
.. One layout closed at 943 ps and 833 ps
.. ============================================================================

================================================
Run 012: one layout closed at 943 ps and 833 ps
================================================

1. Changes
==========

Run 011 found that the release 1.0 layout misses 833 ps only on paths
that its repair had left at the base period: the sequencer's SRAM selects
and two port paths. The layout is therefore repaired at 833 ps from
global placement on. Synthesis keeps 943 ps, so that the netlist and its
starting utilization of 53.7% stay those that fixed the outline. The
constraints take the period from ``CORE_PERIOD_PS`` (943 for synthesis,
833 for the layout stages), and each bin's sign-off configuration sets it.
The RTL is unchanged.

Each layout trial below ran the whole flow, about two minutes on four
threads, and was judged by its own reports at placement, global routing
and the final extraction. Times are in ps at SS and FF, on the flow's
extraction at 833 ps.

2. Trials
=========

The first trial kept every setting of release 1.0 and only moved the
repair to 833 ps. It met setup, but the SLVT share rose to 30.2% against
the limit of 25%. The repair swaps to SLVT on every path under its
target, and the middle stages' target lay 60 ps under the clock. The
trials that followed varied that margin, and the setup margin to see
whether it too drove the share.

=====  ============  ============  ===========  ==================  =====  =======  ======  =====
Trial  Stage margin  Setup margin  Hold margin  Routed hold repair  Setup  Hold FF  Spread  SLVT
=====  ============  ============  ===========  ==================  =====  =======  ======  =====
a      60            30            10           none                +39.4  +7.6     37.1    30.2%
b      30            30            10           none                +60.7  +7.6     39.7    30.3%
c      60            15            10           none                +29.9  +2.4     43.3    31.4%
d      0             30            10           none                +40.2  +6.9     96.9    21.4%
e      0             30            14           none                -      -        -       -
f      0             30            12           none                +43.3  +3.3     83.4    23.3%
g      15            30            12           none                +45.8  +7.4     74.7    28.0%
h      0             30            10           functional          +40.2  +12.3    97.0    20.7%
i      0             30            10           shift, functional   +31.5  +12.3    96.9    -
j      0             30            10           as i, missed only   +40.2  +10.0    96.9    21.3%
=====  ============  ============  ===========  ==================  =====  =======  ======  =====

The stage margin is the shorter period that the four middle stages get
for the repair alone. Trial e stopped at global routing with 3 edges
overflowing, after the repair at the tree had inserted 1,676 hold buffers
against 887 in trial d. Trial i's SLVT share was not counted.

* **SLVT.** Only trials without a stage margin stayed under 25%. A margin
  of 15 ps already reached 28.0%, so the margin is 0. The spread then
  grows to 96.9 ps, because the window and output stages keep 70 to
  100 ps more slack than the middle stages, which the repair holds near
  its target. It is still 43 ps inside the limit of 140 ps.
* **Hold.** Without a repair on the routed wires, the worst hold at FF
  came out 3 to 9 ps under the 10 ps margin of the repair, and a larger
  margin did not help: at 12 ps the worst end, ``scan_in[6]`` into a
  product register's scan input, fell to +3.3 ps after a setup repair
  buffered the port. The estimate before routing misses these ends, so
  they are repaired on the extracted routes (``flow/eco.tcl``), where
  trial h reached +12.3 ps.
* **Scan shift.** The first whole sign-off ran on trial h. It passed
  every check of the base bin but two (section 3). Hold in scan shift
  failed at FF by 8.0 ps on three ends, all from ``scan_en`` into an
  SRAM's ``ce_in``. Functional mode holds ``scan_en`` by case analysis, so
  no repair had seen these paths. Release 1.0 met them with 17.9 ps. A
  hold repair in shift mode (``flow/eco_shift.tcl``) now runs before the
  functional one.
* **Padding.** In trial i the shift repair, which the layout tool lets
  pad ends that already meet the margin, put a buffer on the path from
  ``m_axis_tready`` to ``u_sequencer.outstanding[2]`` and took 9 ps of
  its functional setup. The functional repair that followed restored
  only its own 30 ps margin. With the tool's option to pad only the ends
  under the margin (tools/README.rst, section 6), the shift repair
  inserted 12 buffers and the functional one none, and setup stayed at
  +40.2 ps (trial j). Trial h's functional repair had inserted 903
  buffers for 12 failing ends.

Trial j is the adopted flow. At placement it read -59.0 ps (TNS
-1,631 ps) with ideal clocks, +33.4 ps after the tree, +35.0 ps with 0
overflowing edges at global routing and +40.2 ps routed.

3. First sign-off and its faults
================================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` on trial h ended the
base bin with::

    FAIL  slack        41 of 42 items passed
          fail hold/shift/FF: -0.008003 ns (at least 0), scan_en to
          u_row_memory.g_slot[0].g_phase[1].u_sram.u_macro/ce_in;
          3 of 16737 endpoints miss, by 0.01863 ns in all
    ERROR faults       6 of 7 items passed
          error stage_multicycle: the command fails without the fault:
          FAIL: stage spread: [Errno 2] No such file or directory:
          'build/layout/final/stage_slack_943.rpt'

The hold miss led to the shift repair of section 2. The fault error came
from the build order: the stage slack reports at each bin's period were
written by the own checks, after the sign-off command, whose planted
fault reads them. ``make signoff`` now builds them first. The run was
stopped before the overdrive bin had finished.

4. Result
=========

``make signoff SIGNOFF_ARGS=--record THREADS=8`` on trial j's flow (commit
a9372c3), with the build folder holding the layout that the same flow had
built, ran both bins' sign-off, the own checks and the path excerpts in 28
min 20 s. The sign-off command ended with::

    SIGNOFF PASS dwc_engine: 30 passed; not applicable: frozen, antenna,
    levels, record
    SIGNOFF PASS dwc_engine_od: 30 passed; not applicable: frozen,
    antenna, levels, record

and every own check passed::

    PASS: stage spread 96.9 ps (limit 140 ps), sum +150.2 ps to win +247.1 ps, stage_slack_943.rpt
    PASS: stage spread 96.9 ps (limit 140 ps), sum +40.2 ps to win +137.1 ps, stage_slack_833.rpt
    scan_shift: PASS, 0 problems
    reset_check: rtl PASS, 0 problems
    reset_check: netlist PASS, 0 problems
    vt_mix: PASS, SLVT 21.3 % of 31056 cells, limit 25 %
    6 passed, 0 failed (floorplan and scan check)

The overdrive bin's workload ran at 833 ps (``run workload, seed 1, core
period 833 ps`` in its log). ``make equiv`` proved the routed netlist,
with the cells of both routed repairs, equal to the RTL with ``scan_en``
held at 0 (exit 0, 17 s). The main figures are given below beside
those of run 009, the layout of release 1.0.

========================================  =======================  ========================  =======================
Figure                                    Run 009, 943 ps          Run 012, 943 ps           Run 012, 833 ps
========================================  =======================  ========================  =======================
Setup, func, SS / TT / FF                 +70.8 / +207.0 / +276.7  +156.7 / +260.1 / +316.6  +46.7 / +150.1 / +206.6
Hold, func, SS / TT / FF                  +19.6 / +14.9 / +9.3     +18.6 / +14.9 / +9.7      +18.6 / +14.9 / +9.7
Setup, shift, SS                          +591.6                   +585.4                    +540.6
Hold, shift, FF                           +9.3                     +9.7                      +9.7
Stage spread, flow / sign-off parasitics  38.3 / 47.5              96.9 / 104.6              96.9 / 104.6
Clock skew, latency at SS                 25.5 / 303 ps            24.5 / 279 ps             24.5 / 279 ps
Port-register skew                        13.6 ps                  15.9 ps                   15.9 ps
Static IR drop, worst rail                0.76%                    0.76%                     0.86%
Power, workload at TT                     63.5 mW                  63.5 mW                   72.0 mW
Placed cells, cell area                   31,045, 4,862.5 um2      31,056, 4,855.9 um2       the same
SLVT share                                16.3%                    21.3%                     the same
Wire length                               297,063 um               306,059 um                the same
DRC, LVS, router                          0, pass, 0               0, pass, 0                0, pass, 0
========================================  =======================  ========================  =======================

Slacks are in ps. The figures of both names were renewed in
runs/signoff.csv. The three paths that run 011 named moved as follows,
timed at 833 ps on the sign-off's parasitics.

==================================  ==========  =======
Endpoint                            Run 011     Run 012
==================================  ==========  =======
``u_sequencer.read_when_empty``     -39.2       +58.5
``u_sequencer.outstanding[2]``      -36.2       +59.6
``u_stream_ingress.head_data[56]``  -16.1       +49.2
Failing endpoints, TNS              31, -437.0  0, 0
==================================  ==========  =======

The worst start of ``read_when_empty`` is now
``u_config_active.active_last_column[6]``, no longer the position counter.

5. Worst paths
==============

``make path-excerpt`` timed the routed DEF on each bin's sign-off
parasitics at the bin's period. The worst setup path of each stage and
port group at SS in functional mode, at 833 ps, is given below. At 943 ps
every core_clk slack is 110.0 ps higher, and the ring paths are the same.

==========  =======================================================  ===================================  ======  =====  =======
Group       Start                                                    End                                  Logic   Wire   Slack
==========  =======================================================  ===================================  ======  =====  =======
win         ``u_row_memory...g_phase[1].u_sram.u_macro/rd_out[42]``  ``g_lane[1]...win_taps[18]``         592.4   16.0   +151.3
prod        ``u_config_active.active_weights[513]``                  ``g_lane[3]...prod_products[30]``    686.5   8.8    +50.9
sum         ``g_lane[0]...prod_products[81]``                        ``g_lane[0]...sum_value_copy[13]``   717.8   2.2    +46.7
rq1         ``g_lane[0]...sum_half``                                 ``g_lane[0]...rq1_partial_sum[17]``  670.0   5.3    +55.9
rq2         ``g_lane[2]...rq1_partial_carry[9]``                     ``g_lane[2]...rq2_value[1]``         701.8   4.8    +49.9
out         ``m_axis_tready``                                        ``u_output_buffer.out_head_first``   154.2   13.4   +120.9
s_axis in   ``s_axis_tvalid``                                        ``u_stream_ingress.head_data[31]``   227.3   6.4    +47.2
s_axis out  ``u_stream_ingress.port_ready``                          ``s_axis_tready``                    223.7   12.2   +192.9
m_axis in   ``m_axis_tready``                                        ``u_sequencer.outstanding[2]``       215.3   9.4    +59.6
m_axis out  ``u_output_buffer.out_head_data[24]``                    ``m_axis_tdata[24]``                 261.3   25.0   +137.9
ring in     ``ring_in_valid``                                        ``u_ring_node.ring_out_data[6]``     1443.9  127.8  +3812.2
ring out    ``u_ring_port_reset.second_stage``                       ``ring_out_valid``                   236.8   9.7    +5226.6
all         ``g_lane[0]...prod_products[81]``                        ``g_lane[0]...sum_value_copy[13]``   717.8   2.2    +46.7
==========  =======================================================  ===================================  ======  =====  =======

Times are in ps, and the port paths include the port budget as logic. In
scan shift the worst path at SS is ``u_ring_node...staging_scale[5]`` to
``u_config_active.active_scales[5]``, a crossing held to one core period,
at +540.6 ps at 833 ps and +585.4 ps at 943 ps, where ``core_rst_n`` to
``s_axis_tready`` binds. The worst hold paths at FF, equal in both bins,
are given below.

===========  =======================================  =============================================  =====  ====  =====
Group        Start                                    End                                            Logic  Wire  Slack
===========  =======================================  =============================================  =====  ====  =====
func, all    ``u_config_active.active_weights[291]``  ``u_config_active.active_weights[289]/SI``     25.9   0.1   +9.7
m_axis in    ``m_axis_tready``                        ``u_sequencer.outstanding[2]``                 40.6   7.2   +11.6
s_axis in    ``s_axis_tdata[45]``                     ``u_stream_ingress.head_data[45]``             53.9   3.1   +25.3
ring in      ``ring_in_data[7]``                      ``u_ring_node...staging_weight[7]``            47.2   1.1   +20.4
scan in      ``scan_in[13]``                          ``u_config_active.active_weights[30]/SI``      47.9   6.0   +16.2
scan enable  ``scan_en``                              ``u_row_memory.g_slot[0].g_phase[1]...ce_in``  82.3   11.5  +19.7
===========  =======================================  =============================================  =====  ====  =====

The whole tables, with full names, are in build/paths/dwc_engine and
build/paths/dwc_engine_od after ``make path-excerpt``.

6. Hold
=======

The worst hold at FF is +9.7 ps in both bins, against +9.3 ps in release
1.0, on the same kind of end: a scan hop between two active configuration
registers whose 25.9 ps of clock to QN and wire is all the data delay. The
repair at 833 ps upsized and swapped to faster flavours on many more
paths (SLVT 16.3% to 21.3%), and the tree came out 24 ps shorter at SS
(279 against 303 ps), which moved the worst hold ends before the routed
repair to two others: ``mem_select_top[5]`` into a window column of
lane 0's crossbar at +6.9 ps, and ``scan_in[5]`` into
``active_biases[69]/SI`` at +7.2 ps, on the flow's extraction. The routed
repair in shift mode raised the ``scan_en`` paths into the SRAM enables
from -10.9 ps (flow extraction) to +19.7 ps at sign-off, with 12 buffers,
and took every functional end to at least 10 ps on the flow's extraction.
The top keeps 9.7 ps of internal hold against the 4 to 6 ps that flat
timing can take.

7. Lane order and unit placement
================================

The placement ends, as in run 009, with the lanes from west to east in
the order 3, 0, 2, 1 (register centroids at x = 67, 101, 168 and 198 um),
the four requantizers between x = 240 and 273 um and the output buffer at
x = 272 um, at the east end. The window crossbar's slices sit with their
lanes, and the active and staging configuration spread along the lanes.

The paths give no reason to move them. Every stage's worst path carries
at most 16 ps of wire delay, and the four middle stages, which bind, have
2 to 9 ps. The worst of all is the adder tree inside lane 0 (``sum``,
717.8 ps of logic). The ``rq1`` path from lane 0's sum register at
x = 101 um to requantizer 0 at x = 240 um keeps +55.9 ps at 833 ps, 9 ps
more than the worst stage, and the ``out`` stage into the output buffer
keeps +120.9 ps. Placing the requantizers beside their lanes or the
buffer at the south centre could gain only those few ps of wire, and run
008 showed that holding the units there overflows global routing.

8. Parasitics
=============

The platform has one set of extraction rules. The hand-off's three SPEF
files are one extraction of this layout written three times, and they
serve both bins, because the bins share the layout. The sign-off command
extracts the layout again with its own via resistances for each bin's
run, and both runs read the same values.

9. Not checked
==============

The SRAM has only a typical timing view, so paths through it and the
power and IR figures are estimates. The shift simulation has no delays,
and no test patterns were generated. The stage spread on the sign-off's
parasitics (104.6 ps) was computed from the path excerpts, while the
own check reads the flow's extraction (96.9 ps). ``make check-views``
compared one input and one output arc of the shared SS and FF models with
each bin's sign-off timing, and every figure lay within 5.7 ps. The TT
model was not compared.
