.. ============================================================================
.. 008_stage_balance_and_data_flow.rst
.. Stage spread margin and the plan's data flow
.. ============================================================================

=====================================================
Run 008: stage spread margin and the plan's data flow
=====================================================

1. Stage spread
===============

Run 007 signed off with a stage spread of 121.6 ps against 140. The stage
slacks of the session's layouts show what moves it: the repair holds the
four middle stages (prod, sum, rq1, rq2) within about 20 ps above its
setup target, while the window and output stages end 100 to 200 ps above
it, and their worst paths change with every placement. At placement the
output stage is often the worst of all (+5.3 ps in run 007), and after
the clock tree and repair it ends near +170 ps. The spread is therefore
the overshoot of those two stages over the middle ones.

Each trial below ran the whole flow from the netlist of run 007 with
eight threads and one setting changed. The slacks are the flow's own at
SS on the routed database.

=========================  ======  ======  ======  ======  ======  ======  ======  =====
Setting                    win     prod    sum     rq1     rq2     out     Spread  SLVT
=========================  ======  ======  ======  ======  ======  ======  ======  =====
Run 007, margin 30         +148.9  +52.3   +49.6   +65.6   +48.0   +169.7  121.6   11.7%
Margin 60, all stages      +132.8  +75.8   +81.7   +89.5   +78.7   +179.4  103.6   14.5%
Margin 75, all stages      +186.4  +93.5   +92.4   +106.1  +90.6   +201.1  110.6   14.3%
Middle stages 40 tighter   +127.6  +84.5   +77.9   +95.2   +87.4   +179.8  101.9   13.9%
Middle stages 60 tighter   +121.9  +104.8  +109.5  +110.4  +107.6  +187.4  82.7    17.6%
Middle stages 80 tighter   +162.6  +132.0  +127.8  +135.6  +133.3  +191.6  63.8    26.0%
=========================  ======  ======  ======  ======  ======  ======  ======  =====

A larger margin for every stage raised the window and output stages too,
so the spread stayed near 110 ps. The flow now gives the middle stages a
period shorter by 60 ps for the repair alone (flow/common.tcl,
``repair_stages``), which leaves the window and output stages at the
common 30 ps target. At 80 ps the SLVT share passed its 25% limit. On the
flow of commit 3c41aee, with the lockup-latch chains, the routed spread
was 64.4 ps and then 38.4 ps on two layouts that differ only in the scan
enable tree (16 instead of 24 loads a leaf).

2. Units along the data flow
============================

The plan puts each requantizer beside its lane, the output buffer at the
south centre between the middle lanes, and the lanes in a fixed order.
The flow can now hold units to boxes (``unit_regions`` in
flow/settings.tcl). The placer closes a region to every cell outside it,
so the boxes take a unit's registers, found by name, the gates that feed
those registers alone, and the registers that feed one unit alone (the
lane's active weights and crossbar slices). Lane order makes no
difference by symmetry, since each lane takes its channels from all ten
SRAMs and sends its bytes to the one output buffer, so the lanes are
placed 0 to 3 from west to east.

The trials run the flow of commit 3c41aee with the settings files in
flow/trials, for example::

    make LAYOUT_TRIAL=flow/trials/plan_data_flow.tcl LAYOUT=build/trial \
      build/trial/global_route/dwc_engine.odb

The figures are given below.

===============================  ===========  ==============  ================
Figure                           Free         Output buffer   Plan's data flow
                                              at centre
===============================  ===========  ==============  ================
Placed setup slack, SS           -28.2 ps     -35.1 ps        -21.2 ps
Stage spread after the tree      51.6 ps      69.6 ps         74.0 ps
Global route wire length         366,693 um   390,884 um      478,517 um
Edges overflowing, final pass    0            10              6
Die beyond routable fill         0.9%         2.6%            14.0%
===============================  ===========  ==============  ================

The router's summary for the plan's data flow reads::

    global_route: final pass, overflow 6, usage 29.43 %, wire length 478517 um
    [INFO GRT-9011] Tightest area (231.4, 41.0) (233.7, 43.3) um: 122% of
    what detailed routing can fill; 14.0% of the die is above 100%.

The picture 008_plan_data_flow.png shows that placement. The lanes fill
their boxes, and the ring node, the sequencer, the shared crossbar logic
and the SRAM request cells are pressed into the strip between the boxes
and the SRAM band and into the SRAM channels. The wires that reach all
four lanes then run around the boxes, and the strip overflows. Earlier
forms of the trial were worse: with only the registers in the boxes the
lanes' gates were pushed outside them (53% more wire, 33 overflowing
edges), and boxes of the full core height stopped the placer, which found
no rows left for the other cells.

Timing does not rule the plan out. Its placed slack is the best of the
three, and with the output buffer alone at the centre the worst placed
path stays in a requantizer (``g_lane[0].u_channel_lane.sum_value_copy[9]``
to ``g_lane[0].u_requantizer.rq1_partial_sum[17]``, a chain of six full
adders), not in the output buffer. The figure of 562 ps once quoted for
the output buffer at the centre is not reproduced. Routability rules the
plan out, so the free placement stays, and section 11.2 of the
specification records the result.

3. Not done
===========

The trials of section 1 ran once each, with the placer's fixed seed, so
the figures carry the layout-to-layout variation of about 20 ps seen
between the two runs of commit 3c41aee. The data-flow trials stopped at
global routing and were not routed or signed off.
