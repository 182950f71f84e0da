.. ============================================================================
.. 017_release_1_2.rst
.. Release run of version 1.2
.. ============================================================================

============================
Run 017: release 1.2
============================

1. Run
======

Commit 7fb6f95 was cloned into a fresh folder beside the locked limits,
with the build folder a link to an empty folder, and built and judged by
one command with eight threads.

=================================================  ======  ============
Command                                            Result  Time
=================================================  ======  ============
``make signoff THREADS=8 SIGNOFF_ARGS=--release``  exit 0  118 min 18 s
=================================================  ======  ============

The command builds release 1.1 from synthesis to its views, then the ECO
of release 1.2 and its views, and runs the sign-off command with the
release bars on all four configurations, one after the other. They ended
with::

    SIGNOFF PASS dwc_engine: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS dwc_engine_od: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS dwc_engine_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS dwc_engine_od_eco: 32 passed; not applicable: antenna, levels

with ``release`` true in all four reports and no check left out. In each,
the record check passed all 23 figures against runs/signoff.csv, the
rebuilt check found the committed views equal to the ones just built, and
the lock check found the locked files unchanged. The faults check caught
all seven planted faults of the release configurations and all eight of
the ECO's, the released bench's wrong default included. The frozen check
of both ECO configurations found the ports, pins, pin order and outline
unchanged, no start cell moved, and the 62 new clock cells and 62
removed cells of the generated table, each matching a change.
signoff/pending is empty.

The own checks, run by ``make signoff`` after the sign-off command, all
passed on both layouts. The lines of the ECO's are::

    PASS: stage spread 97.4 ps (limit 140 ps), sum +150.2 ps to win +247.6 ps, build/eco/layout/final/stage_slack_943.rpt
    PASS: stage spread 97.4 ps (limit 140 ps), sum +40.2 ps to win +137.6 ps, build/eco/layout/final/stage_slack_833.rpt
    scan_shift: PASS, 0 problems
    reset_check: rtl PASS, 0 problems
    reset_check: netlist PASS, 0 problems
    vt_mix: PASS, SLVT 21.7 % of 31614 cells, limit 25 %
    PASS scan: 18 chains of 311 to 328 flops (5.5 %), 5666 scan flops, 1 lockup latches, scan enable on 512 nets of at most 16
    Verdict: EQUIVALENT (exit 0)
    PASS: stage spread 105.1 ps (limit 140 ps), sum +156.7 ps to win +261.8 ps, build/eco/paths/dwc_engine_eco/stage_slack.rpt
    PASS: stage spread 105.1 ps (limit 140 ps), sum +46.7 ps to win +151.8 ps, build/eco/paths/dwc_engine_od_eco/stage_slack.rpt
    released_bench: PASS, 12 runs, no unexpected difference (8.7 s of runs)
    released_bench: PASS, 12 runs, no unexpected difference (17.5 s of runs)

The two released bench lines are those of the patched RTL and of the
ECO's routed netlist. In both, the ring run showed 7 IDENT, 6 answered
0x2D and 7 clamped-frame differences, every other run one IDENT
difference (``ring_reset`` 16 and 14), and nothing else.

2. Figures
==========

The routed DEFs of both releases equal those of run 016 byte for byte,
and so do all 21 hand-off files of each release (doc/release.rst). The
figures are therefore those of run 016 for release 1.2 and of run 012 for
release 1.1, as the README gives them.

3. After the release
====================

The proofs on the surviving mutants (checks document, section 10) and
the patched bench's check of the first ready after a core reset with a
commit pending, which catches survivor 34, landed after commit 7fb6f95
and were not part of this build. With that check, a mutants run of
``dwc_engine_eco`` caught 28 of 30 mutants and 20 of 20 in control logic.
The release build's own mutants check caught 27 of 30, as in run 016.
