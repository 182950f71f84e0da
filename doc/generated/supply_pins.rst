.. ============================================================================
.. supply_pins.rst
.. Supply straps of the routed abstract
.. ============================================================================
.. Written by make integration-tables, not by hand.
.. Source: build/layout/final/dwc_engine.lef (SHA-256 65294e5d60a9)

The following table gives the straps that form the supply pins. Each runs the
whole length or height of the macro, and its centres are measured from the
south or west edge.

===  =====  ===========  ======  ==========  ==========  =================
Net  Layer  Direction    Straps  Width (um)  Pitch (um)  Centres (um)
===  =====  ===========  ======  ==========  ==========  =================
VDD  M8     east-west    5       1.6         16          y 8.28 to 72.28
VDD  M9     north-south  14      1.6         20          x 10.28 to 270.28
VSS  M8     east-west    5       1.6         16          y 5.08 to 69.08
VSS  M9     north-south  14      1.6         20          x 7.08 to 267.08
===  =====  ===========  ======  ==========  ==========  =================
