.. ============================================================================
.. port_timing.rst
.. Port timing windows at the slow and fast corners
.. ============================================================================
.. Written by make integration-tables, not by hand.
.. Source: build/layout/final/dwc_engine.spef (SHA-256 4b89a259e1e0)

The following table gives the switching window of each interface at the pins,
in ps after the clock edge at the macro's own clock pin that launches the
data. The top must change an input only inside its window, and the engine
changes an output only inside its window. The slacks are the engine's worst
against the port budgets.

==============  ====  ======  =====  ======  ===========  ==========
Interface       Pins  Corner  From   To      Setup slack  Hold slack
==============  ====  ======  =====  ======  ===========  ==========
stream inputs   68    SS      201.1  824.2   70.0         76.9
stream inputs   68    FF      143.5  897.0   276.7        23.4
stream outputs  68    SS      458.6  675.9   147.6        132.6
stream outputs  68    FF      256.6  358.7   348.5        66.8
ring inputs     44    SS      186.4  8493.4  3722.9       38.4
ring inputs     44    FF      121.0  9266.4  4608.5       12.3
ring outputs    44    SS      378.5  513.4   5197.8       114.2
ring outputs    44    FF      215.8  282.7   5330.7       58.0
==============  ====  ======  =====  ======  ===========  ==========
