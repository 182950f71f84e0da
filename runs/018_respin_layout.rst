.. ============================================================================
.. 018_respin_layout.rst
.. Layout of release 1.3 with spare cells
.. ============================================================================

============================================
Run 018: layout of release 1.3 with spares
============================================

1. Changes
==========

Release 1.3 is laid out from synthesis on, with the clamp of release 1.2
in the RTL, STATUS bit 10 and the revision ties (specification, section
17). The flow gained four things.

* **Spare cells.** A stage between the scan swap and global placement
  places 24 groups of 14 cells (flow/spares.tcl).
* **Revision ties.** The sixteen tie cells are dont_touch from the
  floorplan on, and each partner is moved beside its tie before
  legalization.
* **Pins.** Every pin is placed from a table generated from release 1.2's
  abstract (flow/pin_positions.tcl).
* **Decap.** A stage after the last routed repair refills the gaps with
  decap cells and fillers and keeps the decap cells only if the router's
  check finds no violation (flow/fill.tcl).

Synthesis at 943 ps gave 26,172 cells, against 26,021 in release 1.1,
and 10,943 um2 of cells and macros in the floorplan's count. The
outline follows from that area at 54%, as in release 1.1, and came out at
the frozen core of 285.12 x 71.28 um with 53.85% at the floorplan. Every
stage from the floorplan to the final database ran on eight threads in
under three minutes, and the views took about 25 minutes more. All figures below are at SS and on the flow's own
extraction unless a line says otherwise.

2. Findings on the way
======================

The first layouts of the new flow, in scratch folders, showed four faults,
each mended before this run.

* **Tie merged.** Placement's design repair removed the tie of revision
  bit 0, because the tie of bit 1 beside it gave the same value
  ("Removed 1 tie cells whose loads a neighbour serves"). The ties are now
  dont_touch from the floorplan on, and the stage counts all sixteen.
* **Sampling.** The spares stage sampled every fourth row segment instead
  of every fourth row, so most channels between the SRAMs had no sample
  and the grid's north points snapped in pairs to the end strips. It now
  samples every segment of every fourth row, and every channel holds a
  group.
* **Pins moved.** The abstract check against release 1.2 (``make
  check-lef``) found 181 of 268 pins moved on the first layout, because
  the pin placer placed them anew for the new netlist. The pins stage
  now places each pin from the table, and checks that it lies on its
  side. The abstract of this run equals release 1.2's byte for byte.
* **Allow entry.** The first sign-off failed the structure check on the
  planned allow entry for the spares' constant outputs::

      FAIL  structure    6 of 7 items passed, 74 s
              fail listed: 1 [[allow]] names that match no finding: constant_output spare_*

  The check finds nothing on the spare cells, so the entry was removed.

3. Spare cells
==============

The groups stand on a grid of 8 by 3 points, each moved to the nearest
sample of the standard-cell area. A first placement, without spares and
not timing driven, gives each group the domain of most of the 16
registers nearest it, and is then undone. Counted over the 8 nearest,
only the groups at the west end and at 89.6 um were ``ring_clk``, and
547 of the 1,057 ``ring_clk`` registers lay beyond 30 um of a
``ring_clk`` spare flop. Counted over 16, a group at 125.3 um joins them,
as the staging registers spread along the lanes (design review, P5). The
following table gives the groups of this run, with the site of each in
um.

=====  =======  ======  ========  =====  =======  ======  ========
Group  x        y       Domain    Group  x        y       Domain
=====  =======  ======  ========  =====  =======  ======  ========
0      18.36    13.10   ring_clk  12     160.92   28.21   core_clk
1      54.00    13.10   core_clk  13     195.16   36.85   core_clk
2      89.64    13.10   ring_clk  14     235.12   36.85   core_clk
3      125.28   13.10   ring_clk  15     268.38   36.85   core_clk
4      160.92   13.10   core_clk  16     18.36    60.62   ring_clk
5      196.56   13.10   core_clk  17     51.73    60.62   core_clk
6      232.20   13.10   core_clk  18     92.12    60.62   core_clk
7      267.84   13.10   core_clk  19     139.64   60.62   core_clk
8      18.36    36.85   ring_clk  20     147.20   60.62   core_clk
9      51.73    36.85   core_clk  21     195.16   60.62   core_clk
10     92.12    36.85   core_clk  22     235.12   60.62   core_clk
11     125.28   28.21   core_clk  23     268.38   60.62   core_clk
=====  =======  ======  ========  =====  =======  ======  ========

