.. ============================================================================
.. 019_metal_rehearsal.rst
.. Metal-only rehearsal on the layout of release 1.3
.. ============================================================================

===============================================
Run 019: metal-only rehearsal on release 1.3
===============================================

1. Change
=========

The rehearsal, which is never released, shows that a late fix fits into
the spare cells and the revision ties of run 018's layout (specification,
section 17.8). Its RTL change, a patch applied to a copy
(metal/rtl.patch), sets IDENT's revision to 0x04 and adds STATUS bit 11,
WRITE_REFUSED, a sticky ``ring_clk`` flag that every write answered with
ERROR sets and any answered STATUS write clears. The model and bench
patches check bit 11 and IDENT 0x04 in the ``config`` run, so the bench
keeps twelve runs.

A flag for refused commits alone was tried first and dropped, because the
routed netlist holds the refusal as one net for all its causes, and
telling them apart would take a 6-bit address decode of about five more
spare gates.

2. Stage
========

``flow/metal_eco/rewire_plan.py`` finds the nets that the change needs by
their function, evaluated over every ring packet, reset and commit state,
and the read path's pin by checking that forcing it gives exactly the new
read. It then checks the planned gates against the change before anything
is written. ``flow/metal_eco/rewire.tcl`` moves the connections, holds
every untouched routed net as special wiring, routes the touched nets and
gives the held nets their own wiring back. It stops if any instance's
master, place, orientation or status differs from the start, and counts
the nets whose wiring changed.

The following table gives the spare cells that the change uses, from the
plan's report (build/metal/layout/plan/plan.rpt).

========================  =====  ==========================  ==========================  =======
Cell                      Group  Role                        Drives                      To load
========================  =====  ==========================  ==========================  =======
``spare_g03_flop1``       3      flag register, ring_clk     OAI22 and NOR2 of group 3   0.8 um
``spare_g03_nor2x1_0``    3      STATUS clear or ring reset  INV of group 3              0.3 um
``spare_g03_invx1_1``     3      drop                        OAI22 of group 3            0.7 um
``spare_g03_oai22x1_0``   3      next flag                   the flag's D pin            0.3 um
``spare_g03_nor2x1_1``    3      STATUS read and flag        INV of group 3              0.2 um
``spare_g03_invx1_0``     3      no STATUS flag              AO22 of group 3             0.9 um
``spare_g03_ao22x1_0``    3      read path                   ``_31467_/C1``              2.7 um
``spare_g00_bufx2_0``     0      repeater of the refusal     OAI22 of group 3            99 um
========================  =====  ==========================  ==========================  =======

The revision moves three read-logic pins from their ties to the partners
beside them, 0.2 to 0.4 um away: bits 8 and 9 from TIEHI to TIELO and bit
10 from TIELO to TIEHI. No group lacked a cell that the change needed
within 30 um of its loads, so the mix of release 1.3 stands.

3. Sign-off
===========

The first whole run of ``dwc_engine_metal`` failed only the electrical
check::

    FAIL  electrical   11 of 13 items passed, 360 s
            fail slew/func/SS: 31 pins over; worst spare_g03_oai22x1_0/A1 0.3319 ns (at most 0.32), _31635_/A1 0.3225 ns (at most 0.32)

The refused-write decode is driven at the packet logic, 99 um west of
group 3, and the new branch to the OAI22 slowed every load of that net.
The planner now takes a tap whose driver lies beyond the spare reach
through the spare buffer of the group nearest the driver (group 0), which
alone drives the long branch. The stage then touches 22 nets instead of
20, and the goal's bound was raised to 22 before the next sign-off, from
the stage's own count.

After that change (commit 6b868d2) both configurations passed whole with
``--record``::

    SIGNOFF PASS dwc_engine_metal: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS dwc_engine_od_metal: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check found ports, pins, pin order, outline, placement, clock
tree and base layers unchanged from run 018's routed DEF, with no
exception listed. The following table compares the rehearsal with run 018.

=====================================  ===================  ===================
Figure                                 Release 1.3          Rehearsal
=====================================  ===================  ===================
Setup at SS, 943 / 833 ps              +144.2 / +34.2 ps    +143.8 / +33.8 ps
Hold at FF                             +9.6 ps              +9.6 ps
Cells added / removed                  -                    0 / 0
Cells resized / moved                  -                    0 / 0
Nets rerouted                          -                    22, bound 22
Power, workload at TT, 943 / 833 ps    62.7 / 71.0 mW       62.7 / 71.0 mW
Static IR drop, 943 / 833 ps           0.76 / 0.86%         0.76 / 0.86%
Mutants caught, all / control          93.3% / 100%         93.3% / 100%
=====================================  ===================  ===================

The worst setup slack moved by 0.4 ps in both bins; which rerouted net
reaches that path was not traced. The bench, coverage and mutants checks ran the patched
testbench on the patched RTL, and the gate simulation ran it on the
rehearsal's netlist from three random starts and from all ones. The
equivalence check compared the rehearsal's netlist with the patched RTL
synthesized, and the rtl check with the patched RTL, both passing.

4. Not checked
==============

The rehearsal has no timing views, since it is never handed off. The
equivalence proof pairs registers by name, so it reads a copy of the
routed netlist in which the flag's spare flop bears the RTL register's
name (metal/register_names.py); the sign-off's own checks read the
netlist as routed.
