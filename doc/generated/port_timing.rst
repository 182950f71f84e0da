.. ============================================================================
.. port_timing.rst
.. Port timing windows at the slow and fast corners
.. ============================================================================
.. Written by make integration-tables, not by hand.
.. Source: build/layout/final/dwc_engine.spef (SHA-256 d7975fea244b)

The following table gives the switching window of each interface at the pins,
in ps after the clock edge at the macro's own clock pin that launches the
data, for each speed bin by its core period. The top must change an input only
inside its window, and the engine changes an output only inside its window.
The slacks are the engine's worst against the port budgets.

==============  ====  ======  ======  =====  ======  ===========  ==========
Interface       Pins  Period  Corner  From   To      Setup slack  Hold slack
==============  ====  ======  ======  =====  ======  ===========  ==========
stream inputs   68    943     SS      251.7  936.5   169.9        37.3
stream inputs   68    943     FF      160.6  938.3   315.3        8.8
stream inputs   68    833     SS      251.7  826.5   59.9         37.3
stream inputs   68    833     FF      160.6  828.3   205.3        8.8
stream outputs  68    943     SS      464.3  624.7   217.0        132.4
stream outputs  68    943     FF      268.0  360.6   353.7        72.0
stream outputs  68    833     SS      464.3  624.7   107.0        132.4
stream outputs  68    833     FF      268.0  360.6   243.7        72.0
ring inputs     44    943     SS      191.2  8466.2  3702.8       29.0
ring inputs     44    943     FF      117.7  9286.4  4636.1       9.6
ring inputs     44    833     SS      191.2  8466.2  3702.8       29.0
ring inputs     44    833     FF      117.7  9286.4  4636.1       9.6
ring outputs    44    943     SS      369.3  499.9   5206.8       112.4
ring outputs    44    943     FF      207.0  271.6   5335.8       56.9
ring outputs    44    833     SS      369.3  499.9   5206.8       112.4
ring outputs    44    833     FF      207.0  271.6   5335.8       56.9
==============  ====  ======  ======  =====  ======  ===========  ==========
