.. ============================================================================
.. 021_power_recovery.rst
.. Layout of release 1.4 with gated SRAM clocks
.. ============================================================================

===============================================
Run 021: layout of release 1.4, power recovery
===============================================

1. Changes
==========

Release 1.4 is release 1.3's function laid out anew from synthesis on,
with the SRAM clocks gated (specification, section 18). The RTL and the
flow changed as follows.

* **SRAM clock gates.** Each SRAM takes its clock from an ``ICGx5`` in the
  row memory, enabled by the SRAM's chip enable. Two assertions check the
  gated clock against the accesses and the window's load against the
  reads.
* **Sequencer state gate.** The 80 flops of the sequencer's slot state sit
  behind an ``ICGx1`` that opens at reset, at a reservation and at a slot
  start with a beat or a frame.
* **IDENT revision 0x04.**
* **Spare cells.** Each group holds two flops of each clock domain, and a
  free site stands on each side of every spare cell.
* **Hold repair.** The repair at global routing pads hold only up to zero
  slack on the estimate, and the routed repairs keep the 10 ps margin.
* **Threshold voltage recovery.** A stage after the last routed repair
  swaps cells one flavour up where every path keeps 30 ps of setup at SS
  at 833 ps (flow/vt_recovery.tcl).
* **Scan enable tree.** Buffers above the leaves are ``BUFx12f``.
* **Placement density** 0.62 instead of 0.58.

Synthesis at 943 ps gave 26,234 cells by the sign-off's count. Every stage from the floorplan to
the final database ran on eight threads in 8 min 45 s, almost 6 minutes of
it in the new recovery stage, and the views took 7 min 24 s more on four
jobs.

2. Findings on the way
======================

The first layouts of release 1.4, each mended before this run, showed the
following.

* **Macro gate.** The placer put each ``ICGx5`` within 8 um of its
  SRAM's clock pin, and the tree builder added a ``BUFx16f`` after each
  gate to match the registers' latency. The gated SRAM pins lay within
  16.9 ps of the mean register arrival at the clock tree stage, against
  the window of 30 ps. At 833 ps the worst enable had +150.7 ps against
  the gate's clock pin at the first trial placement and +129.7 ps on the
  first routed layout::

      Startpoint: u_stream_ingress.head_valid$_DFF_P_
      Endpoint: u_row_memory.g_slot[4].g_phase[1].u_clock_gate.g_cell.u_cell
                (rising clock gating-check end-point clocked by core_clk)
      ...
       109.2  543.6 ^ _30176_/Y (AO32x1_ASAP7_75t_L)
        16.6  560.2 ^ u_row_memory.g_slot[4].g_phase[1].u_clock_gate.g_cell.u_cell/ENA
       -94.2  710.8   library setup time
               150.7   slack (MET)

* **Spare reach.** With the flops of one domain a group, the first
  placement left every register within 30 um of a spare flop of its
  domain, but 84 ``ring_clk`` staging registers of the placed design lay
  up to 39.4 um away, because registers moved about 10 um after the first
  placement. Each group now holds two flops of each domain.
* **Global routing.** The 835 hold buffers that the repair at global
  routing added with the old margin overflowed 4 edges, and the repair
  now adds none. The spare group in the middle of the south band, packed
  cell to cell, overflowed 3 edges by one track, and a free site beside
  each spare cell cured it. After the sequencer gate went in, 1 or 2 edges
  near the output pins overflowed at a density of 0.58 and at 0.55, and
  none at 0.62.
* **Scan enable slew.** A whole sign-off of an early layout failed the
  electrical check at the inputs of leaf buffers of the scan enable tree::

      FAIL  electrical   7 of 13 items passed, 322 s
              fail slew/func/SS: 9 pins over; worst scan_enable_1_31_buffer/A 0.3632 ns (at most 0.32)

  The buffers above the leaves are now ``BUFx12f``.
* **Planted faults.** The same run failed its faults check three times:
  ``make bench-rtl`` filtered the simulator's ``ERROR`` lines out, so the
  two assertion faults did not show their messages, and release 1.2's
  bench still expected revision 0x03. Both were mended.
* **Proofs.** The mutant patches of the proofs no longer applied to the
  new row memory, and signal correspondence left 171 latches of the row
  memory proof outside the miter's cone, where the old check found no
  verdict. The patches follow the new file, the gate joins the SRAM's
  chip enable in the joined model, and property-directed reachability
  ends the proof ("Property proved").
* **Threshold margin.** A first trial of the recovery stage kept 15 ps of
  setup and left the worst stage at +13.5 ps at sign-off, with all six
  pipeline stages within 2 ps of each other. The margin is now the 30 ps
  that the repairs work to. In one trial at the old density, the final
  session read +1.3 ps of hold at FF on the ``scan_in[13]`` path, under
  the goal of 6 ps, where the recovery stage had read +9.9 ps, because
  the port budgets' reference register moved with the swapped flops'
  clock pins. Run 021's final session reads +8.4 ps of hold at FF at its
  worst end, but the stage does not guard against that shift.

