.. ============================================================================
.. port_timing.rst
.. Port timing windows at the slow and fast corners
.. ============================================================================
.. Written by make integration-tables, not by hand.
.. Source: build/layout/final/dwc_engine.spef (SHA-256 03c2eca0f5cc)

The following table gives the switching window of each interface at the pins,
in ps after the clock edge at the macro's own clock pin that launches the
data, for each speed bin by its core period. The top must change an input only
inside its window, and the engine changes an output only inside its window.
The slacks are the engine's worst against the port budgets.

==============  ====  ======  ======  =====  ======  ===========  ==========
Interface       Pins  Period  Corner  From   To      Setup slack  Hold slack
==============  ====  ======  ======  =====  ======  ===========  ==========
stream inputs   68    943     SS      213.4  882.0   157.5        38.4
stream inputs   68    943     FF      136.1  915.2   311.1        16.3
stream inputs   68    833     SS      213.4  772.0   47.5         38.4
stream inputs   68    833     FF      136.1  805.2   201.1        16.3
stream outputs  68    943     SS      421.0  591.4   218.4        136.5
stream outputs  68    943     FF      235.9  335.8   364.7        62.0
stream outputs  68    833     SS      421.0  591.4   108.4        136.5
stream outputs  68    833     FF      235.9  335.8   254.7        62.0
ring inputs     44    943     SS      152.3  8484.2  3740.5       50.7
ring inputs     44    943     FF      99.8   9248.6  4609.3       18.1
ring inputs     44    833     SS      152.3  8484.2  3740.5       50.7
ring inputs     44    833     FF      99.8   9248.6  4609.3       18.1
ring outputs    44    943     SS      352.4  493.8   5196.8       114.6
ring outputs    44    943     FF      196.1  265.9   5331.6       56.3
ring outputs    44    833     SS      352.4  493.8   5196.8       114.6
ring outputs    44    833     FF      196.1  265.9   5331.6       56.3
==============  ====  ======  ======  =====  ======  ===========  ==========
