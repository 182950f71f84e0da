.. ============================================================================
.. 024_release_1_5.rst
.. Release run of version 1.5
.. ============================================================================

============================
Run 024: release 1.5
============================

1. Run
======

Commit 8e6d3b3 was cloned into a fresh folder beside the locked limits,
with no build folder, and built and judged by one command with eight
threads and four make jobs. ``signoff lock`` passed on the clone before
the run.

=========================================================  ======  ============
Command                                                    Result  Time
=========================================================  ======  ============
``make -j4 signoff THREADS=8 SIGNOFF_ARGS=--release``      exit 0  89 min 1 s
=========================================================  ======  ============

The command builds the base from synthesis to its views, its metal-only
rehearsal on its routed database and the derivative ``dwc_engine_w256``
from synthesis to its views, and runs the sign-off command with the
release bars on all six configurations. They ended with::

    SIGNOFF PASS dwc_engine: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS dwc_engine_od: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS dwc_engine_metal: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS dwc_engine_od_metal: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS dwc_engine_w256: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS dwc_engine_w256_od: 31 passed; not applicable: frozen, antenna, levels

with ``release`` true and nothing in ``not_run`` in all six reports. The
record check passed every figure against runs/signoff.csv as recorded in
run 023, the rebuilt check found the committed views of both macros equal
to the ones just built, and the planted faults passed, the derivative's
geometry_refusal_dropped among them. signoff/pending is empty.

2. Checks after the sign-off command
====================================

The following table gives the project's own checks in the same command.

=======================================  ==================================  ==================================
Check                                    ``dwc_engine``                      ``dwc_engine_w256``
=======================================  ==================================  ==================================
Stage spread, flow's extraction          10.5 ps                             1.6 ps
Stage spread, sign-off's extraction      28.1 ps                             23.8 ps
Scan shift                               0 problems                          0 problems
Four-state reset, RTL and netlist        0 problems each                     0 problems each
SLVT share                               7.2%                                7.4%
Floorplan check                          7 passed                            7 passed
Decap in the last fill                   23,002 cells                        18,265 cells, 52.7 pF at SS
=======================================  ==================================  ==================================

For the base the command also ran the following, all passing: release
1.2's and release 1.4's benches on the RTL and on the routed netlist,
each with 12 runs and no unexpected difference; the abstract against
release 1.2's; the comparison with release 1.4::

    check-base-build: build/synth/dwc_engine.v equals release 1.4
    check-base-build: build/layout/place/dwc_engine.def equals release 1.4
    check-base-views: 19 views of build/handoff/SHA256SUMS equal release 1.4
    check-base-views: build/layout/final/dwc_engine.def equals release 1.4

the rehearsal's own checks with its equivalence proof (EQUIVALENT, exit
0), and the five survivor proofs, each proved.

3. Figures
==========

The following table gives the sign-off's figures of the release run.

=====================  ==============  ==============  ==============  ==============
Configuration          Setup, SS       Hold, worst     Power, TT       Die
=====================  ==============  ==============  ==============  ==============
dwc_engine             +141.1 ps       +8.3 ps         37.26 mW        21,098 um2
dwc_engine_od          +31.1 ps        +8.3 ps         42.20 mW        21,098 um2
dwc_engine_metal       +140.9 ps       +8.4 ps         37.26 mW        21,098 um2
dwc_engine_od_metal    +30.9 ps        +8.4 ps         42.20 mW        21,098 um2
dwc_engine_w256        +141.9 ps       +8.8 ps         37.47 mW        14,763 um2
dwc_engine_w256_od     +31.9 ps        +8.8 ps         41.90 mW        14,763 um2
=====================  ==============  ==============  ==============  ==============

The derivative's routed DEF and its hand-off checksums equal run 023's
byte for byte, as does the rehearsal's routed DEF, so the views and
figures of run 023 are those of release 1.5. The base's equal release
1.4's.

4. Not run
==========

Gate-level simulation with delays and test patterns were not made, for
either macro. Every figure that rests on the SRAMs' typical views is an
estimate.
