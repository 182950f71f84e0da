.. ============================================================================
.. release.rst
.. Release notes of the engine hard macro
.. ============================================================================

=============================
dwc_engine: release notes
=============================

1. Releases
===========

The engine has had seven releases, given in the following table. Releases
1.0 to 1.5 were built from a clean checkout with an empty build folder and
judged by the sign-off command's release bars. Release 1.5 added the
derivative ``dwc_engine_w256`` and left the base as release 1.4, and
release 1.6 mends the frame start rule in both. The subsections of each
release are titled without numbers, so that no section number reads as a
release.

=======  ==================  =================================================  ===========
Release  Commit              Content                                            Release run
=======  ==================  =================================================  ===========
1.6      ba7adc5             the frame start rule at a commit mended in both    run 026
                             macros, both laid out anew
1.5      8e6d3b3             the derivative dwc_engine_w256 with ten 128x64     run 024
                             SRAMs for rows of 256 pixels; the base as 1.4
1.4      3103bd4             release 1.3's function with gated SRAM clocks,     run 022
                             a gated sequencer state and Vt recovery
1.3      6b868d2             release 1.2's function on a new layout with        run 020
                             spare cells, revision ties and STATUS bit 10
1.2      7fb6f95             activation clamp as an ECO on release 1.1's        run 017
                             layout
1.1      152eec1             overdrive bin, one layout at 943 ps and 833 ps     run 013
1.0      88d0b83             first signed-off layout at 943 ps                  run 010
=======  ==================  =================================================  ===========

2. Release 1.6
==============

Release 1.6 mends the frame start rule at a commit in both macros. A
frame whose tuser beat completes its handshake no later than the core
edge at which the synchronized commit request rises runs with the
settings active at that handshake, also when the beat waits in the input
register while zero pixels complete the frame before it, and the commit
applies from the next frame (specification, section 8.1). In releases 1.4
and 1.5 such a waiting frame could take the new settings. Nothing else of
the function, the register map, the ports, the clocks, the port budgets,
the rate or the latency changes, and IDENT keeps revision 0x04 in the base
and 0x01 in the derivative.

Both macros were laid out anew with the mended sequencer on the outlines
of releases 1.4 and 1.5. The base's pins and abstract are release 1.2's
(``make check-lef``), and its LEF and the derivative's equal those of
releases 1.4 and 1.5. On the sign-off's workload at TT the base draws
37.3 mW at 943 ps and 42.1 mW at 833 ps, and the derivative 37.4 mW and
41.8 mW.

Release 1.6 is commit ba7adc5. Run 025 laid out both macros and signed
off all six configurations in the working checkout. In the release run
(run 026), ``make -j4 signoff THREADS=8 SIGNOFF_ARGS=--release`` built both
macros and the base's metal-only rehearsal from a clean checkout of that
commit with an empty build folder, beside the locked limits, and ended
with exit 0 in 92 min. All six configurations ended in SIGNOFF PASS with
the release bars, and the project's own checks passed on both layouts.
The routed DEFs and the views of both macros equal run 025's byte for
byte.

Views of release 1.6
--------------------

``make handoff`` and ``make w256-handoff`` write the views into
build/handoff and build/w256/handoff, and the LEF, the Liberty models and
both bins' constraints are also kept in views/, views/od, views/w256 and
views/w256/od, where each bin's sign-off compares them with the ones it
has just built. The following table gives each view of the base in run
025 with the first 16 digits of its SHA-256 checksum. The full checksums
are in build/handoff/SHA256SUMS.