Each group holds a ``TIELOx1`` tie, two ``SDFHx1`` flops, two each of
``NAND2x1`` and ``NOR2x1``, one each of ``AOI22x1``, ``OAI22x1``,
``XOR2x1`` and ``AO22x1``, two ``INVx1`` and one ``BUFx2`` (specification,
section 17.5). The 336 spare cells are 1.07% of the 31,401 placed cells.
The farthest sample of the standard-cell area lies 21.5 um from a group,
against the limit of 30 um. Of the registers, 230 of 1,057 in ``ring_clk``
and 75 of 4,610 in ``core_clk`` lie beyond 30 um of a spare flop of their
own domain, in the first placement. The ``ring_clk`` ones lie between
155 and 171 um, where the lanes' registers outnumber them near every
group, and the ``core_clk`` ones between 90 and 109 um, beside the two
``ring_clk`` groups there. The spare flops
joined chains of their domain by the stitching, which gave 18 chains of
317 or 318 flops (0.3%).

.. image:: 018_spare_groups.png
   :width: 900

The picture shows the routed layout's spare cells over the SRAM outlines,
``ring_clk`` groups in yellow and ``core_clk`` groups in magenta, and the
revision ties in green below the second SRAM pair and the third.

The placed netlist, taps left out, was proved equal to the RTL by the
project's equivalence proof with the spare flops left unpaired ("registers
free, not paired one to one", exit 0). The sign-off's equiv, rtl and
gatesim checks passed on the final netlist with the spares in it, and its
structure check found nothing on them.

4. Decap
========

