.. ============================================================================
.. clock_insertion.rst
.. Clock insertion delay at the slow and fast corners
.. ============================================================================
.. Written by make integration-tables, not by hand.
.. Source: build/layout/final/dwc_engine.spef (SHA-256 b9b8e654b1d7)

The following table gives the insertion delay from each clock port to the
clock pins of the registers and of the SRAMs, in ps. Each sink's delay is
taken midway between its early and late arrival.

========  =========  =====  ======  =======  ======  ======  =======  ======
Clock     Sinks      Count  SS min  SS mean  SS max  FF min  FF mean  FF max
========  =========  =====  ======  =======  ======  ======  =======  ======
core_clk  registers  4665   289.1   298.5    306.4   167.2   174.0    182.4
core_clk  SRAMs      10     294.7   298.4    303.4   174.1   177.9    181.0
ring_clk  registers  1109   219.4   229.8    238.8   129.3   134.6    142.6
========  =========  =====  ======  =======  ======  ======  =======  ======

With the on-chip variation of the constraints, the arrivals over all sinks
range from 203.3 to 332.9 ps at SS and from 118.7 to 195.8 ps at FF.

The driving cell of the constraints gives the clock pins a rising transition
of 54.7 ps (core_clk) and 44.5 ps (ring_clk) at SS, and of 25.7 ps (core_clk)
and 20.9 ps (ring_clk) at FF.