=================================  ================  =====================
View                               SHA-256 (start)   Kept in
=================================  ================  =====================
``dwc_engine.gds``                 c0e8b0daab5bee36  build only, both bins
``dwc_engine.lef``                 4ec00b0ae15a9102  views/, both bins
``dwc_engine.v``                   632e93b8ca5030a3  build only, both bins
``dwc_engine_FF.lib``              e45c5a2c4778c2c0  views/, both bins
``dwc_engine_SS.lib``              14f94413b5acc896  views/, both bins
``dwc_engine_TT.lib``              6b1de95cbeedf60c  views/, both bins
``dwc_engine_every_corner.spef``   b9b8e654b1d7050d  build only, both bins
``dwc_engine_func_FF.sdc``         f80c03df006fdc55  views/
``dwc_engine_func_SS.sdc``         1f77be14441bfc0d  views/
``dwc_engine_func_TT.sdc``         50b7a919d8545b29  views/
``dwc_engine_shift_FF.sdc``        d9d0782918db3e31  views/
``dwc_engine_shift_SS.sdc``        d36838647faa9dd0  views/
``dwc_engine_shift_TT.sdc``        7a4341bc4bed7d43  views/
``od/dwc_engine_od_func_FF.sdc``   c854b94a07764486  views/od/
``od/dwc_engine_od_func_SS.sdc``   35461d17d86c5119  views/od/
``od/dwc_engine_od_func_TT.sdc``   0213ecff08a309ef  views/od/
``od/dwc_engine_od_shift_FF.sdc``  57517bc7f5dd37b5  views/od/
``od/dwc_engine_od_shift_SS.sdc``  d497190752da3505  views/od/
``od/dwc_engine_od_shift_TT.sdc``  34a6eddce2af101d  views/od/
=================================  ================  =====================

The following table gives the derivative's views in the same way, from
build/w256/handoff/SHA256SUMS.

======================================  ================  ======================
View                                    SHA-256 (start)   Kept in
======================================  ================  ======================
``dwc_engine_w256.gds``                 2ca81c48869e1c19  build only, both bins
``dwc_engine_w256.lef``                 4700f024e1504e3b  views/w256/, both bins
``dwc_engine_w256.v``                   d49606a4c76e589e  build only, both bins
``dwc_engine_w256_FF.lib``              ce26867e6fa46a68  views/w256/, both bins
``dwc_engine_w256_SS.lib``              54ec2c4425708847  views/w256/, both bins
``dwc_engine_w256_TT.lib``              e830a0ddce2618dd  views/w256/, both bins
``dwc_engine_w256_every_corner.spef``   dd4337961a2d39fb  build only, both bins
``dwc_engine_w256_func_FF.sdc``         6cd8ece1bdddd0fb  views/w256/
``dwc_engine_w256_func_SS.sdc``         506ecfd3ae605115  views/w256/
``dwc_engine_w256_func_TT.sdc``         b31a04ec76e8f01a  views/w256/
``dwc_engine_w256_shift_FF.sdc``        fcc14b6bd1471a61  views/w256/
``dwc_engine_w256_shift_SS.sdc``        b4c9bce3f2f26e9b  views/w256/
``dwc_engine_w256_shift_TT.sdc``        e07fe9f35ab66981  views/w256/
``od/dwc_engine_w256_od_func_FF.sdc``   58ff235d00332591  views/w256/od/
``od/dwc_engine_w256_od_func_SS.sdc``   50846c6852661acc  views/w256/od/
``od/dwc_engine_w256_od_func_TT.sdc``   e1942713aefd4b74  views/w256/od/
``od/dwc_engine_w256_od_shift_FF.sdc``  66812633ceb4cfdc  views/w256/od/
``od/dwc_engine_w256_od_shift_SS.sdc``  5bed0c8791918bab  views/w256/od/
``od/dwc_engine_w256_od_shift_TT.sdc``  e1486447d80a6c0e  views/w256/od/
======================================  ================  ======================

3. Release 1.5
==============

Release 1.5 adds ``dwc_engine_w256``, the engine for strips of at most 256
pixels a row (specification, section 19). It has release 1.4's function,
clocks, speed bins, ports, port budgets, rate and latency, with ten
``fakeram7_128x64`` in place of the ten ``fakeram_256x64`` on a die of
239.814 x 61.56 um, 14,763 um2, derived from its own synthesis. A GEOMETRY
write of a last column of 256 or more is refused with the ring's ERROR
answer, and IDENT reads 0xDC34_01xx. On the sign-off's workload at TT it
draws 37.5 mW at 943 ps and 41.9 mW at 833 ps, against the locked goals
of 40.0 and 45.0 mW. The base ``dwc_engine`` stays release 1.4: its
synthesized netlist, placed and routed DEF and all 19 views equal release
1.4's byte for byte.

