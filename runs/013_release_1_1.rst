.. ============================================================================
.. 013_release_1_1.rst
.. Release run of version 1.1
.. ============================================================================

============================
Run 013: release 1.1
============================

1. Run
======

Commit 152eec1 was cloned into a fresh folder beside the locked limits,
with the build folder a link to an empty folder and an empty home
folder, and built and judged by the three commands below with eight
threads, one after the other on one machine.

====================================================  ======  ===========
Command                                               Result  Time
====================================================  ======  ===========
``make signoff THREADS=8``                            exit 0  42 min 45 s
``signoff run signoff/dwc_engine.toml --release``     exit 0  8 min 17 s
``signoff run signoff/dwc_engine_od.toml --release``  exit 0  10 min 4 s
====================================================  ======  ===========

The two release runs ended with::

    SIGNOFF PASS dwc_engine: 31 passed; not applicable: frozen, antenna,
    levels
    SIGNOFF PASS dwc_engine_od: 31 passed; not applicable: frozen,
    antenna, levels

with ``release`` true in both reports and no check left out. In each, the
record check passed all 23 figures against runs/signoff.csv, the rebuilt
check found the committed views equal to the ones just built, the lock
check found the locked files unchanged, and the faults check caught all
seven planted faults. signoff/pending is empty. The own checks, run by
``make signoff``, all passed::

    PASS: stage spread 96.9 ps (limit 140 ps), sum +150.2 ps to win +247.1 ps, stage_slack_943.rpt
    PASS: stage spread 96.9 ps (limit 140 ps), sum +40.2 ps to win +137.1 ps, stage_slack_833.rpt
    scan_shift: PASS, 0 problems
    reset_check: rtl PASS, 0 problems
    reset_check: netlist PASS, 0 problems
    vt_mix: PASS, SLVT 21.3 % of 31056 cells, limit 25 %
    6 passed, 0 failed (floorplan and scan check)

2. Figures
==========

The routed DEF of the release build equals that of run 012 byte for byte,
and so do all 21 hand-off files (doc/release.rst) and both bins' path
excerpts. The figures are therefore those of run 012: setup +156.7 ps at
943 ps and +46.7 ps at 833 ps, hold +9.7 ps at FF in both bins, stage
spread 96.9 ps, static IR drop 0.76% and 0.86%, 63.5 and 72.0 mW on the
sustained workload, 31,056 placed cells with 21.3% SLVT, mutants 90% and
100%, coverage 99.9% and 99.1%.

On the same commit, .ci/run passed on a fresh clone with an empty home
folder in 9 min 56 s. Commit a1cec12 later changed how the layout scripts
find the stage slack script. The layout and all 21 hand-off files rebuilt
from it equal those of the release build byte for byte.

3. Not checked
==============

The release run does not widen what run 012 left unchecked: the SRAM's
typical-only view and missing layout, the delay-free shift simulation,
the absence of test patterns, and the TT Liberty model, which was not
compared with sign-off timing.
