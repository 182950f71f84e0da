.. ============================================================================
.. clock_insertion.rst
.. Clock insertion delay at the slow and fast corners
.. ============================================================================
.. Written by make integration-tables, not by hand.
.. Source: build/layout/final/dwc_engine.spef (SHA-256 5f6e4f4cf086)

The following table gives the insertion delay from each clock port to the
clock pins of the registers and of the SRAMs, in ps. Each sink's delay is
taken midway between its early and late arrival.

========  =========  =====  ======  =======  ======  ======  =======  ======
Clock     Sinks      Count  SS min  SS mean  SS max  FF min  FF mean  FF max
========  =========  =====  ======  =======  ======  ======  =======  ======
core_clk  registers  4572   273.2   283.2    291.6   159.5   169.4    180.2
core_clk  SRAMs      10     275.8   281.6    289.4   169.4   172.7    177.5
ring_clk  registers  1044   229.4   235.9    242.9   135.0   139.7    148.7
========  =========  =====  ======  =======  ======  ======  =======  ======

With the on-chip variation of the constraints, the arrivals over all sinks
range from 210.2 to 315.7 ps at SS and from 124.1 to 192.9 ps at FF.

The driving cell of the constraints gives the clock pins a rising transition
of 49.5 ps (core_clk) and 50.8 ps (ring_clk) at SS, and of 23.5 ps (core_clk)
and 23.8 ps (ring_clk) at FF.