Release 1.5 is commit 8e6d3b3. Run 023 laid the derivative out and signed
both of its bins off in the working checkout. In the release run (run
024), ``make -j4 signoff THREADS=8 SIGNOFF_ARGS=--release`` built the
base, its metal-only rehearsal and the derivative from a clean checkout of
that commit with an empty build folder, beside the locked limits, and
ended with exit 0 in 89 min. All six configurations ended in SIGNOFF PASS
with the release bars, and the project's own checks passed on both
layouts. The derivative's routed DEF and views equal run 023's byte for
byte, and the base's equal release 1.4's.

A top that places the derivative takes its views from views/w256 and
views/w256/od. Its pins keep the base's order, and its notes are section
14 of the integration notes.

Views of release 1.5
--------------------

The derivative's views are written by ``make w256-handoff`` into
build/w256/handoff, and the LEF, the Liberty models and both bins'
constraints are also kept in views/w256 and views/w256/od, where each
bin's sign-off compares them with the ones it has just built. The
following table gives each view of runs 023 and 024, which are equal,
with the first 16 digits of
its SHA-256 checksum. The full checksums are in
build/w256/handoff/SHA256SUMS. The base's views were release 1.4's, whose
table follows in section 4.

======================================  ================  ======================
View                                    SHA-256 (start)   Kept in
======================================  ================  ======================
``dwc_engine_w256.gds``                 7fad5cbaad481807  build only, both bins
``dwc_engine_w256.lef``                 4700f024e1504e3b  views/w256/, both bins
``dwc_engine_w256.v``                   963e77775b40ccce  build only, both bins
``dwc_engine_w256_FF.lib``              2bd47baa1c938fc1  views/w256/, both bins
``dwc_engine_w256_SS.lib``              9bb6b2eb025990cd  views/w256/, both bins
``dwc_engine_w256_TT.lib``              4ddc7d9d18ce6290  views/w256/, both bins
``dwc_engine_w256_every_corner.spef``   fe700401b19e5595  build only, both bins
``dwc_engine_w256_func_FF.sdc``         b407deca4e4534cb  views/w256/
``dwc_engine_w256_func_SS.sdc``         bdbca06c7732bf86  views/w256/
``dwc_engine_w256_func_TT.sdc``         f33de929070d1a3d  views/w256/
``dwc_engine_w256_shift_FF.sdc``        601cd46da4c5bd70  views/w256/
``dwc_engine_w256_shift_SS.sdc``        25492509d8e5577b  views/w256/
``dwc_engine_w256_shift_TT.sdc``        4ace0cc0a4608cdd  views/w256/
``od/dwc_engine_w256_od_func_FF.sdc``   6c793b0144edd4e6  views/w256/od/
``od/dwc_engine_w256_od_func_SS.sdc``   930e7042c702eb6d  views/w256/od/
``od/dwc_engine_w256_od_func_TT.sdc``   78ed7344adbf1d52  views/w256/od/
``od/dwc_engine_w256_od_shift_FF.sdc``  1da2e6019ac4e2dc  views/w256/od/
``od/dwc_engine_w256_od_shift_SS.sdc``  55dec92181d70c59  views/w256/od/
``od/dwc_engine_w256_od_shift_TT.sdc``  9f40288349068c2e  views/w256/od/
======================================  ================  ======================

4. Release 1.4
==============

Release 1.4 is release 1.3's function laid out anew from synthesis on,
with the clocks that do no work stopped (specification, section 18). Each
SRAM takes its clock from a gate of its own that opens only in the cycles
of its access, the sequencer's slot state sits behind a gate that opens
only when it can change, and a stage after the last routed repair raises
the threshold voltage of cells with setup slack to spare. On the
sign-off's workload at TT the engine draws 37.3 mW at 943 ps and 42.2 mW
at 833 ps, against 62.7 and 71.0 mW for release 1.3 and the locked goals
of 44.0 and 50.0 mW. IDENT's revision byte reads 0x04. Each spare group
now holds two flops of each clock domain, so every register lies within
23 um of a spare flop of its own domain. Outline, pins, pin order, port
names, latency in cycles, rate and port budgets are those of release 1.3,
and the abstract equals release 1.3's byte for byte.

