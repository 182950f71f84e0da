.. ============================================================================
.. clock_insertion.rst
.. Clock insertion delay at the slow and fast corners
.. ============================================================================
.. Written by make w256-integration-tables, not by hand.
.. Source: build/w256/layout/final/dwc_engine_w256.spef (SHA-256 fe700401b19e)

The following table gives the insertion delay from each clock port to the
clock pins of the registers and of the SRAMs, in ps. Each sink's delay is
taken midway between its early and late arrival.

========  =========  =====  ======  =======  ======  ======  =======  ======
Clock     Sinks      Count  SS min  SS mean  SS max  FF min  FF mean  FF max
========  =========  =====  ======  =======  ======  ======  =======  ======
core_clk  registers  4660   230.6   238.5    246.7   134.1   142.5    152.5
core_clk  SRAMs      10     233.2   240.0    246.5   139.0   146.0    151.0
ring_clk  registers  1108   178.5   188.9    200.2   102.2   109.6    118.7
========  =========  =====  ======  =======  ======  ======  =======  ======

With the on-chip variation of the constraints, the arrivals over all sinks
range from 163.7 to 269.3 ps at SS and from 93.2 to 164.7 ps at FF.

The driving cell of the constraints gives the clock pins a rising transition
of 38.1 ps (core_clk) and 39.4 ps (ring_clk) at SS, and of 18.3 ps (core_clk)
and 18.8 ps (ring_clk) at FF.
