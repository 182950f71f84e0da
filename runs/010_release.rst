.. ============================================================================
.. 010_release.rst
.. Release run of version 1.0
.. ============================================================================

===========================
Run 010: release 1.0
===========================

1. Run
======

Commit 88d0b83 was cloned into a fresh folder, with the build folder a
link to an empty folder, and built and judged by the two commands below
with eight threads.

=================================================  ======  ===========
Command                                            Result  Time
=================================================  ======  ===========
``make signoff THREADS=8``                         exit 0  22 min 25 s
``signoff run signoff/dwc_engine.toml --release``  exit 0  11 min 20 s
=================================================  ======  ===========

The release run ended with::

    SIGNOFF PASS dwc_engine: 31 passed; not applicable: frozen, antenna,
    levels

with ``release`` true in its report and no check left out. The record
check passed all 23 figures against runs/signoff.csv, the rebuilt check
found the ten committed views equal to the ones just built, and the
faults check caught all seven planted faults. signoff/pending is empty.
The own checks, run by ``make signoff``, all passed::

    PASS: stage spread 38.3 ps (limit 140 ps), rq2 +109.6 ps to out +147.9 ps
    scan_shift: PASS, 0 problems
    reset_check: rtl PASS, 0 problems
    reset_check: netlist PASS, 0 problems
    vt_mix: PASS, SLVT 16.3 % of 31045 cells, limit 25 %
    PASS scan: 18 chains of 311 to 312 flops (0.3 %), 5606 scan flops,
    1 lockup latches, scan enable on 512 nets of at most 12

2. Figures
==========

The routed DEF of the release build equals that of run 009 byte for byte,
and so do all fifteen hand-off views (doc/release.rst). The figures are
therefore those of run 009: setup +70.8 ps and hold +9.3 ps at the worst
corners, shift setup +591.6 ps, stage spread 38.3 ps, static IR drop
0.76%, 63.5 mW on the sustained workload, 31,045 placed cells, mutants
90% and 100%, coverage 99.9% and 99.1%.

3. Not checked
==============

The release run does not widen what run 009 left unchecked: the SRAM's
typical-only view and missing layout, the delay-free shift simulation,
and the absence of test patterns.
