.. ============================================================================
.. clock_insertion.rst
.. Clock insertion delay at the slow and fast corners
.. ============================================================================
.. Written by make integration-tables, not by hand.
.. Source: build/layout/final/dwc_engine.spef (SHA-256 b0288c0479fb)

The following table gives the insertion delay from each clock port to the
clock pins of the registers and of the SRAMs, in ps. Each sink's delay is
taken midway between its early and late arrival.

========  =========  =====  ======  =======  ======  ======  =======  ======
Clock     Sinks      Count  SS min  SS mean  SS max  FF min  FF mean  FF max
========  =========  =====  ======  =======  ======  ======  =======  ======
core_clk  registers  4654   297.3   305.8    316.4   171.3   179.3    184.7
core_clk  SRAMs      10     306.6   309.6    314.5   183.4   186.0    189.0
ring_clk  registers  1071   221.7   229.5    236.2   131.4   136.1    142.4
========  =========  =====  ======  =======  ======  ======  =======  ======

With the on-chip variation of the constraints, the arrivals over all sinks
range from 202.6 to 341.6 ps at SS and from 120.7 to 202.2 ps at FF.

The driving cell of the constraints gives the clock pins a rising transition
of 55.9 ps (core_clk) and 52.1 ps (ring_clk) at SS, and of 26.1 ps (core_clk)
and 24.4 ps (ring_clk) at FF.
