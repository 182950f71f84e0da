.. ============================================================================
.. supply_pins.rst
.. Supply straps of the routed abstract
.. ============================================================================
.. Written by make w256-integration-tables, not by hand.
.. Source: build/w256/layout/final/dwc_engine_w256.lef (SHA-256 895fe592845d)

The following table gives the straps that form the supply pins. Each runs the
whole length or height of the macro, and its centres are measured from the
south or west edge.

===  =====  ===========  ======  ==========  ==========  =================
Net  Layer  Direction    Straps  Width (um)  Pitch (um)  Centres (um)
===  =====  ===========  ======  ==========  ==========  =================
VDD  M8     east-west    4       1.6         16          y 8.28 to 56.28
VDD  M9     north-south  12      1.6         20          x 10.28 to 230.28
VSS  M8     east-west    4       1.6         16          y 5.08 to 53.08
VSS  M9     north-south  12      1.6         20          x 7.08 to 227.08
===  =====  ===========  ======  ==========  ==========  =================
