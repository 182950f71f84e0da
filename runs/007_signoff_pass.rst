.. ============================================================================
.. 007_signoff_pass.rst
.. Whole sign-off of the routed engine
.. ============================================================================

====================================
Run 007: whole sign-off passes
====================================

1. Changes since run 006
========================

Four failures of run 006 and of the runs between were traced and mended:
the raw resets reaching flops through the synchronizers (run 005), the
clock gates' test enables off the scan enable tree, the handshakes that
let the port gates' reset reach flops, and the product registers whose bit
names differed between RTL and netlist, which left the comparison with
the RTL to random starts (commit 1b8e795). The bench gained the scan-mode
reset bypass and commits pending at a frame's end.

Global routing overflowed one edge on M2, M4 or M6 in the lanes after
almost every small change of the placement, so the cause was the layer's
capacity rather than any one spot. M6 carries the block's long east-west
nets and lost a sixth of its tracks to power straps, while the grid
dropped 0.55% against 2%. The M6 straps now stand 10.8 um apart, which
gives M6 a tenth more tracks and left no overflow. A BUFx4f leaf of the
scan enable tree left one clock gate's test enable at 356 ps of slew
against 320, so the leaves are BUFx6f. The timing repairs aim at 30 ps of
setup slack, which lifted the binding stages from about 22 ps to about 50
and brought the stage spread from 146 ps (one trial) to 122 ps.

2. Result
=========

``signoff run signoff/dwc_engine.toml --record`` on the routed layout of
commit 4d52748 ended with::

    SIGNOFF PASS dwc_engine: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

in 8 min 4 s. The main figures are given below.

==========================  ==========================================
Figure                      Value
==========================  ==========================================
Setup, func, SS / TT / FF   +56.0 / +203.9 / +277.6 ps
Hold, func, SS / TT / FF    +26.6 / +15.7 / +9.0 ps
Setup, shift, SS            +509.5 ps
Clock skew / latency        21.7 ps / 285 ps (core_clk, SS)
Port-register skew          11.3 ps
Clock slew                  30.6 ps
DRC                         0, with 46,775 markers of the stock classes
LVS, router violations      pass, 0
Static IR drop              0.76% (5.3 mV)
Power, workload             62.9 mW, of it SRAMs 45.1, leakage 1.3
Placed cells, registers     30,121, 5,616
Synthesized cells           26,021
Utilization                 58.4%
Wire length                 296,733 um
Coverage, lines / branches  99.9% / 99.1%
Mutants, all / control      86.7% / 100%
Stride-1 rate ratios        0.99987 in, 0.99976 out
Largest latency             13 cycles (bound 14)
==========================  ==========================================

The stage slacks at SS on the routed database, from the routed stage's
report, are given below.

=====  ==========
Stage  Slack (ps)
=====  ==========
win    +148.9
prod   +52.3
sum    +49.6
rq1    +65.6
rq2    +48.0
out    +169.7
=====  ==========

The spread is 121.6 ps against 140 ps.

3. Own checks
=============

``make own-checks`` on the same layout passed the stage spread, the
four-state reset check on RTL and routed netlist, the Vt mix (SLVT 11.7%)
and five of six floorplan checks. Every scan chain shifted without a wrong
bit, but the longest chain is 14.1% longer than the shortest against 10%,
which no split of 18 single-domain chains can meet with these flop counts;
that miss stands in signoff/pending.

4. Not checked
==============

The SRAM has only a typical view, so its paths are estimates. The kit has
no SRAM layout, so the GDS holds the SRAM as an empty cell. The stage
spread varied between 85 and 146 ps over the runs of this session with
small changes of the placement, so its margin is thin.

5. Clean rebuild
================

``make signoff`` on a fresh clone of commit 6c0c0e5 with an empty build
folder, outside the project's shared folder (so the lock check had nothing
to compare), rebuilt the routed DEF byte for byte equal to this run's and
ended in 12 min 58 s with::

    SIGNOFF PASS dwc_engine: 28 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults
    PASS: stage spread 121.7 ps (limit 140 ps)
    OPEN chain balance: longest chain 17 (347 flops) is 14.1 % longer
    than chain 0 (304 flops), limit 10 %, listed in signoff/pending

3. Stage slacks on the sign-off's parasitics
============================================

``make path-excerpt``, written after this run, was later run on this
layout with the sign-off's own parasitics. It reproduced the record's
worst setup (+56.0 ps, in rq2), shift setup (+509.5 ps) and FF hold
(+9.0 ps, a scan hop) and gave the stage slacks below. The per-path tables
of that run were not kept. Run 009's record gives them for its layout.

=====  ===============  ===================
Stage  Flow SPEF (ps)   Sign-off SPEF (ps)
=====  ===============  ===================
win    +148.9           +169.7
prod   +52.3            +56.3
sum    +49.6            +58.4
rq1    +65.6            +76.1
rq2    +48.0            +56.0
out    +169.7           +179.2
=====  ===============  ===================
