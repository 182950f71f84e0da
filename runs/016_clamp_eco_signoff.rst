.. ============================================================================
.. 016_clamp_eco_signoff.rst
.. Whole sign-off of the clamp ECO in both bins
.. ============================================================================

================================================
Run 016: whole sign-off of the clamp ECO
================================================

1. Changes
==========

The ECO of run 015, trial h, was routed, given its hold repairs and final
stage, and signed off whole as ``dwc_engine_eco`` (943 ps). Two checks
failed on layout faults of the ECO, which were mended, and both ECO
configurations were then signed off whole with ``--record``. All figures
are the sign-off's unless a line says otherwise.

2. First sign-off
=================

The first whole run of ``dwc_engine_eco`` (commit 7cac28f) passed 28
checks and failed four::

    FAIL  electrical   12 of 13 items passed, 179 s
            fail port_buffers: 6 ports meet logic with no buffer or pad between: ring_in_addr[1], ring_in_addr[2], ring_in_addr[3], ring_in_addr[4], ring_in_addr[5] and 1 more
    FAIL  clocks       14 of 16 items passed, 476 s
            fail slew/func/TT: 126.75 ps (at most 60), u_ring_node.staging_activation[3]$_DFF_P_/CLK; 16 of 5677 pins over
    ERROR faults       7 of 8 items passed, 33 s
            error activation_default_zero: the command prints 'unexpected difference' without the fault too

* **Clock slew.** The new word gate of staging ACTIVATION, an ``ICGx1``,
  drove its 16 flops directly. Every word gate of release 1.1 drives its
  registers through one clock buffer that the tree builder put amid them.
  The update stage now does the same: a ``BUFx12f`` at the middle of the
  gate's registers, on nets of the clock's kind with the tree's routing
  rule. The worst clock slew is then 33.6 ps.
* **Port buffers.** The netlist update had hung new gates of the ring's
  read cone on the nets of six ``ring_in`` ports, which carry the same
  signal as their port buffers' outputs. New loads of an input port now
  move behind its port buffer (14 loads).
* **Planted fault.** The released bench's report says "no unexpected
  difference" when it passes, so the fault's expected words are now those
  of the failing summary only ("runs with an unexpected difference").
* **Record.** The configuration had no row in runs/signoff.csv yet.

The frozen table's new cells are now read from the DEF's clock nets, which
adds the leaf buffer to the 61 new flops and gate.

3. Sign-off
===========

After these changes (commit c1a633c) both configurations passed whole,
each with 31 checks passed::

    SIGNOFF PASS dwc_engine_eco: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS dwc_engine_od_eco: 31 passed; not applicable: antenna, levels, record

The following table compares the ECO's layout with release 1.1 (run 012).

=======================================  ====================  ====================
Figure                                   Release 1.1           Release 1.2 (ECO)
=======================================  ====================  ====================
Setup at SS, 943 ps / 833 ps             +156.7 / +46.7 ps     +148.4 / +38.4 ps
Hold at SS / TT / FF                     +18.6 / +14.9 / +9.7  +18.2 / +14.6 / +9.7
Scan shift setup at SS, 943 / 833 ps     +585.4 / +540.6 ps    +586.8 / +539.2 ps
Stage spread, flow RC                    96.9 ps               97.4 ps
Stage spread, sign-off RC                104.6 ps              105.1 ps
``out`` stage at 833 ps, sign-off RC     +120.9 ps             +64.5 ps
SLVT share                               21.3%                 21.7%
Power, workload at TT, 943 / 833 ps      63.5 / 72.0 mW        63.7 / 72.3 mW
Static IR drop, 943 / 833 ps             0.76 / 0.86%          0.76 / 0.86%
Placed cells                             31,056                31,614
Scan chains                              311 to 312 flops      311 to 328 flops
Cells added / removed / moved            -                     620 / 62 / 0
Nets routed anew                         -                     1,076
=======================================  ====================  ====================

The ``out`` stage now carries the clamp, and its worst path runs from
``active_zero_point[0]`` to ``out_head_data[56]`` with 650.6 ps of logic.
In release 1.1 it was a port path from ``m_axis_tready``. The worst setup
path of the overdrive bin is now the port path from ``m_axis_tready`` to
``u_sequencer.outstanding[2]`` at +38.4 ps, where release 1.1 had +59.6
ps. Its port buffer has the same two loads as in release 1.1, and its
logic delay grew by 25.7 ps, which was not traced to a cell. The ECO's own
checks passed on the same layout: the stage spread at both periods on both
extractions, scan shift through every chain, the four-state reset check
of the patched RTL and the ECO's netlist, the Vt mix, the floorplan and
scan targets, the equivalence proof (``make eco-equiv``, exit 0) and the
released bench on the patched RTL and the ECO's netlist.

The picture 016_eco_cells.png (``make eco-picture``, from the routed DEF
of this run) shows where the ECO's cells lie: the new flops and the leaf
buffer in red, the other new cells in yellow. Most sit at the east end,
with the requantizers, the output buffer, the active configuration and
the staging registers, and the others are spread along the south band
and near the north centre.

.. image:: 016_eco_cells.png
   :width: 900

4. Not checked
==============

The figures of the SRAM paths, the power and the IR drop rest on the
SRAM's typical view and are estimates, as in release 1.1. The mutants
check drew the same three survivors as for release 1.1 (27 of 30 caught,
20 of 20 in control logic). One mutant of the default draw fell in the
ECO's new logic, the condition of the ACTIVATION default load (number
25), and the ``framing`` run caught it. None fell in the clamp's compares,
which the patched bench covers (99.86% of lines and 99.13% of branches of
the patched RTL).
