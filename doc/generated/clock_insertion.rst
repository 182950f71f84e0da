.. ============================================================================
.. clock_insertion.rst
.. Clock insertion delay at the slow and fast corners
.. ============================================================================
.. Written by make integration-tables, not by hand.
.. Source: build/layout/final/dwc_engine.spef (SHA-256 4b89a259e1e0)

The following table gives the insertion delay from each clock port to the
clock pins of the registers and of the SRAMs, in ps. Each sink's delay is
taken midway between its early and late arrival.

========  =========  =====  ======  =======  ======  ======  =======  ======
Clock     Sinks      Count  SS min  SS mean  SS max  FF min  FF mean  FF max
========  =========  =====  ======  =======  ======  ======  =======  ======
core_clk  registers  4572   288.6   302.2    310.1   173.5   181.8    191.3
core_clk  SRAMs      10     290.7   297.1    305.2   177.1   182.1    189.0
ring_clk  registers  1044   238.1   249.4    259.2   141.3   148.1    156.6
========  =========  =====  ======  =======  ======  ======  =======  ======

With the on-chip variation of the constraints, the arrivals over all sinks
range from 219.5 to 336.3 ps at SS and from 130.4 to 205.7 ps at FF.

The driving cell of the constraints gives the clock pins a rising transition
of 52.3 ps (core_clk) and 50.1 ps (ring_clk) at SS, and of 24.7 ps (core_clk)
and 23.5 ps (ring_clk) at FF.
