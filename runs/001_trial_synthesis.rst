.. ============================================================================
.. 001_trial_synthesis.rst
.. Trial synthesis and the lane count
.. ============================================================================

=====================================
Run 001: trial synthesis, lane count
=====================================

1. Purpose
==========

The requirements set four lanes, two if trial synthesis runs high, and
eight if it lands under half of the estimate of about 50,000 placed cells.
This run synthesized the whole engine, every unit and all ten SRAMs, at
the SS corner against 943 ps, with every register kept.

2. Results
==========

The following table gives the synthesized figures. The four-lane row is
``make synth`` on the RTL of commit 7576ff8; the eight-lane row is the same
RTL with ``LANES = 8`` in a scratch copy of the package.

=====  ======  ================  =========  =========  =====  ================
Lanes  Cells   No buffer or tie  Registers  Area, um2  SLVT   Worst core slack
=====  ======  ================  =========  =========  =====  ================
4      26,146  26,126            5,236      3,828      11.2%  -56 ps, ideal
8      41,319  not counted       7,050      5,326      -      not timed
=====  ======  ================  =========  =========  =====  ================

The SRAMs add 6,880 um2 in both cases.

3. Decision
===========

Four lanes stay. The four-lane netlist has 26,146 cells, which is above
half of the estimate (25,000), so the rule for eight lanes does not apply,
and nothing runs high enough to call for two. Two lanes would also miss the
latency bound at row ends (specification, section 5.2).

Note that eight lanes would come nearer the estimate of 50,000 placed
cells. The requirements' rule, not the distance to the estimate, decides.
