.. ============================================================================
.. 025_frame_start_mend.rst
.. Both macros laid out anew with the mended frame start rule
.. ============================================================================

===================================================
Run 025: frame start rule mended, both macros anew
===================================================

1. Run
======

A COMMIT written after a frame's tuser beat had been accepted was applied
to that frame when the frame before it ended early. The tuser beat that
ends a frame early (SHORT_FRAME, or a tuser beat while a long row is
dropped) completes its handshake, because ``s_axis_tready`` was predicted
for a pixel, and waits in the port register through the zero completion.
The sequencer's start rule, ``config_valid && !commit_seen``, then refused
its start once the commit request had been seen, the copy followed when
the frame before it drained, and the waiting beat's frame ran with the new
coefficients and geometry. The specification, section 8.1, gives the rule
that now holds: a tuser beat whose handshake completes no later than the
edge at which the synchronized request rises keeps the settings active at
that handshake.

The sequencer now keeps a flag, ``start_held``. It is set at the first
slot start that sees a waiting tuser beat while no request is seen and
cleared when the beat is taken, it overrides the request in both start
rules (the one of the slot and the one decided a cycle ahead for
``s_axis_tready`` and the SRAM enables), and it holds the copy off. A new
assertion checks that no copy falls in the cycle of a frame start.

Both macros were then synthesized and laid out anew from the same flow in
the working checkout, with eight threads, and each bin was signed off with
``--record``. The base keeps release 1.4's outline, pins and abstract, and
the derivative keeps release 1.5's.

2. Testbench
============

The ``config`` run gained seven rounds. In six, a frame of 33 x 8 pixels
stops after 15 beats of row 1 or runs long in row 0, the next frame's
tuser beat follows at once, and COMMIT is written 0, 18 or 250 ns after
that beat's handshake, with a staged configuration of dilation 2 and, from
the third round, a geometry of 20 x 5. In the seventh, COMMIT is written
before the tuser beat is offered. On the RTL before the mend the run
failed in the first round::

    ERROR at 98389000 ps (core cycle 104336): output beat of frame 83, output row 0,
      column 0 (cycle 103955, 98030094 ps): expected data e8d7d9e8dae5d8e8 tuser 1
      tlast 0, seen data 202d16262a222114 tuser 1 tlast 0
    BENCH FAIL

