.. ============================================================================
.. clock_insertion.rst
.. Clock insertion delay at the slow and fast corners
.. ============================================================================
.. Written by make w256-integration-tables, not by hand.
.. Source: build/w256/layout/final/dwc_engine_w256.spef (SHA-256 dd4337961a2d)

The following table gives the insertion delay from each clock port to the
clock pins of the registers and of the SRAMs, in ps. Each sink's delay is
taken midway between its early and late arrival.

========  =========  =====  ======  =======  ======  ======  =======  ======
Clock     Sinks      Count  SS min  SS mean  SS max  FF min  FF mean  FF max
========  =========  =====  ======  =======  ======  ======  =======  ======
core_clk  registers  4661   233.0   240.1    251.0   136.3   141.9    151.4
core_clk  SRAMs      10     233.3   237.0    239.8   140.5   143.2    147.5
ring_clk  registers  1108   179.8   190.0    198.3   103.4   108.8    115.4
========  =========  =====  ======  =======  ======  ======  =======  ======

With the on-chip variation of the constraints, the arrivals over all sinks
range from 164.3 to 273.4 ps at SS and from 93.8 to 163.0 ps at FF.

The driving cell of the constraints gives the clock pins a rising transition
of 38.1 ps (core_clk) and 41.0 ps (ring_clk) at SS, and of 18.2 ps (core_clk)
and 19.4 ps (ring_clk) at FF.