Release 1.4 is commit 3103bd4. Run 021 laid it out and judged it by the
release bars in the working checkout. In the release run (run 022),
``make -j4 signoff THREADS=8 SIGNOFF_ARGS=--release`` built it from a clean
checkout of that commit with an empty build folder, beside the locked
limits, with its metal-only rehearsal, and ended with exit 0 in 108 min.
``dwc_engine``, ``dwc_engine_od``, ``dwc_engine_metal`` and
``dwc_engine_od_metal`` each ended in SIGNOFF PASS with the release bars,
and the project's own checks passed on both layouts. The routed DEF of
the release run, and the rehearsal's, equal run 021's byte for byte.

A top that used release 1.3 takes the views of release 1.4 in views/ and
views/od. The following changed for it.

* The LEF is the same file as release 1.3's. The Liberty models, the
  constraints, the netlist, the GDS and the parasitics are new.
* The power that the NPU budgets for each engine is given for the
  workload, a stride-2 stream and idle in the integration notes, section
  13.
* The reset pins' arcs in the models and how the top times them are in
  the integration notes, section 4.1.
* A host sees IDENT's revision 0x04 and nothing else new.

Views of release 1.4
--------------------

The views are written by ``make handoff`` into build/handoff, and the LEF,
the Liberty models and both bins' constraints are also kept in views/ and
views/od, where each bin's sign-off compares them with the ones it has
just built. The following table gives each view of runs 021 and 022,
which are equal, with the first 16 digits of its SHA-256 checksum. The
full checksums are in build/handoff/SHA256SUMS.

=================================  ================  =====================
View                               SHA-256 (start)   Kept in
=================================  ================  =====================
``dwc_engine.gds``                 ff482e278674550c  build only, both bins
``dwc_engine.lef``                 4ec00b0ae15a9102  views/, both bins
``dwc_engine.v``                   1c0ef40e9846263b  build only, both bins
``dwc_engine_FF.lib``              9947de5ccb632c64  views/, both bins
``dwc_engine_SS.lib``              a8fd0847b5c223d5  views/, both bins
``dwc_engine_TT.lib``              56f594fbcfa0e750  views/, both bins
``dwc_engine_every_corner.spef``   d7975fea244b3cb5  build only, both bins
``dwc_engine_func_FF.sdc``         f8c8c0bb7ce50878  views/
``dwc_engine_func_SS.sdc``         665cb52a7937c80c  views/
``dwc_engine_func_TT.sdc``         0f8dbc268d2bf0d0  views/
``dwc_engine_shift_FF.sdc``        534d7f4ea8a39ad9  views/
``dwc_engine_shift_SS.sdc``        587b20659ac42927  views/
``dwc_engine_shift_TT.sdc``        3fe748cd7ea004ba  views/
``od/dwc_engine_od_func_FF.sdc``   a14f18901a51d1b0  views/od/
``od/dwc_engine_od_func_SS.sdc``   e7a3d5e021ee1f56  views/od/
``od/dwc_engine_od_func_TT.sdc``   575d52c9c22c969a  views/od/
``od/dwc_engine_od_shift_FF.sdc``  e827649bd47a4f72  views/od/
``od/dwc_engine_od_shift_SS.sdc``  a841dbb5dd7f4a99  views/od/
``od/dwc_engine_od_shift_TT.sdc``  f337c2d7ee98e753  views/od/
=================================  ================  =====================

The files in views/ and views/od are identical, byte for byte, to those of
the table.

Run records of release 1.4
--------------------------

The following record stands behind release 1.4.

=========================  ======================================================
Record                     Content
=========================  ======================================================
021_power_recovery.rst     layout with gated SRAM clocks, power split before and
                           after, hold buffers, Vt recovery, spare reach, the
                           reset arcs, whole sign-off of all four configurations
022_release_1_4.rst        release run of all four configurations from a clean
                           checkout
=========================  ======================================================

5. Release 1.3
==============