3. Power
========

The power is the sign-off's own check at TT on the routed netlist, split
by ``make power-breakdown`` on each check's folder (specification,
section 18.1). The following
table compares the split of release 1.3 (run 018) and of this run, in mW
at 943 ps.

==============================  ========  ========  ========  ========  ========  ========
Line                            1.3 work  1.3 idle  1.3 s2    1.4 work  1.4 idle  1.4 s2
==============================  ========  ========  ========  ========  ========  ========
SRAM clock pins                 28.52     28.52     28.52     3.83      0.00      3.73
SRAM other pins and leakage     1.60      1.29      1.60      1.47      1.29      1.46
SRAM power of the limits        15.00     15.00     15.00     15.00     15.00     15.00
Clock tree and gates            2.74      1.09      1.78      3.05      0.98      1.85
Register clock pins             3.00      0.46      1.49      2.91      0.37      1.44
Register internal               2.76      0.14      1.27      2.56      0.11      1.18
Combinational                   8.98      0.55      3.53      8.41      0.49      3.25
Standard-cell leakage           0.10      0.14      0.10      0.04      0.06      0.04
Total                           62.70     47.17     53.29     37.26     18.30     27.96
==============================  ========  ========  ========  ========  ========  ========

At 833 ps the totals are 71.04, 53.25 and 60.10 mW for release 1.3 and
42.20, 20.56 and 31.39 mW for release 1.4. The SRAMs are accessed in
13.4% of the workload's cycles (12.1% to 14.0% by SRAM) and 13.1% of the
stride-2 stream's, and in none of the idle window's. The SRAM gates took
24.7 mW off the workload at 943 ps. The clock tree draws 0.3 mW more on
the workload, since ten gates and their buffers joined it, and less at
idle, where the sequencer's gate stays closed. The sequencer gate's own
saving was measured on a layout of its own: 0.108 mW of clock pins at
idle, 0.044 mW on the stride-2 stream and 0.010 mW on the workload.

4. Hold buffers and threshold recovery
======================================

The following table gives the hold buffers of each stage, against run
018.

=======================  =======  =======
Stage                    Run 018  Run 021
=======================  =======  =======
Clock tree               885      989
Global routing           714      0
Routed, scan shift       15       71
Routed, functional       0        0
Total                    1,614    1,060
=======================  =======  =======

On release 1.3's netlist the new setting took the buffers of global
routing from 714 to 11. The estimate at global routing has no bias over
the ends (median 0) but puts the sequencer's long clock branch 8.3 ps
late against the port budgets' reference register, so the old margin of
10 ps padded the ``m_axis_tready`` path to ``outstanding[2]``, which read
+11.7 ps before the repair and +34.8 ps once extracted. In this run none
of the four ``outstanding`` ends has a hold buffer, and they keep +14.1 to
+25.3 ps at FF on the flow's extraction::

    u_sequencer.outstanding[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  212.00  226.07   14.06 (MET)
    u_sequencer.outstanding[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  211.68  228.43   16.75 (MET)
    u_sequencer.outstanding[3]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  214.54  231.41   16.87 (MET)
    u_sequencer.outstanding[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  212.28  237.58   25.30 (MET)

The recovery stage made 5,080 swaps from SLVT to LVT and 5,636 from LVT
to RVT in 344 s, and refused 3,890 that broke its margins. The following
table gives its figures on the flow's extraction at 833 ps.

===============================  ==========  ==========
Figure                           Before      After
===============================  ==========  ==========
SLVT / LVT / RVT cells           6,874 /     2,264 /
                                 8,829 /     9,416 /
                                 15,528      19,551
Setup at SS                      +44.3 ps    +30.0 ps
Hold at FF                       +10.1 ps    +9.0 ps
Cell leakage at TT               0.085 mW    0.036 mW
Cell leakage at SS               0.582 mW    0.290 mW
===============================  ==========  ==========

``make check-vt`` counts 7.2% SLVT of 31,287 cells in the final DEF,
against 23.1% in run 018.

5. Spare cells
==============

The 24 groups stand at the sites of run 018, each with a ``TIELOx1``, two
``SDFHx1`` flops on ``core_clk`` and two on ``ring_clk``, and the ten
gates of run 018, 384 spare cells in all (1.32% of the cells that the
floorplan check counts). The farthest point of the standard-cell area
lies 21.4 um from a group. The following table gives the farthest
register from a spare flop of its own domain, in the placed design.

==========  =========  =========================  =========================
Domain      Registers  Run 018                    Run 021
==========  =========  =========================  =========================
core_clk    4,610      75 beyond 30 um            none beyond, 22.1 um
ring_clk    1,057      230 beyond 30 um           none beyond, 21.4 um
==========  =========  =========================  =========================

``make check-floorplan`` now fails a layout with any register beyond 30
um of a spare flop of its domain, and on release 1.3's placed design it
reported 85 ``core_clk`` and 211 ``ring_clk`` registers beyond (it
measures the placed design, where run 018 counted the first placement).
The 18 scan chains hold the extra flops.

.. image:: 021_spare_groups.png
   :width: 900

6. Reset arcs of the timing models
==================================

The Liberty models of release 1.3 gave ``core_rst_n`` a hold arc of 290.5
ps at SS, where release 1.2's gave 149.2 ps. The pin reaches only the
clear pins of the three ``core_clk`` reset synchronizers, and the model
writer, which does not carry the block's reset exceptions, turns their
removal check into a hold arc: the synchronizer's clock arrival plus its
removal time, less the earliest delay from the pin to its clear pin. With
the reset exceptions taken out of the stand-alone constraints, the check
was timed at SS on each release's final database::

    release 1.3
       0.00    0.00 ^ core_rst_n (in)
      39.66   40.21 ^ rebuffer2151/Y (BUFx3_ASAP7_75t_R)
       7.00   47.21 ^ u_output_port_reset.first_stage$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R)
       0.82  292.12 ^ u_output_port_reset.first_stage$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_R)
      45.60  345.72   library removal time
                      -298.51   slack (VIOLATED)
    release 1.2
      37.91  142.27 ^ load_slew6547/Y (BUFx6f_ASAP7_75t_R)   (fifth buffer of the chain)
       7.61  149.88 ^ u_input_port_reset.first_stage$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R)
       1.17  258.01 ^ u_input_port_reset.first_stage$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_R)
      41.10  307.10   library removal time
                      -157.23   slack (VIOLATED)

