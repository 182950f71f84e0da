.. ============================================================================
.. port_timing.rst
.. Port timing windows at the slow and fast corners
.. ============================================================================
.. Written by make w256-integration-tables, not by hand.
.. Source: build/w256/layout/final/dwc_engine_w256.spef (SHA-256 fe700401b19e)

The following table gives the switching window of each interface at the pins,
in ps after the clock edge at the macro's own clock pin that launches the
data, for each speed bin by its core period. The top must change an input only
inside its window, and the engine changes an output only inside its window.
The slacks are the engine's worst against the port budgets.

==============  ====  ======  ======  =====  ======  ===========  ==========
Interface       Pins  Period  Corner  From   To      Setup slack  Hold slack
==============  ====  ======  ======  =====  ======  ===========  ==========
stream inputs   68    943     SS      176.8  861.0   176.0        38.2
stream inputs   68    943     FF      119.8  903.4   324.7        9.9
stream inputs   68    833     SS      176.8  751.0   66.0         38.2
stream inputs   68    833     FF      119.8  793.4   214.7        9.9
stream outputs  68    943     SS      386.0  527.2   237.4        132.5
stream outputs  68    943     FF      212.4  293.3   379.5        58.6
stream outputs  68    833     SS      386.0  527.2   127.4        132.5
stream outputs  68    833     FF      212.4  293.3   269.5        58.6
ring inputs     44    943     SS      137.3  8523.5  3817.0       33.3
ring inputs     44    943     FF      87.1   9308.8  4693.4       10.1
ring inputs     44    833     SS      137.3  8523.5  3817.0       33.3
ring inputs     44    833     FF      87.1   9308.8  4693.4       10.1
ring outputs    44    943     SS      319.6  452.7   5203.5       118.6
ring outputs    44    943     FF      175.5  238.3   5337.9       59.1
ring outputs    44    833     SS      319.6  452.7   5203.5       118.6
ring outputs    44    833     FF      175.5  238.3   5337.9       59.1
==============  ====  ======  ======  =====  ======  ===========  ==========