With the mend it passes, and so do the other eleven runs on both macros.
The planted fault ``held_start_dropped`` restores the old rule and the
sign-off's fault check sees that run fail. Coverage is 99.87% of lines and
99.17% of branches on each macro, and 28 of 30 mutants were caught (93.3%,
control 100%). Releases 1.2's and 1.4's benches pass on the base's RTL and
routed netlist with their listed differences (release 1.4's with none).

3. Floorplan
============

Synthesis of the mended base gave 26,698 cells, 464 more than release
1.4's 26,234, and 3,956.1 um2 of cells. The floorplan stage derived the
core from each netlist's area, so the die grew to 288.414 x 73.710 um and
the pin stage stopped::

    Error: pins.tcl, 78 pins: port s_axis_tdata[0] lies on the east edge, not the north edge

The outline is fixed at RTL freeze (specification, section 11.1), so the
settings of each macro now give its core, and the floorplan keeps
287.28 x 73.44 um for the base (54.02% utilization) and 239.814 x 61.56 um
for the derivative (53.43%).

4. Global routing of the base
=============================

The new placement overflowed global routing at the mouth of the middle
pair's channel, on vertical edges just below the SRAM band
(x 138.5 to 142.5 um, y 29.6 to 30.2 um). The following table gives the
trials, each judged at global routing.

=========================================  ========  ===================
Trial                                      Overflow  Cells in the mouths
=========================================  ========  ===================
Vertical layers keep back 25%              3 edges   356
Vertical layers keep back 15%              2 edges   356
15%, lowest eight channel rows blocked     0         33
=========================================  ========  ===================

The overflowing nets were SRAM read data of slots 0 and 4 and the
crossbar's selects, bound for cells that the placer had put in the
channel just above its mouth. A soft blockage over the lowest eight rows
(2.16 um) of each channel keeps that logic out, and both passes then
routed without overflow (wire length 372,297 um, usage 21.3%). The
vertical layers keep back 15%, as the derivative's already did.

The same blockage on the derivative pushed its mouths' logic into the
south band, where the final pass overflowed one M4 edge at (102.6, 12.0)
um. Without it the derivative routed with no overflow, so its mouths stay
open.

5. Port buffers
===============

The base's first sign-off failed the electrical check::

    FAIL  electrical   12 of 13 items passed, 156 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: m_axis_tready

The port-buffer step gave ``m_axis_tready`` a BUFx3_ASAP7_75t_SL in place
of the named BUFx4_ASAP7_75t_L, so the placement stage did not keep the
net between port and buffer, which it found by the cell's name, and the
repair after the clock tree took the buffer out. The stage now keeps the
net of every input whose only load is a buffer by its Liberty function.
The sign-off's rebuilt check also failed on that run, because the views
had not yet been copied into views/.

6. Closure
==========

The following table gives the flow's figures at 833 ps.

==========================  ==========================  ==========================
Figure                      ``dwc_engine``              ``dwc_engine_w256``
==========================  ==========================  ==========================
Setup, placed               -59.7 ps, TNS -4,400 ps     -27.4 ps, TNS -258 ps
Setup / hold, global route  +30.2 / +0.3 ps             +40.2 / +3.9 ps
Setup / hold, routed ECO    +31.4 / +10.1 ps            +39.6 / +10.0 ps
Setup / hold, final         +29.9 / +9.8 ps             +29.5 / +9.7 ps
Router violations           0                           0
Placed cells                31,827                      30,698
==========================  ==========================  ==========================

The threshold voltage recovery refused no group on the final port
budgets (9,399 and 8,187 swaps). Every configuration ended::

    SIGNOFF PASS dwc_engine: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS dwc_engine_od: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS dwc_engine_w256: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS dwc_engine_w256_od: 30 passed; not applicable: frozen, antenna, levels, record

The derivative's first own checks failed the floorplan check, whose
utilization window of 54 +- 0.5% had been kept while the floorplan
followed each netlist::

    FAIL utilization: 53.43 % of a 237.65 x 59.40 um core (target 54.0 +- 0.5)

The check now holds the core to the frozen outline of the settings, and a
later netlist's utilization to within one point of 54%. It fails on a
frozen outline changed by one site, and the planted fault
``utilization_upsized`` still fails it at 55.63%.

The following table gives the sign-off's figures against release 1.4's
(run 021) and release 1.5's derivative (run 023).

==================================  ==============  ==============  ==============  ==============
Figure                              Base, 1.4       Base, run 025   w256, 1.5       w256, run 025
==================================  ==============  ==============  ==============  ==============
Setup, SS, 943 / 833 ps             +141.1 / +31.1  +139.0 / +29.0  +141.9 / +31.9  +142.3 / +32.3
Hold, FF / TT / SS                  +8.3 / +15.0 /  +8.6 / +14.3 /  +8.8 ps at FF   +6.1 / +15.1 /
                                    +23.0 ps        +25.2 ps                        +25.0 ps
Power, workload, TT, 943 / 833      37.3 / 42.2 mW  37.3 / 42.1 mW  37.5 / 41.9 mW  37.4 / 41.8 mW
Power, idle, 943 / 833              18.3 / 20.6 mW  18.3 / 20.5 mW  18.0 / 20.2 mW  18.0 / 20.2 mW
Power, stride 2, 943 / 833          28.0 / 31.4 mW  28.0 / 31.4 mW  26.8 / 30.0 mW  26.8 / 30.0 mW
Static IR drop, 943 / 833           0.47 / 0.53%    0.48 / 0.54%    0.79 / 0.89%    0.78 / 0.88%
Stage spread, flow / sign-off RC    10.5 / 28.1 ps  2.5 / 20.2 ps   1.6 / 23.8 ps   1.7 / 14.0 ps
SLVT share                          7.2%            6.8%            7.4%            6.6%
Placed cells                        31,287          31,827          30,590          30,698
Synthesized cells                   26,234          26,698          26,476          26,578
Latency, stride-1 rate in / out     13, 0.99987 /   13, 0.99987 /   13, 0.99988 /   13, 0.99988 /
                                    0.99976         0.99976         0.99976         0.99976
==================================  ==============  ==============  ==============  ==============

The own checks passed on both layouts: scan shift through the 18 chains
(320 or 321 flops in the base, 319 or 320 in the derivative), the
four-state reset on the RTL and the routed netlist, the SLVT share and the
floorplan check. The base's spare flops lie within 22.5 um of every
``core_clk`` register, and its last fill kept 23,068 decap cells, 75.2 pF
at SS. ``make check-lef`` found the base's abstract equal to release
1.2's in outline and all 268 pins, and the five survivor proofs were
proved. The metal-only rehearsal's rewiring ran on the new base layout
and changed 18 connections, one spare flop, six spare gates, one spare
buffer as a repeater and one revision tie. Its netlist was proved
EQUIVALENT to the patched RTL, and both of its configurations ended::

    SIGNOFF PASS dwc_engine_metal: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS dwc_engine_od_metal: 30 passed; not applicable: antenna, rebuilt, levels, record

with no cell added, removed, resized or moved, 18 nets rerouted, setup
+139.0 / +29.0 ps and hold +8.1 ps at FF.

The derivative's worst hold at FF is +6.1 ps, on the ``ring_in_data[13]``
input to a staging register, where the port budget's reference register
is clocked 24 ps before the capture register. The overdrive bin's goal of
6 ps is met by 0.1 ps, and the flow's own timing read +9.7 ps at the same
corner.

The routed base is in layout.png and the routed derivative in
025_w256_layout.png.

.. image:: 025_w256_layout.png

7. Not run or open
==================

``make check-views`` on the sign-off's own runs compared the Liberty
models with the sign-off at each corner. The derivative's lie within
11.7 ps of it, inside the check's 15 ps. The base's stream pair lies
within 4.7 ps, but both scan pairs fail::

    SS      scan_out[0] late clock to output              615.2      600.2       -15.0
    FAIL: a model figure lies 15.0 ps from sign-off, more than 15.0 ps
    SS      scan_in[15] setup slack                      9256.0     9234.3       -21.7
    SS      scan_in[15] hold slack                        128.3      145.2       +16.9
    FAIL: a model figure lies 21.7 ps from sign-off, more than 15.0 ps

At FF the models give ``scan_in[15]`` 9.5 ps more hold slack than the
sign-off (51.6 ps). The cause was not found in this run, and the
integration notes, section 10, give the figures to the top.

IDENT keeps its
revisions (0x04 in the base, 0x01 in the derivative), so a host cannot
tell this layout from release 1.4's or 1.5's by IDENT. The SRAMs still
have typical views only, so their paths, power and IR drop are
estimates.