Release 1.3 is release 1.2's function laid out anew from synthesis on,
with the clamp in the sources. Two things change on the ring. STATUS
gains bit 10, RING_RESET, which reads 1 from the first answered cycle
after every ring reset until the host writes STATUS, and IDENT's revision
byte reads 0x03. Each revision bit is driven by its own tie cell, with a
tie of the other polarity beside it, so that a later revision is a change
of metal only. 24 groups of spare cells (336 cells, 1.07% of the placed
cells) stand across the standard-cell area, no sampled point of which
lies farther than 21.5 um from a group, so that a late fix can be made in
metal alone. Decap cells went in with the last fill, after the last
routed repair (21,120 cells, 69.65 pF at SS). Outline, pins, pin order,
port names, latency in cycles, rate and port budgets are those of release
1.2, and the abstract equals release 1.2's byte for byte, so the NPU
takes release 1.3 as a drop-in replacement (specification, section 17.9).

Release 1.3 is commit 6b868d2. Run 018 laid it out and signed it off
whole in both bins with the locked limits of release 1.2, and the release
run (run 020) built it from a clean checkout of that commit with an empty
build folder by ``make -j4 signoff THREADS=8 SIGNOFF_ARGS=--release``. The
routed DEF of the release run equals run 018's byte for byte. Both bins
and both configurations of the metal-only rehearsal (run 019), which is
never released, ended in SIGNOFF PASS with the release bars and nothing
listed in signoff/pending, and the project's own checks passed. The
rehearsal's equivalence proof stopped on a fault of its make rule in that
run and passed in the same folder after commit 66444cd mended the rule.

A top that used release 1.2 takes the views of release 1.3 in views/ and
views/od. The following changed for it.

* The LEF is the same file as release 1.2's. The Liberty models, the
  constraints, the netlist, the GDS and the parasitics are new.
* The parasitics are handed off once, as ``dwc_engine_every_corner.spef``,
  because the kit has one set of RC rules and the three files by corner of
  earlier releases held the same extraction. It serves every corner and
  both bins.
* Setup at SS is +144.2 ps at 943 ps and +34.2 ps at 833 ps (release 1.2:
  +148.4 and +38.4 ps), and the worst hold at FF is +9.6 ps (+9.7 ps).
* The mean ``core_clk`` insertion delay on the sign-off's extraction is
  307.7 ps at SS and 181.4 ps at FF, against 280.0 ps at SS in release
  1.2, so the top balances its clock to the engine anew. The integration
  notes give it by sink group (section 3).
* The 18 scan chains hold 317 or 318 flops, the spare flops included
  (integration notes, section 9.2).
* The host clears STATUS before its first staging write of a layer, and
  reads bit 10 once the commit has been taken (COMMIT reads 0) and before
  the frame that uses it starts. If bit 10 is 1, the host writes 0x2D and
  commits again (integration notes, section 12). A host of release 1.2
  gets release 1.2's results, and sees bit 10 in its STATUS reads and
  revision 0x03 in IDENT.

Views of release 1.3
--------------------

The views are written by ``make handoff`` into build/handoff. The LEF, the
Liberty models and both bins' constraints are also kept in views/ and
views/od, and each bin's sign-off compares them with the ones it has just
built. The netlist, the GDS and the SPEF are not kept in the repository
and are rebuilt by ``make handoff``. The following table gives each view
of run 018 with the first 16 digits of its SHA-256 checksum. The full
checksums are in build/handoff/SHA256SUMS.

