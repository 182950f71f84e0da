.. ============================================================================
.. port_timing.rst
.. Port timing windows at the slow and fast corners
.. ============================================================================
.. Written by make integration-tables, not by hand.
.. Source: build/layout/final/dwc_engine.spef (SHA-256 5f6e4f4cf086)

The following table gives the switching window of each interface at the pins,
in ps after the clock edge at the macro's own clock pin that launches the
data. The top must change an input only inside its window, and the engine
changes an output only inside its window. The slacks are the engine's worst
against the port budgets.

==============  ====  ======  =====  ======  ===========  ==========
Interface       Pins  Corner  From   To      Setup slack  Hold slack
==============  ====  ======  =====  ======  ===========  ==========
stream inputs   68    SS      178.1  799.3   62.7         86.0
stream inputs   68    FF      131.7  882.8   278.3        22.1
stream outputs  68    SS      446.6  661.8   151.8        147.1
stream outputs  68    FF      251.7  357.9   339.3        72.6
ring inputs     44    SS      166.4  8496.8  3739.3       49.0
ring inputs     44    FF      108.2  9278.7  4627.2       19.8
ring outputs    44    SS      365.7  504.6   5197.1       114.5
ring outputs    44    FF      205.9  274.7   5333.1       54.3
==============  ====  ======  =====  ======  ===========  ==========