The last fill placed 21,120 decap cells, and the router's check found no
violation with them, so they were kept. The sign-off's DRC passed on that
layout (0 violations, 49,223 markers of the stock block's classes). The
decap capacitance, taken from the final DEF with each cell's capacitance
from the kit's extracted netlists (``make decap-capacitance``), is
69.65 pF at SS and 80.26 pF at TT, 3.43 nF per mm2 of core at SS.

5. Results
==========

Both configurations were then run whole with ``--record``.
``dwc_engine`` ended in SIGNOFF PASS (30 passed; not applicable: frozen,
antenna, levels, record). ``dwc_engine_od`` passed every check but the
planted faults::

    FAIL  faults       6 of 8 items passed, 82 s
            error stage_multicycle: the command fails without the fault: FAIL: stage spread: [Errno 2] No such file or directory: 'build/layout/final/stage_slack_943.rpt'
            fail scan_enable_tied: the command exited with 2 and did not print 'wrong bits'

The first came from running the command before ``make signoff`` had made
the stage slack reports, which the fault reads. In the second the scan
shift check did fail on the tied enable, but on this layout the tied flop
captures an unknown functional value, so the check reported unknown bits
instead of wrong ones. The fault's expected words are now the check's
failing summary, ``scan_shift: FAIL``. The base configuration, run after
both changes, caught all eight faults.

The following table compares this run with release 1.2 (runs 016 and
017).

=======================================  ====================  ====================
Figure                                   Release 1.2           Release 1.3
=======================================  ====================  ====================
Setup at SS, 943 / 833 ps, sign-off      +148.4 / +38.4 ps     +144.2 / +34.2 ps
Hold at FF, sign-off                     +9.7 ps               +9.6 ps
Stage spread, flow RC                    97.4 ps               66.0 ps
Stage spread, sign-off RC                105.1 ps              81.6 ps
Worst stage at 833 ps, flow RC           sum +40.2 ps          rq2 +43.4 ps
SLVT share                               21.7%                 23.1%
Power, workload at TT, 943 / 833 ps      63.7 / 72.3 mW        62.7 / 71.0 mW
Static IR drop, 943 / 833 ps             0.76 / 0.86%          0.76 / 0.86%
Placed cells                             31,614                31,401
Scan chains                              311 to 328 flops      317 to 318 flops
Decap                                    none                  21,120 cells, 69.65 pF
=======================================  ====================  ====================

The clamp now sits in the ``out`` stage from synthesis on, and that stage
keeps +96.7 ps at 833 ps, against +64.5 ps as an ECO. The placer put the
lanes in the order 2, 3, 1, 0 from west to east and lane 2's requantizer
beside it at the west end, where release 1.1 had 3, 0, 2, 1 and every
requantizer at the east end.

6. Port path from ``m_axis_tready``
===================================

Release 1.2 lost 21.2 ps on the port path from ``m_axis_tready`` to
``u_sequencer.outstanding[2]`` at 833 ps, from +59.6 ps in run 012 to
+38.4 ps in run 016. Both layouts were rebuilt from commit f37c828 with
``make final`` and ``make eco-layout``. The rebuild gave the same cell
counts and the ECO's frozen table unchanged, and timed at SS it gave +59.6
and +38.4 ps again on the sign-off's extraction and +56.0 and +34.3 ps on
the flow's own extraction.

The cause is a hold buffer before the register's D pin. The ECO's repair
stage works on global routing estimates with every start cell kept from
sizing and moving, and besides setup it padded seven ends whose hold at
FF it read under its margin, this one at +8.0 ps. On extracted wires the
end already had +13.1 ps in release 1.1, whose own repair at global
routing had left it unpadded at +9.3 ps. The buffer (``hold7884``, a
``BUFx2`` in RVT) went on the net from ``_49483_`` to the D pin, between
two start cells, and adds 30.5 ps. The same repair moved three of the four
loads of ``_32390_`` behind a pair of buffers, which gave back 4.0 ps in
that gate and its wire and 1.6 ps in the next full adder, and the
buffer's sharper edge shortens the setup time by 3.5 ps. No start cell on
the path was resized or moved, the port buffer keeps its two loads, and
the clock tree keeps its 470 buffers in place. With the buffer the end
has +39.2 ps of hold at FF.

The following table compares the two layouts in ps at SS at 833 ps on the
sign-off's extraction. The sign-off slacks are those of runs 012 and 016,
which the rebuild reproduced, and every other figure is the rebuild's.

======================================  =======================  =======================
Point                                   Release 1.1              Release 1.2
======================================  =======================  =======================
Clock at the reference register         303.8                    304.1
Port buffer ``input3710``               22.9, 2 loads, 8.1 fF    22.9, 2 loads, 8.1 fF
AND gate ``_32390_``                    29.4, 4 loads, 10.1 fF   26.4, 2 loads, 7.1 fF
Wire to ``_49477_``                     4.7                      3.7
Three full adders                       30.9, 48.5, 68.2         29.3, 48.5, 68.3
NOR gate ``_49483_``                    15.5                     15.3
Buffer ``hold7884``                     none                     30.5
Data arrival at the D pin               958.0                    983.1
Capture clock at the CLK pin            1084.5                   1084.9
Setup time                              38.9                     35.4
Setup slack, sign-off extraction        +59.6                    +38.4
Setup slack, flow extraction            +56.0                    +34.3
Hold slack at FF, flow extraction       +13.1                    +39.2
======================================  =======================  =======================

In this run the path runs through other cells, and the repair at global
routing of release 1.3's own flow padded the same end (``hold7449``, a
``BUFx4`` in RVT, 38.3 ps). The path keeps +69.4 ps of setup at 833 ps on
the flow's extraction, against +100.9 ps in an earlier scratch layout
without the buffer, and +32.4 ps of hold at FF. The worst port path from
``m_axis_tready`` now ends at ``u_output_buffer.reserved_count[1]``, at
+49.6 ps. Letting that repair pad only ends that miss hold on extracted
wires was not tried.

7. Not checked
==============

The SRAM has a typical view only, so the SRAM paths, power and IR figures
are estimates. The decap capacitance is taken at the cells' own terminals
and leaves out the grid's resistance. No test patterns were generated,
and the scan shift simulation has no delays.