=================================  ================  =====================
View                               SHA-256 (start)   Kept in
=================================  ================  =====================
``dwc_engine.gds``                 7f83f618b4d36cc6  build only, both bins
``dwc_engine.lef``                 4ec00b0ae15a9102  views/, both bins
``dwc_engine.v``                   d229e5035667f082  build only, both bins
``dwc_engine_FF.lib``              655dfd62040943fc  views/, both bins
``dwc_engine_SS.lib``              d6d31d2191e31a86  views/, both bins
``dwc_engine_TT.lib``              db33a1eb24c393f6  views/, both bins
``dwc_engine_every_corner.spef``   b0288c0479fb3343  build only, both bins
``dwc_engine_func_FF.sdc``         ef511ec79bbacb36  views/
``dwc_engine_func_SS.sdc``         c994f2964a392b74  views/
``dwc_engine_func_TT.sdc``         14e29519776104f8  views/
``dwc_engine_shift_FF.sdc``        c16d13b795172f06  views/
``dwc_engine_shift_SS.sdc``        37862a700f7b94f2  views/
``dwc_engine_shift_TT.sdc``        15d83fc51e5c05d8  views/
``od/dwc_engine_od_func_FF.sdc``   0addbc049eb48d6f  views/od/
``od/dwc_engine_od_func_SS.sdc``   e5d0f040a709e347  views/od/
``od/dwc_engine_od_func_TT.sdc``   279801e5000707f6  views/od/
``od/dwc_engine_od_shift_FF.sdc``  1c8f2949a8636f9a  views/od/
``od/dwc_engine_od_shift_SS.sdc``  4ecfbabfdfba27b8  views/od/
``od/dwc_engine_od_shift_TT.sdc``  7c87d403f323dee8  views/od/
=================================  ================  =====================

The files in views/ and views/od are identical, byte for byte, to those of
the table. The release run builds every view again from the release
commit.

Run records of release 1.3
--------------------------

The following record stands behind release 1.3.

=========================  ======================================================
Record                     Content
=========================  ======================================================
018_respin_layout.rst      layout with spare cells, revision ties and decap,
                           whole sign-off of both bins, the ``m_axis_tready``
                           port path
=========================  ======================================================

6. Release 1.2
==============

Release 1.2 adds the output activation clamp to release 1.1: every
result is clamped to the range of the new ACTIVATION register at 0x2D
after the zero point and the saturation, and IDENT's revision byte reads
0x02. Ports, pins, pin order, outline, latency in cycles, rate and port
budgets are those of release 1.1, and a host of release 1.1 that writes
only the addresses mapped there gets release 1.1's results (integration
notes, section 11). It is commit 7fb6f95. The change is an ECO: the RTL,
bench and scripts of release 1.1 stay as they are, the changes are
patches in eco/ of that commit, and the layout is a scripted stage on the
routed database of release 1.1 (specification, sections 15 and 16). It was built
from a clean checkout with an empty build folder by ``make signoff
SIGNOFF_ARGS=--release``, which runs the sign-off command with the release
bars on both bins of release 1.1 and both of release 1.2 (run 017). All
four ended in SIGNOFF PASS with nothing listed in signoff/pending, and
the project's own checks passed on both layouts.

A top that used release 1.1 takes the new views of release 1.2, which
release 1.2's commit keeps in views/eco. The following changed for it.

* The LEF is the same file as release 1.1's.
* Setup at SS is +148.4 ps at 943 ps and +38.4 ps at 833 ps (release 1.1:
  +156.7 and +46.7 ps), and the worst hold at FF is +9.7 ps as before.
* The ``core_clk`` insertion delay at SS is 280.0 ps (279.4 ps in release
  1.1).
* The host writes ACTIVATION with the other staging registers, again after
  every ring reset, and reads it back where it does not order the ring
  resets itself (integration notes, section 11.2).

Views of release 1.2
--------------------

In release 1.2's commit the views are written by ``make eco-handoff`` into
build/eco/handoff. The LEF, the Liberty models and both bins' constraints
are also kept in views/eco of that commit, and the sign-off of each ECO
configuration compares them with the ones it has just built. The ECO's
make rules and views/eco belong to release 1.2's commit and are not in
later ones. The following table gives each view of the release build with
the first 16 digits of its SHA-256 checksum. The full checksums are in
build/eco/handoff/SHA256SUMS.

