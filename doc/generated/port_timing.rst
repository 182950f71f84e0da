.. ============================================================================
.. port_timing.rst
.. Port timing windows at the slow and fast corners
.. ============================================================================
.. Written by make integration-tables, not by hand.
.. Source: build/layout/final/dwc_engine.spef (SHA-256 b9b8e654b1d7)

The following table gives the switching window of each interface at the pins,
in ps after the clock edge at the macro's own clock pin that launches the
data, for each speed bin by its core period. The top must change an input only
inside its window, and the engine changes an output only inside its window.
The slacks are the engine's worst against the port budgets.

==============  ====  ======  ======  =====  ======  ===========  ==========
Interface       Pins  Period  Corner  From   To      Setup slack  Hold slack
==============  ====  ======  ======  =====  ======  ===========  ==========
stream inputs   68    943     SS      226.4  890.9   141.1        47.0
stream inputs   68    943     FF      146.4  921.7   309.5        13.5
stream inputs   68    833     SS      226.4  780.9   31.1         47.0
stream inputs   68    833     FF      146.4  811.7   199.5        13.5
stream outputs  68    943     SS      442.3  598.7   227.7        127.5
stream outputs  68    943     FF      244.2  341.3   363.6        59.1
stream outputs  68    833     SS      442.3  598.7   117.7        127.5
stream outputs  68    833     FF      244.2  341.3   253.6        59.1
ring inputs     44    943     SS      157.5  8637.7  3883.2       56.0
ring inputs     44    943     FF      112.6  9387.4  4739.7       12.8
ring inputs     44    833     SS      157.5  8637.7  3883.2       56.0
ring inputs     44    833     FF      112.6  9387.4  4739.7       12.8
ring outputs    44    943     SS      365.4  498.1   5201.7       117.3
ring outputs    44    943     FF      206.3  271.8   5333.7       58.8
ring outputs    44    833     SS      365.4  498.1   5201.7       117.3
ring outputs    44    833     FF      206.3  271.8   5333.7       58.8
==============  ====  ======  ======  =====  ======  ===========  ==========
