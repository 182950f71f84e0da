.. ============================================================================
.. 020_release_1_3.rst
.. Release run of version 1.3
.. ============================================================================

============================
Run 020: release 1.3
============================

1. Run
======

Commit 6b868d2 was cloned into a fresh folder beside the locked limits,
with the build folder a link to an empty folder, and built and judged by
one command with eight threads and four make jobs.

=========================================================  ======  ============
Command                                                    Result  Time
=========================================================  ======  ============
``make -j4 signoff THREADS=8 SIGNOFF_ARGS=--release``      exit 2  131 min 50 s
``make metal-equiv`` after commit 66444cd                  exit 0  about 2 min
=========================================================  ======  ============

The command builds release 1.3 from synthesis to its views, then the
metal-only rehearsal on its routed database, and runs the sign-off
command with the release bars on all four configurations. They ended
with::

    SIGNOFF PASS dwc_engine: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS dwc_engine_od: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS dwc_engine_metal: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS dwc_engine_od_metal: 31 passed; not applicable: antenna, rebuilt, levels

with ``release`` true in all four reports. The record check passed every
figure against runs/signoff.csv, the rebuilt check found the committed
views equal to the ones just built, and the faults check caught all eight
planted faults in each configuration. The frozen check of both rehearsal
configurations found ports, pins, pin order, outline, placement, clock
tree and base layers of the release's routed DEF unchanged.
signoff/pending is empty.

The own checks that ``make signoff`` runs after the sign-off command
passed on both layouts: the stage spread at both periods on the flow's
extraction (66.0 ps) and on the sign-off's (81.6 ps), scan shift through
all 18 chains, the four-state reset check of the RTL and the routed
netlist, the Vt mix (SLVT 23.1%), release 1.2's bench on the RTL and the
routed netlist (control, then 12 runs with only the listed differences
each), the abstract against release 1.2's and the proofs on the
surviving mutants. The rehearsal's checks passed the stage spread, scan
shift, reset and Vt checks, and then stopped::

    make[4]: *** [metal/metal.mk:51: build/metal/synth/inputs.sha256] Error 1
    make[3]: *** [metal/metal.mk:159: metal-equiv] Error 2

The equivalence proof's own make, called with the patched RTL_FILES,
stamped the rehearsal's synthesis again with those file names prefixed
twice (``build/metal/src/build/metal/src/rtl/...``), so the proof never
started. This is a fault of the make rule, not of the design. Commit
66444cd lets that make take the rehearsal's netlist as made, and ``make
metal-equiv`` in the same folder then proved the rehearsal's routed
netlist equal to the patched RTL (``Verdict: EQUIVALENT (exit 0)``).

2. Figures
==========

The routed DEF of the release run equals run 018's byte for byte, and so
do the committed views, so the figures of release 1.3 are those of run 018
and those of the rehearsal those of run 019, as the README gives them. The
release run's hand-off checksums equal those of the release notes.