The cause is the placement of release 1.3. It put the six synchronizer
flops 31 um nearer the pin, and one buffer drives 67 um of wire to them,
so the reset reaches their clear pins after 47 ps. In release 1.2 the net
ran through five slew repair buffers over 139 um and took 150 ps, which
hid most of the synchronizers' clock latency. The clock now comes through
ten tree buffers instead of eight (+34.1 ps), and the slower edge at the
clear pin adds 4.5 ps of removal. The constraints and the view scripts
are the same in both releases, no hold buffer lies on either path, and
the arc of ``ring_rst_n``, whose synchronizers stand beside its pin in
both releases, read 230.1 ps already in release 1.2. Release 1.4's models
give ``core_rst_n`` 300.3 ps at SS. The integration notes, section 4.1,
say how the top times both reset pins.

7. Sign-off
===========

``make -j4 signoff THREADS=8 SIGNOFF_ARGS="--release -j 12"`` then built
the views and judged the layout and its rehearsal with the release bars,
in the working checkout. A first attempt with ``--record`` beside
``--release`` stopped at once, since the command writes the record only
in a run of its own, so the power figures were recorded first by
``--only power --record`` in each configuration. ``dwc_engine_od`` ended
in SIGNOFF PASS (31 passed; not applicable: frozen, antenna, levels).
``dwc_engine``, judged first, passed every check but the record::

    FAIL  record       22 of 23 items passed, 0 s
            fail wire_length_um: 2.9458e+05, recorded as 3.0067e+05 (within 6.01e+03)

The wire is 2.03% shorter than release 1.3's, mostly from the density of
0.62. The wire length was recorded by ``--only routing --record`` while
the run went on, before the overdrive bin and the rehearsal reached their
record checks. ``dwc_engine`` was then run again alone with the release bars and ended
in SIGNOFF PASS (31 passed; not applicable: frozen, antenna, levels).

The project's own checks passed: the stage spread is 10.5 ps at both
periods on the flow's extraction (every stage at the recovery stage's
margin, rq1 +29.9 ps to win +40.4 ps at 833 ps) and 28.1 ps on
the sign-off's (prod +141.1 ps to win +169.2 ps at 943 ps), scan shift passed through 18 chains of 320 or 321 flops
(0.3% apart), the four-state reset check passed on the RTL and the routed
netlist, SLVT is 7.2%, the floorplan check passed with the spare reach,
release 1.2's bench passed on the RTL and the routed netlist with only
its listed differences, the abstract equals release 1.3's, and the
proofs on the surviving mutants passed. The following table compares
this run with release 1.3 (run 018), on the sign-off's figures unless a
line says otherwise.

