.. ============================================================================
.. port_timing.rst
.. Port timing windows at the slow and fast corners
.. ============================================================================
.. Written by make w256-integration-tables, not by hand.
.. Source: build/w256/layout/final/dwc_engine_w256.spef (SHA-256 dd4337961a2d)

The following table gives the switching window of each interface at the pins,
in ps after the clock edge at the macro's own clock pin that launches the
data, for each speed bin by its core period. The top must change an input only
inside its window, and the engine changes an output only inside its window.
The slacks are the engine's worst against the port budgets.

==============  ====  ======  ======  =====  ======  ===========  ==========
Interface       Pins  Period  Corner  From   To      Setup slack  Hold slack
==============  ====  ======  ======  =====  ======  ===========  ==========
stream inputs   68    943     SS      176.6  860.5   178.5        39.3
stream inputs   68    943     FF      119.9  897.1   316.9        10.7
stream inputs   68    833     SS      176.6  750.5   68.5         39.3
stream inputs   68    833     FF      119.9  787.1   206.9        10.7
stream outputs  68    943     SS      382.7  541.4   232.5        140.3
stream outputs  68    943     FF      216.2  293.9   379.7        61.0
stream outputs  68    833     SS      382.7  541.4   122.5        140.3
stream outputs  68    833     FF      216.2  293.9   269.7        61.0
ring inputs     44    943     SS      142.8  8605.5  3897.6       25.9
ring inputs     44    943     FF      90.6   9344.0  4721.9       10.6
ring inputs     44    833     SS      142.8  8605.5  3897.6       25.9
ring inputs     44    833     FF      90.6   9344.0  4721.9       10.6
ring outputs    44    943     SS      323.3  464.8   5192.6       124.1
ring outputs    44    943     FF      177.0  242.9   5343.7       60.3
ring outputs    44    833     SS      323.3  464.8   5192.6       124.1
ring outputs    44    833     FF      177.0  242.9   5343.7       60.3
==============  ====  ======  ======  =====  ======  ===========  ==========
