.. ============================================================================
.. clock_insertion.rst
.. Clock insertion delay at the slow and fast corners
.. ============================================================================
.. Written by make integration-tables, not by hand.
.. Source: build/layout/final/dwc_engine.spef (SHA-256 d7975fea244b)

The following table gives the insertion delay from each clock port to the
clock pins of the registers and of the SRAMs, in ps. Each sink's delay is
taken midway between its early and late arrival.

========  =========  =====  ======  =======  ======  ======  =======  ======
Clock     Sinks      Count  SS min  SS mean  SS max  FF min  FF mean  FF max
========  =========  =====  ======  =======  ======  ======  =======  ======
core_clk  registers  4664   302.2   311.1    319.0   178.2   183.9    190.8
core_clk  SRAMs      10     303.8   309.5    315.9   180.8   185.4    190.2
ring_clk  registers  1109   232.2   240.1    245.9   137.5   141.1    147.9
========  =========  =====  ======  =======  ======  ======  =======  ======

With the on-chip variation of the constraints, the arrivals over all sinks
range from 214.9 to 345.6 ps at SS and from 126.8 to 204.7 ps at FF.

The driving cell of the constraints gives the clock pins a rising transition
of 50.3 ps (core_clk) and 47.6 ps (ring_clk) at SS, and of 23.9 ps (core_clk)
and 22.3 ps (ring_clk) at FF.