=================================  ================  =====================
View                               SHA-256 (start)   Kept in
=================================  ================  =====================
``dwc_engine.gds``                 05fbba64cd6beb16  build only, both bins
``dwc_engine.lef``                 4ec00b0ae15a9102  views/eco/, both bins
``dwc_engine.v``                   a91e2ab5ce3eaa47  build only, both bins
``dwc_engine_FF.lib``              66d47eafca9b77aa  views/eco/, both bins
``dwc_engine_FF.spef``             0766d4cb1bcade05  build only, both bins
``dwc_engine_SS.lib``              50349c843a528323  views/eco/, both bins
``dwc_engine_SS.spef``             0766d4cb1bcade05  build only, both bins
``dwc_engine_TT.lib``              8c550c5d1ccb75d8  views/eco/, both bins
``dwc_engine_TT.spef``             0766d4cb1bcade05  build only, both bins
``dwc_engine_func_FF.sdc``         e05846e1f8bfa57a  views/eco/
``dwc_engine_func_SS.sdc``         7079afd20b339b33  views/eco/
``dwc_engine_func_TT.sdc``         0cb7a04b92a687ee  views/eco/
``dwc_engine_shift_FF.sdc``        a747c65b8168efbf  views/eco/
``dwc_engine_shift_SS.sdc``        a941449bf21404cf  views/eco/
``dwc_engine_shift_TT.sdc``        c59af5ec728508d4  views/eco/
``od/dwc_engine_od_func_FF.sdc``   9bd4f99b53e8b031  views/eco/od/
``od/dwc_engine_od_func_SS.sdc``   ee3dbec915cb2400  views/eco/od/
``od/dwc_engine_od_func_TT.sdc``   bee16534f07f7e6f  views/eco/od/
``od/dwc_engine_od_shift_FF.sdc``  f0790c7965689b08  views/eco/od/
``od/dwc_engine_od_shift_SS.sdc``  e61655d49fc634a1  views/eco/od/
``od/dwc_engine_od_shift_TT.sdc``  acbac9775b1ce28e  views/eco/od/
=================================  ================  =====================

The three SPEF files are one extraction of the one layout. The views of
the release build are identical, byte for byte, to those of run 016, and
the release build also rebuilt the views of release 1.1 byte for byte.

Run records of release 1.2
--------------------------

The following records stand behind release 1.2.

===========================  ======================================================
Record                       Content
===========================  ======================================================
015_clamp_eco_trials.rst     ECO trials of the clamp and the netlist update
016_clamp_eco_signoff.rst    whole sign-off of both ECO bins, with the ECO's cells
017_release_1_2.rst          release run of all four configurations
===========================  ======================================================

7. Release 1.1
==============

Release 1.1 adds the overdrive bin: the engine of release 1.0, with the
same RTL, ports, registers, latency in cycles, outline and pins, on one
new layout that is signed off at 943 ps (``dwc_engine``) and at 833 ps
(``dwc_engine_od``). It is commit 152eec1. It was built from a clean
checkout with an empty build folder by ``make signoff``, and then judged
by ``signoff run --release`` on each bin's configuration (run 013). Every
check of the sign-off command passed in both bins with nothing listed in
signoff/pending, the project's own checks passed on the one layout, and
the block owner's three exit criteria hold in both bins on this one
build.

The layout differs from release 1.0, so a top that used release 1.0 takes
the new views of both kinds. The following changed for it.

* The layout is repaired at 833 ps and its hold repaired again on the
  routed wires. Setup at SS in the base bin rose from +70.8 to +156.7 ps,
  and the worst hold at FF from +9.3 to +9.7 ps.
* The ``core_clk`` insertion delay is 279.4 ps at SS and 163.5 ps at FF,
  about 24 ps shorter than in release 1.0 (integration notes, section 3).
* The stand-alone constraints of the overdrive bin are new, in views/od.
  The LEF is unchanged, and one set of Liberty models serves both bins.

Views of release 1.1
--------------------

The views are written by ``make handoff`` into build/handoff. The LEF, the
Liberty models and both bins' constraints are also kept in views/, and
each bin's sign-off compares them with the ones it has just built. The
netlist, the GDS and the SPEF are not kept in the repository and are
rebuilt by ``make handoff``. The following table gives each view of the
release build with the first 16 digits of its SHA-256 checksum. The full
checksums are in build/handoff/SHA256SUMS.

