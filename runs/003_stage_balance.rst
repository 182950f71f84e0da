.. ============================================================================
.. 003_stage_balance.rst
.. Tap selection moved into the window stage
.. ============================================================================

=========================================
Run 003: stage balance at placement
=========================================

1. Cause
========

Run 002 left the product stage 80 ps short and the window stage 269 ps
over. On the RTL of commit 7576ff8 the window stage had grown to 366 ps of
slack while the product stage still missed by 23 ps. The worst path began
at a lane's channel-half select, which fans out to more than 200
multiplexer bits in front of the multipliers.

2. Fix
======

Each lane now registers the nine taps of the current half in the window
stage, taken from the window as it will stand after the edge, so that the
multipliers start from registers. The weights and the bias get small
copies of the half select of their own, a copy of the sum halves the
fanout into the requantizer's upper rows, and the clamp moves from rq2 to
the out stage. Synthesis times with a late derate 5% over the layout's.
The port gates get their own reset synchronizers, and the ring node's
staging words are clock gated (commits 80e4a94 and 600788b).

3. Results
==========

The table compares placement at the flow's seed before and after, at SS
with 5% OCV and ideal clocks.

===============  ================  =================
Figure           Before (7576ff8)  After (80e4a94)
===============  ================  =================
WNS / TNS (ps)   -23.3 / -83.3     -0.5 / -0.5
win (ps)         +366.4            +15.3
prod (ps)        -23.3             +16.9
sum (ps)         +5.8              +27.0
rq1 (ps)         -21.7             +28.0
rq2 (ps)         +0.1              -0.5
out (ps)         +89.1             +84.2
Spread (ps)      390               85
Placed cells     28,153            27,631
Registers        5,236             5,612
===============  ================  =================

On three other placement seeds the new RTL spread 97 to 156 ps, so the
spread is not yet robust at placement. The 376 added registers are the
lanes' tap and select copies, the requantizers' sum copies and the port
synchronizers. They make the scan chains less even (4,565 core_clk flops
against 1,039 ring_clk flops).
