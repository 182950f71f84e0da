.. ============================================================================
.. 002_first_placement.rst
.. First placement on the designed floorplan
.. ============================================================================

=======================================
Run 002: first placement at 943 ps
=======================================

1. Run
======

``make place`` on the four-lane netlist of run 001: outline from the
synthesized area at 54% and a 4:1 aspect, SRAMs as five facing pairs along
the north edge, pins by edge, the power grid, scan flops swapped in after
the floorplan and 18 chains stitched after global placement, then
timing-driven placement, repair and legalization. Timing is at SS with 5%
OCV, the SDC's uncertainty, ideal clocks and placement parasitics.

2. Results
==========

The placed design gave the figures below.

==========================  =========================
Figure                      Value
==========================  =========================
Die                         286.20 x 73.17 um
Core                        284.04 x 71.01 um
Utilization, floorplan      53.8%
Utilization, placed         57.0%
Placed cells                28,288 and 3,023 taps
Setup WNS / TNS             -80.4 ps / -2,528 ps
Hold, ideal clocks          +27.5 ps
Static IR estimate          1.15% VDD, 1.25% VSS
Global route trial          no overflow
==========================  =========================

The worst setup slack of each pipeline stage is given below.

=====  ==========
Stage  Slack (ps)
=====  ==========
win    +268.7
prod   -80.4
sum    -19.1
rq1    +30.2
rq2    -43.4
out    +123.5
=====  ==========

The spread is 349 ps against the limit of 140 ps.

3. Diagnosis
============

The worst path starts at a lane's channel-half select register, which
drives more than 200 multiplexer bits through a buffer of fanout 34
(113 ps) and an OA22 (90 ps), and ends in a product whose carry chain
synthesis built as a ripple of full adders, since it saw ideal wires and
thought it had time. The window stage has 269 ps to spare, so the
selection in front of the multipliers belongs there, and synthesis needs
a margin for what placement adds.

The 18 scan chains cannot be balanced within 10%: 4,193 core_clk flops in
14 chains give 300 a chain and 1,039 ring_clk flops in 4 chains give 260,
13.7% apart. No split of 18 chains meets the rule with these counts, since
the ring side would need at least 1,080 flops.

4. Not checked
==============

No clock tree, routing or extraction was run, and the IR figure rests on
the SRAMs' typical view and default activity, so it is an estimate.
