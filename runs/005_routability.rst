.. ============================================================================
.. 005_routability.rst
.. Global route overflow in the lanes and the reset crossings
.. ============================================================================

============================================
Run 005: overflow in the lanes, reset paths
============================================

1. Global route overflow
========================

With the taps selected in the lanes (run 003), global routing left two M4
edges over capacity at (183.5, 30.8) um, in lane 3, with the tightest
gcell at 119% of what detailed routing can fill. Keeping back less on M4
moved the overflow to M2 (one edge), so the cause was the local density,
not the layer split. Routability-driven global placement spread that spot,
and routing then finished with no overflow and no violations.

2. Reset crossings
==================

The sign-off crossing check found the raw core reset reaching 393 flops
through the clear-to-output arcs of the reset synchronizers: flops with a
synchronous reset sampled an asynchronously asserting signal at their data
inputs. The synchronizer that feeds the flop resets now retimes its output
through a plain third flop, so the flops' reset asserts and releases on a
clock edge, and only the three port gates keep an asynchronously
asserting reset, each from a synchronizer of its own. The next run still
found 72 flops reached through the handshakes, whose ready and valid
included the gated port signals; the core now counts handshakes by the
ready and valid registers alone.

3. Scan enable slew
===================

Sign-off's electrical check found 14 pins up to 393 ps against a 320 ps
slew limit, all on the clock gates' test enables, which hung on the
buffers that synthesis had drawn: the scan enable tree covered the scan
flops only, and no repair times a net held constant in every mode. The
clock gates' test enables now join the tree.

4. Results
==========

The routed layout after these changes gave the figures below, by the
flow's own extraction.

==================  ==========================
Figure              Value
==================  ==========================
Placed cells        29,156
Utilization         57.9%
Setup SS / TT / FF  +11.9 / +191.3 / +262.2 ps
Hold SS / TT / FF   +25.0 / +15.4 / +9.2 ps
Wire length         267,834 um
Stage spread        116.0 ps
==================  ==========================
