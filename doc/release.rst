.. ============================================================================
.. release.rst
.. Release notes of the engine hard macro
.. ============================================================================

=============================
dwc_engine: release notes
=============================

1. Release 1.0
==============

Release 1.0 is the routed engine of commit 88d0b83, with four lanes, a
core of 285.12 x 71.28 um and a die of 287.28 x 73.44 um. It was built
from a clean checkout with an empty build folder by ``make signoff``, and
then judged by ``signoff run signoff/dwc_engine.toml --release`` (run 010).
Every check of the sign-off command passed with nothing listed in
signoff/pending, the project's own checks passed, and all three exit
criteria of the block owner hold on this one build.

2. Views
========

The views are written by ``make handoff`` into build/handoff. The LEF, the
Liberty models and the constraints are also kept in views/, and the
sign-off compares them with the ones it has just built. The netlist, the
GDS and the SPEF are not kept in the repository and are rebuilt by
``make handoff``. The following table gives each view of the release
build with the first 16 digits of its SHA-256 checksum. The full checksums
are in build/handoff/SHA256SUMS.

============================  ================  =========================
View                          SHA-256 (start)   Kept in
============================  ================  =========================
``dwc_engine.gds``            ea7ec3fac86d74d0  build only
``dwc_engine.lef``            4ec00b0ae15a9102  views/
``dwc_engine.v``              93f8ca551daf9b6f  build only
``dwc_engine_SS.lib``         d93a5bd9778e5912  views/
``dwc_engine_TT.lib``         a789185942b04a36  views/
``dwc_engine_FF.lib``         1221794232220a1f  views/
``dwc_engine_SS.spef``        4b89a259e1e026d0  build only
``dwc_engine_TT.spef``        4b89a259e1e026d0  build only
``dwc_engine_FF.spef``        4b89a259e1e026d0  build only
``dwc_engine_func_SS.sdc``    b07c068d1d6e35ba  views/
``dwc_engine_func_TT.sdc``    1a5c149b1f71bf8d  views/
``dwc_engine_func_FF.sdc``    798921e6892ef8b0  views/
``dwc_engine_shift_SS.sdc``   36fb4f0fb19e10da  views/
``dwc_engine_shift_TT.sdc``   9e1e7a7c7c1fb1c6  views/
``dwc_engine_shift_FF.sdc``   34419bcad6fb0928  views/
============================  ================  =========================

The three SPEF files are one extraction, since the platform has one set
of extraction rules. The views of the release build are identical, byte
for byte, to those of run 009, which was built in a working folder from
the same commit's flow.

3. Run records
==============

The runs that decided the design are recorded in runs/, and the table in
runs/runs.rst gives their figures. The following records stand behind
release 1.0.

======================================  =====================================================
Record                                  Content
======================================  =====================================================
007_signoff_pass.rst                    first whole sign-off pass, scan chains 14.1% apart
008_stage_balance_and_data_flow.rst     stage spread trials and the plan's data flow
009_signoff_balanced.rst                whole sign-off with balanced chains, worst paths
010_release.rst                         release run from a clean checkout
======================================  =====================================================

4. Known limits
===============

The kit's SRAM has a typical timing view only and no layout. Every figure
on a path through the SRAMs, the power and the IR drop are therefore
estimates, and the GDS holds the ten SRAMs as empty cells that the top
level fills when it merges their layout (integration notes, section 7).
The requantizers and the output buffer sit near the east end rather than
beside their lanes and at the south centre, because the plan's placement
overflowed global routing (run 008). Three mutants of the RTL survive the
testbench, and the checks document argues that none of them can change
an output. No test patterns were generated, so capture across the clock
domain crossings in scan test is covered by a rule for pattern generation
only.
