.. ============================================================================
.. 004_first_route.rst
.. Clock tree, routing and the first routed sign-off
.. ============================================================================

=======================================
Run 004: first routed layout
=======================================

1. Run
======

The new stages from the clock tree to GDS ran on the netlist synthesized
from commit 7576ff8. The clock tree is an LVT BUFx12f tree with a BUFx16f
root and a 30 ps skew bound, with clock wires estimated on M5. The SRAMs'
clock pins stay on the register tree, and the stage fails if an SRAM is
more than 30 ps from the mean register arrival. Disconnecting them and
hanging them on the register tree afterwards, as tried first, left the
end-slot SRAMs 140 ps late and needed 840 hold buffers against 574.

2. Global routing
=================

At a flat layer adjustment of 0.25, global routing overflowed 652 edges,
all horizontal (M2, M4, M6), while M5 and M7 were about 7% used. The
adjustments were set from that map to 0.20 on M2, 0.10 on M4 and M6 and
0.25 on the vertical layers, which gave no overflow.

3. Results
==========

The flow's figures after each stage are given below, with SS setup and FF
hold in ps.

==================  ======  =====  ========  =======
Stage               Cells   Util.  Setup SS  Hold FF
==================  ======  =====  ========  =======
place               28,153  57.0%  -23.3     -
cts, before repair  28,448  57.4%  -51.9     -24.5
cts                 29,049  57.6%  +19.9     +10.0
global route        29,565  57.8%  +8.2      +9.4
final, extracted    29,565  57.8%  +11.7     +5.6
==================  ======  =====  ========  =======

Sign-off's timing groups on this layout passed every item: setup +14.2 ps
at SS and hold +6.2 ps at FF in the functional mode, clock skew 17.5 ps,
port-register skew 10.6 ps. Detailed routing went from 3,010 violations
to none in 9 iterations. The stage spread was 285 ps, since this netlist
predates run 003.

4. Not checked
==============

The kit ships no layout of the SRAM macro, so the GDS holds it as an empty
cell and sign-off treats it as a black box.