=======================================  ====================  ====================
Figure                                   Release 1.3           Release 1.4
=======================================  ====================  ====================
Setup at SS, 943 / 833 ps                +144.2 / +34.2 ps     +141.1 / +31.1 ps
Hold at FF                               +9.6 ps               +8.3 ps
Power, workload at TT, 943 / 833 ps      62.7 / 71.0 mW        37.3 / 42.2 mW
Power, idle at TT, 943 / 833 ps          47.2 / 53.3 mW        18.3 / 20.6 mW
Power, stride 2 at TT, 943 / 833 ps      53.3 / 60.1 mW        28.0 / 31.4 mW
Static IR drop, 943 / 833 ps             0.76 / 0.86%          0.47 / 0.53%
SLVT share                               23.1%                 7.2%
Hold buffers                             1,614                 1,060
Stage spread, flow / sign-off RC         66.0 / 81.6 ps        10.5 / 28.1 ps
Placed cells                             31,401                31,287
Wire length                              300,667 um            294,575 um
Spare cells, farthest register           336, 53.9 um          384, 22.1 um
Scan chains                              317 to 318 flops      320 to 321 flops
Coverage, lines / branches               99.9 / 99.1%          99.9 / 99.2%
Mutants caught, all / control            93.3 / 100%           93.3 / 100%
=======================================  ====================  ====================

The worst hold path is ``s_axis_tdata[5]`` to the ingress port register,
+8.3 ps at FF, and the worst setup paths of every pipeline stage lie
between +141.1 and +169.2 ps at 943 ps. The two survivors of the default
draw of mutants are numbers 13 and 22, as in release 1.3, and both rest
on their proofs.

8. Metal-only rehearsal
=======================

The rehearsal of run 019 was made again on this run's routed database,
with revision 0x05 and the same STATUS bit 11, under the same frozen table
and goals. The rewiring plan took the ``ring_clk`` flop of group 5 and
six of its gates, one gate of group 13, and the buffer of group 0 as the
repeater of the 168.6 um tap from the refusal decode, and moved the
partner tie of revision bit 0 alone, since 0x04 and 0x05 differ in one
bit. It changes 20 connections, and every spare cell lies within 24.4 um
of its loads. The first sign-off of ``dwc_engine_metal`` passed every
check but the electrical one, with every cell kept and 20 nets
rerouted::

    FAIL  electrical   11 of 13 items passed, 210 s
            fail slew/func/SS: 4 pins over; worst spare_g05_oai22x1_0/A1 0.347 ns (at most 0.32), spare_g05_nor2x1_0/A 0.3308 ns (at most 0.32)

The first pin is the end of the refused-write tap, which one spare
buffer at the decode drove 158 um to group 5, and the second the end of
the STATUS clear tap, which its driver carried 62 um beside its own
loads. The plan now repeats a tap from a spare buffer of the group
nearest the point halfway on while a span is longer than 90 um, the span
that one buffer drove within the limit in run 019, and gives every tap
beyond the group's reach a buffer at its driver. The refusal tap then
runs through the buffers of groups 0, 2 and 4 (71.3, 71.3 and 36.0 um),
and the clear tap through the buffer of group 3. The rewiring changes 23
connections on 26 nets, the bound of the goal was set to 26 from the
stage's own count before the sign-off, and the electrical and slack
checks of ``dwc_engine_od_metal`` passed on the new layout (setup +30.9
ps, hold +8.4 ps). ``dwc_engine_metal`` then ended in SIGNOFF PASS with the
release bars on the repeated layout (31 passed; not applicable: antenna,
rebuilt, levels), with no cell added, removed, resized or moved, 26 nets
rerouted, setup +140.9 ps and hold +8.4 ps, and ``dwc_engine_od_metal``
ended in SIGNOFF PASS too, with setup +30.9 ps and hold +8.4 ps. The
rehearsal's own checks passed: the stage spread is 14.5 ps at both
periods, and eqcheck proved the rehearsal's netlist equal to the patched
RTL (EQUIVALENT, exit 0).

9. Not run and open
===================

* No release run from a clean checkout of the release commit was made in
  this run; run 022 made it afterwards, on commit 3103bd4. ``.ci/run``
  passed on a fresh clone of commit 383801c with an empty HOME in
  16 min 8 s, after a first run had failed the model's tests on the count
  of release 1.1's replay cases. The release bars were applied in the
  working checkout, whose build folder held the stages of this run.
* The SRAM has a typical view only, so its paths, its power and the IR
  drop are estimates, and the saving rests on the kit's model of the
  SRAM, which charges its clock pin while deselected.
* The recovery stage keeps its hold floor in its own timing session. The
  port budgets' reference register can move with the swapped flops' clock
  pins, which in one trial left the ``scan_in[13]`` path +1.3 ps of hold at
  FF in the final session, under the goal of 6 ps. Run 021 reads +8.3 ps at the worst port
  path at sign-off.
* Gate-level simulation with SDF (design review, P2) and test patterns
  remain open, as in release 1.3.
