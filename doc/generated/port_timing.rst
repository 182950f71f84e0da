.. ============================================================================
.. port_timing.rst
.. Port timing windows at the slow and fast corners
.. ============================================================================
.. Written by make integration-tables, not by hand.
.. Source: build/layout/final/dwc_engine.spef (SHA-256 b0288c0479fb)

The following table gives the switching window of each interface at the pins,
in ps after the clock edge at the macro's own clock pin that launches the
data, for each speed bin by its core period. The top must change an input only
inside its window, and the engine changes an output only inside its window.
The slacks are the engine's worst against the port budgets.

==============  ====  ======  ======  =====  ======  ===========  ==========
Interface       Pins  Period  Corner  From   To      Setup slack  Hold slack
==============  ====  ======  ======  =====  ======  ===========  ==========
stream inputs   68    943     SS      222.0  900.9   144.4        59.8
stream inputs   68    943     FF      137.0  924.3   305.6        29.5
stream inputs   68    833     SS      222.0  790.9   34.4         59.8
stream inputs   68    833     FF      137.0  814.3   195.6        29.5
stream outputs  68    943     SS      450.5  616.8   222.2        133.3
stream outputs  68    943     FF      256.7  353.2   360.7        67.5
stream outputs  68    833     SS      450.5  616.8   112.2        133.3
stream outputs  68    833     FF      256.7  353.2   250.7        67.5
ring inputs     44    943     SS      165.2  8631.8  3878.7       46.5
ring inputs     44    943     FF      108.1  9373.0  4727.7       15.5
ring inputs     44    833     SS      165.2  8631.8  3878.7       46.5
ring inputs     44    833     FF      108.1  9373.0  4727.7       15.5
ring outputs    44    943     SS      357.9  496.3   5202.1       111.6
ring outputs    44    943     FF      202.9  271.0   5332.8       57.8
ring outputs    44    833     SS      357.9  496.3   5202.1       111.6
ring outputs    44    833     FF      202.9  271.0   5332.8       57.8
==============  ====  ======  ======  =====  ======  ===========  ==========