=================================  ================  =====================
View                               SHA-256 (start)   Kept in
=================================  ================  =====================
``dwc_engine.gds``                 ee93cd144bf1aa50  build only, both bins
``dwc_engine.lef``                 4ec00b0ae15a9102  views/, both bins
``dwc_engine.v``                   7d12ab33a0bbed45  build only, both bins
``dwc_engine_FF.lib``              938b7a4ccc6395f0  views/, both bins
``dwc_engine_FF.spef``             03c2eca0f5ccbd1c  build only, both bins
``dwc_engine_SS.lib``              7bcf1f581447a8e2  views/, both bins
``dwc_engine_SS.spef``             03c2eca0f5ccbd1c  build only, both bins
``dwc_engine_TT.lib``              637f35cfcb5cf04f  views/, both bins
``dwc_engine_TT.spef``             03c2eca0f5ccbd1c  build only, both bins
``dwc_engine_func_FF.sdc``         84ea56c25289ebce  views/
``dwc_engine_func_SS.sdc``         0094f0c5da25c798  views/
``dwc_engine_func_TT.sdc``         0cc2873a48ec9acd  views/
``dwc_engine_shift_FF.sdc``        a7e66cb56562381b  views/
``dwc_engine_shift_SS.sdc``        bc854fe62a4e7fc4  views/
``dwc_engine_shift_TT.sdc``        c68497247741fadf  views/
``od/dwc_engine_od_func_FF.sdc``   d11bc00486c205f6  views/od/
``od/dwc_engine_od_func_SS.sdc``   c64b031a3af0597b  views/od/
``od/dwc_engine_od_func_TT.sdc``   da4d9df27db3f3b5  views/od/
``od/dwc_engine_od_shift_FF.sdc``  dd714664b5878c45  views/od/
``od/dwc_engine_od_shift_SS.sdc``  c75a0bc0864e6006  views/od/
``od/dwc_engine_od_shift_TT.sdc``  ba0051764f87f7af  views/od/
=================================  ================  =====================

The three SPEF files are one extraction of the one layout, since the
platform has one set of extraction rules, and they serve both bins. The
views of the release build are identical, byte for byte, to those of
run 012, which views/ held until release 1.3.

Run records of release 1.1
--------------------------

The following records stand behind release 1.1, beside those of release
1.0.

==========================  =======================================================
Record                      Content
==========================  =======================================================
011_overdrive_baseline.rst  release 1.0 layout timed at 833 ps
012_overdrive_closure.rst   trials, routed hold repair, whole sign-off of both bins
013_release_1_1.rst         release run of both bins from a clean checkout
==========================  =======================================================

8. Release 1.0
==============

Release 1.0 is the routed engine of commit 88d0b83, with four lanes, a
core of 285.12 x 71.28 um and a die of 287.28 x 73.44 um. It was built
from a clean checkout with an empty build folder by ``make signoff``, and
then judged by ``signoff run signoff/dwc_engine.toml --release`` (run 010).
Every check of the sign-off command passed with nothing listed in
signoff/pending, the project's own checks passed, and all three exit
criteria of the block owner hold on this one build.

Views of release 1.0
--------------------

The views of release 1.0 were those of run 009, which views/ held until
release 1.1. They were written by ``make handoff`` into build/handoff. The
LEF, the Liberty models and the constraints were also kept in views/, and
the sign-off compared them with the ones it had just built. The netlist, the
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

Run records of release 1.0
--------------------------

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

8. Known limits
===============

The kit's SRAM has a typical timing view only and no layout. Every figure
on a path through the SRAMs, the power and the IR drop are therefore
estimates, and the GDS holds the ten SRAMs as empty cells that the top
level fills when it merges their layout (integration notes, section 7).
The requantizers and the output buffer are left to the placer rather
than placed beside their lanes and at the south centre, because the
plan's placement overflowed global routing (run 008). Two mutants of the
default draw survive the testbench and are proved to change no output,
and one survivor of a second draw is proved likewise (checks document,
sections 10 and 11.5). No test patterns were generated, so capture across
the clock domain crossings in scan test is covered by a rule for pattern
generation only. Gate-level simulation with SDF timing is not part of
release 1.3, because the kit has no timed cell models to carry the SDF,
and stays open. The stage spread of release 1.3 is 66.0 ps on the flow's
extraction and 81.6 ps on the sign-off's, within its limit of 140 ps
(run 018).
