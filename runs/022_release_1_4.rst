.. ============================================================================
.. 022_release_1_4.rst
.. Release run of version 1.4
.. ============================================================================

============================
Run 022: release 1.4
============================

1. Run
======

Commit 3103bd4 was cloned into a fresh folder beside the locked limits,
with no build folder, and built and judged by one command with eight
threads and four make jobs. ``signoff lock`` passed on the clone before
the run.

=========================================================  ======  =============
Command                                                    Result  Time
=========================================================  ======  =============
``make -j4 signoff THREADS=8 SIGNOFF_ARGS=--release``      exit 0  108 min 13 s
=========================================================  ======  =============

The command builds release 1.4 from synthesis to its views, then the
metal-only rehearsal (revision 0x05) on its routed database, and runs the
sign-off command with the release bars on all four configurations. They
ended with::

    SIGNOFF PASS dwc_engine: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS dwc_engine_od: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS dwc_engine_metal: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS dwc_engine_od_metal: 31 passed; not applicable: antenna, rebuilt, levels

with ``release`` true and nothing in ``not_run`` in all four reports. The
record check passed every figure against runs/signoff.csv, with the wire
length recorded in run 021, and the rebuilt check found the committed
views equal to the ones just built. The frozen check of both rehearsal
configurations found 0 cells added, removed, resized or moved.
signoff/pending is empty.

The checks that ``make signoff`` runs after the sign-off command all
passed, as the log of the run reads:

==================================  ==============================================
Check                               Result
==================================  ==============================================
Stage spread, flow's extraction     10.5 ps at 943 ps and at 833 ps
Stage spread, sign-off's extraction 28.1 ps at 943 ps and at 833 ps
Scan shift                          0 problems
Four-state reset                    RTL and routed netlist, 0 problems each
Vt mix                              SLVT 7.2% of 31,287 cells (limit 25%)
Floorplan                           utilization, keepouts, pin sides, macros,
                                    scan (18 chains of 320 to 321 flops),
                                    spares (farthest register 22.1 um core,
                                    21.4 um ring), layers
Release 1.2's bench, RTL            12 runs, no unexpected difference
Release 1.2's bench, routed netlist 12 runs, no unexpected difference
Abstract against release 1.2's      outline and 268 pins equal
Decap in the last fill              23,002 cells, 75.389 pF at SS
Rehearsal stage spread              14.5 ps at both periods
Rehearsal scan shift, reset, Vt     passed, SLVT 7.2%
Rehearsal equivalence               EQUIVALENT (exit 0)
Proofs on the surviving mutants     five proofs, each proved
==================================  ==============================================

Release 1.3's abstract is the same file as release 1.2's, so the abstract
check also compares release 1.4's with release 1.3's.

2. Figures
==========

The routed DEF of the release run equals run 021's byte for byte, and so
does the rehearsal's routed DEF, and the hand-off checksums
(build/handoff/SHA256SUMS) equal those of the release notes. The figures
of release 1.4 are therefore those of run 021, as the README gives them:
on the workload at TT 37.3 mW at 943 ps and 42.2 mW at 833 ps, setup
+141.1 ps and +31.1 ps at SS, hold +8.3 ps at FF, IR drop 0.47% and 0.53%.

3. Not run and open
===================

* The weaknesses that run 021 lists in its section 9 stand: the SRAM's
  typical-only view, the recovery stage's own hold session, and the
  gate-level simulation with delays and test patterns that are not made.
