.. ============================================================================
.. 026_release_1_6.rst
.. Release run of version 1.6
.. ============================================================================

============================
Run 026: release 1.6
============================

1. Run
======

Commit ba7adc5 was cloned into a fresh folder beside the locked limits,
with no build folder, and built and judged by one command with eight
threads and four make jobs. ``signoff lock`` passed on the clone before
the run.

=========================================================  ======  ============
Command                                                    Result  Time
=========================================================  ======  ============
``make -j4 signoff THREADS=8 SIGNOFF_ARGS=--release``      exit 0  91 min 41 s
=========================================================  ======  ============

The command builds both macros from synthesis to their views, the base's
metal-only rehearsal on its routed database, and runs the sign-off command
with the release bars on all six configurations. They ended with::

    SIGNOFF PASS dwc_engine: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS dwc_engine_od: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS dwc_engine_metal: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS dwc_engine_od_metal: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS dwc_engine_w256: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS dwc_engine_w256_od: 31 passed; not applicable: frozen, antenna, levels

with ``release`` true and nothing in ``not_run`` in all six reports. The
record check passed every figure against runs/signoff.csv as recorded in
run 025, the rebuilt check found the committed views of both macros equal
to the ones just built, and the planted faults failed their checks as
they must, ``held_start_dropped`` among them. signoff/pending is empty.

2. Checks after the sign-off command
====================================

The following table gives the project's own checks in the same command.

=======================================  ==================================  ==================================
Check                                    ``dwc_engine``                      ``dwc_engine_w256``
=======================================  ==================================  ==================================
Stage spread, flow's extraction          2.5 ps                              1.7 ps
Stage spread, sign-off's extraction      20.2 ps                             14.0 ps
Scan shift                               0 problems                          0 problems
Four-state reset, RTL and netlist        0 problems each                     0 problems each
SLVT share                               6.8%                                6.6%
Floorplan check                          7 passed                            7 passed
Decap in the last fill                   23,068 cells, 75.2 pF at SS         17,990 cells, 52.4 pF at SS
=======================================  ==================================  ==================================

For the base the command also ran the following, all passing: release
1.2's and release 1.4's benches on the RTL and on the routed netlist,
each with 12 runs and no unexpected difference, the abstract against
release 1.2's, the rehearsal's own checks with its equivalence proof
(EQUIVALENT, exit 0), and the five survivor proofs, each proved.

3. Figures
==========

The following table gives the sign-off's figures of the release run.

=====================  ==============  ==============  ==============  ==============
Configuration          Setup, SS       Hold, worst     Power, TT       Die
=====================  ==============  ==============  ==============  ==============
dwc_engine             +139.0 ps       +8.6 ps         37.28 mW        21,098 um2
dwc_engine_od          +29.0 ps        +8.6 ps         42.13 mW        21,098 um2
dwc_engine_metal       +139.0 ps       +8.1 ps         37.29 mW        21,098 um2
dwc_engine_od_metal    +29.0 ps        +8.1 ps         42.13 mW        21,098 um2
dwc_engine_w256        +142.3 ps       +6.1 ps         37.39 mW        14,763 um2
dwc_engine_w256_od     +32.3 ps        +6.1 ps         41.82 mW        14,763 um2
=====================  ==============  ==============  ==============  ==============

The routed DEFs of both macros and of the rehearsal, and the hand-off
checksums of both macros, equal run 025's byte for byte, so run 025's
views and figures are those of release 1.6.

``.ci/run`` on a fresh clone of the same commit, with an empty HOME and
only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE in its environment, ended
``ci: 12 passed, 0 failed`` in 15 min 55 s while this run shared the
machine.

4. Not run
==========

Gate-level simulation with delays and test patterns were not made, for
either macro. Every figure that rests on the SRAMs' typical views is an
estimate. ``make check-views`` is not part of the command; run 025 found
the base's scan port models outside its 15 ps (run 025, section 7).
