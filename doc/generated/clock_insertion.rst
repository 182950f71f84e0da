.. ============================================================================
.. clock_insertion.rst
.. Clock insertion delay at the slow and fast corners
.. ============================================================================
.. Written by make integration-tables, not by hand.
.. Source: build/layout/final/dwc_engine.spef (SHA-256 03c2eca0f5cc)

The following table gives the insertion delay from each clock port to the
clock pins of the registers and of the SRAMs, in ps. Each sink's delay is
taken midway between its early and late arrival.

========  =========  =====  ======  =======  ======  ======  =======  ======
Clock     Sinks      Count  SS min  SS mean  SS max  FF min  FF mean  FF max
========  =========  =====  ======  =======  ======  ======  =======  ======
core_clk  registers  4572   267.6   277.0    290.1   153.8   161.7    171.6
core_clk  SRAMs      10     267.5   276.8    283.2   158.9   165.9    170.5
ring_clk  registers  1044   214.4   224.7    234.1   126.8   131.7    136.3
========  =========  =====  ======  =======  ======  ======  =======  ======

With the on-chip variation of the constraints, the arrivals over all sinks
range from 195.0 to 314.6 ps at SS and from 116.3 to 185.0 ps at FF.

The driving cell of the constraints gives the clock pins a rising transition
of 52.6 ps (core_clk) and 44.4 ps (ring_clk) at SS, and of 24.8 ps (core_clk)
and 20.8 ps (ring_clk) at FF.
