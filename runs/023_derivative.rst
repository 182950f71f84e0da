.. ============================================================================
.. 023_derivative.rst
.. First trial and closure of the derivative dwc_engine_w256
.. ============================================================================

==============================================
Run 023: derivative dwc_engine_w256
==============================================

1. Run
======

The derivative was synthesized from the shared RTL with its own package
and design file (specification, section 19.1), its outline derived from
that synthesis, and its first trial placement and global route made before
any tuning. The one change that followed was to the global routing
adjustments, which leave the placement as it was. The same placement was
then routed, repaired and signed off in both bins in the working checkout,
with eight threads. The base was rebuilt in the same checkout and equals
release 1.4 byte for byte (section 6).

2. Synthesis and outline
========================

Synthesis counted the ten ``fakeram7_128x64`` as macros (design review,
D5), and both modes' constraints derate them as the base's SRAMs. The
following table compares the synthesis summaries.

=============================  ===============  ==================
Figure                         ``dwc_engine``   ``dwc_engine_w256``
=============================  ===============  ==================
Cells                          26,234           26,476
Cell area                      3,927.9 um2      3,946.7 um2
Macros, Liberty area           10, 6,879.7 um2  10, 3,439.8 um2
SLVT share                     7.2%             9.2%
Worst slack estimate, 943 ps   -65.3 ps         -55.4 ps
=============================  ===============  ==================

The floorplan stage derived the outline from the synthesized cells and the
SRAMs' LEF area, 7,558.2 um2 at 54%, as section 11.1 of the specification
gives it::

    floorplan: design area 7558.2 um2, core 237.654 x 59.400 um, utilization 53.54 %

The die is 239.814 x 61.56 um, 14,763 um2, inside the locked goal of
14,200 to 15,100 um2. This is the derivative's RTL freeze, and the pin
table flow/pin_positions_dwc_engine_w256.tcl was generated for this die.

3. First trial placement and global route
=========================================

The band stands as specification section 19.5 gives it. The stage's log
reads::

    macros: slot 0 at x 19.872 (MY) and 46.656 (R0), channel 10.064 um
    macros: slot 4 at x 194.400 (MY) and 221.184 (R0), channel 10.064 um
    macros: 47 cells held to the west end

The band runs from x 19.872 to 237.904 um, 218.03 um, and the west end
holds 17.7 um of rows. The spare stage placed 24 groups of 384 cells with
every point of the standard-cell area within 17.0 um of a group, and
stitching made 18 chains of 319 or 320 flops. The following table gives
the first trial's figures, with those of release 1.4 at the same stage.

========================================  ==================  ==================
Figure, at 833 ps                         Release 1.4         Derivative
========================================  ==================  ==================
Worst setup slack, placed                 -38.5 ps            -27.3 ps
Total negative slack, placed              -1,233 ps           -440 ps
Global route overflow, base adjustments   0                   3 edges
Wire length, global route                 363,000 um          329,848 um
========================================  ==================  ==================

The three overflowing edges stood side by side at the mouth of the
middle pair's channel (x 128.8 to 131.1 um, y 39.3 to 39.9 um), two on M3
and one on M5, each one track over. The router named the area
(90.1, 41.0) to (92.3, 43.3) um, beside the pins of slot 1's odd SRAM, the
tightest, at 119% of what detailed routing can fill, and 4.8% of the die
above 100%. Over the whole block the vertical layers were little used::

    M3     323009   89780   27.79%   0 /  1 /  2
    M5     286696   28209    9.84%   0 /  1 /  1
    M7     235572   23831   10.12%   0 /  0 /  0

Each channel takes 276 SRAM pins, twice the base's density, and the input
stream comes down over the middle pair, so the channel mouths carry the
vertical demand. The vertical layers M3, M5 and M7 were therefore given
15% of their tracks in reserve for the detailed router, where the base
keeps 25%. With that, and the placement unchanged, global routing had no
overflow in either pass (usage 25.03%, wire length 329,437 um). The
density map of the trial placement, written by ``make
w256-density-picture``, is 023_w256_density.png in this folder.

The detailed route of the same placement proves the pin access of every
channel, which global routing cannot judge (design review, D1). The whole
design was routed, all five channels included::

    [INFO DRT-0199]   Number of violations = 44.
    [INFO DRT-0199]   Number of violations = 0.
    route: 0 violations after detailed routing

The placed DEF of the closed layout has the same checksum as the first
trial's (1ec55831afdd3fd2), so no other tuning was made.

4. Closure
==========

The routed repairs, the threshold voltage recovery with its new hold guard
(section 5) and the last fill followed as in the base. The following table
gives the flow's figures at 833 ps.

=========================  ============  ===========  ===========
Figure                     Global route  Routed ECO   Final
=========================  ============  ===========  ===========
Setup, SS                  +41.4 ps      +49.0 ps     +29.8 ps
Hold, FF                   +0.6 ps       +10.1 ps     +9.6 ps
Placed cells               30,528        30,590       30,590
Router violations          -             0            0
=========================  ============  ===========  ===========

Both bins were then signed off with ``--record``. Both ended::

    SIGNOFF PASS dwc_engine_w256: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS dwc_engine_w256_od: 29 passed; not applicable: frozen, antenna, levels, faults, record

The derivative's planted fault was added to its configuration after these
runs. The following table gives the sign-off's figures and the project's
own checks, against the locked limits.

==============================================  ==============  ==============  ==================
Target                                          943 ps          833 ps          Limit
==============================================  ==============  ==============  ==================
Setup slack, SS                                 +141.9 ps       +31.9 ps        0
Hold slack, worst corner                        +8.8 ps         +8.8 ps         6 ps at 833 ps
Power on the workload, TT                       37.47 mW        41.90 mW        40.0 / 45.0 mW
Static IR drop, VDD / VSS                       0.71 / 0.79%    0.80 / 0.89%    2%
Die area                                        14,763 um2      14,763 um2      14,200 to 15,100
Stage spread, flow / sign-off RC                1.6 / 23.8 ps   1.6 / 23.8 ps   140 ps
Latency, worst                                  13 cycles       13 cycles       14 cycles
Stride-1 rate, in / out of LANES/8              0.99988 /       0.99988 /       0.999
                                                0.99976         0.99976
SLVT share                                      7.4%            7.4%            25%
Synthesized cells                               26,476          26,476          62,000
==============================================  ==============  ==============  ==================

The own checks of ``make w256-own-checks`` passed: scan shift through the
18 chains, the four-state reset on the RTL and the routed netlist, the
SLVT share and the floorplan check (utilization 53.54%, five pairs with
10.06 um channels, 18 chains within 0.3%, spare flops of its own domain
within 17.5 um of every core_clk register and 17.1 um of every ring_clk
register, 8 revision tie pairs, signals on M2 to M7). The SRAM clock pins
lie 8.5 ps from the mean register arrival, inside the tree's 30 ps
window, and the sign-off's clock check found no clock pin over its slew
limit. The worst SRAM drop is at slot 1's even SRAM. The stage spread on
the sign-off's parasitics was 23.8 ps in both bins (rq1 +141.9 ps to win
+165.7 ps at 943 ps). The last fill kept 18,265 decap cells, 52.7 pF at
SS (``make w256-decap-capacitance``).

The following picture shows the routed layout by unit.

.. image:: 023_w256_layout.png

Power by part
-------------

``make w256-power-runs`` ran the sign-off's power check on the idle window
and the stride-2 case of both bins, and ``make w256-power-tables`` split
each of the six checks as for release 1.4 (run 021, section 3). Each
split adds up to its check within 0.0000%. The following table gives the
lines in mW at TT.

==============================  ========  ========  ========  ========  ========  ========
Line                            943 work  943 idle  943 s2    833 work  833 idle  833 s2
==============================  ========  ========  ========  ========  ========  ========
SRAM clock pins                 3.898     0.000     3.498     4.377     0.000     3.902
SRAM other pins and leakage     1.481     1.289     1.453     1.504     1.289     1.472
SRAM power from the limits      15.000    15.000    15.000    17.000    17.000    17.000
Clock network                   5.312     1.080     2.736     5.966     1.214     3.062
Register internal               2.829     0.120     1.135     3.198     0.140     1.267
Combinational                   8.915     0.440     2.953     9.819     0.520     3.292
Standard-cell leakage           0.035     0.060     0.038     0.035     0.060     0.038
Sign-off power                  37.470    17.990    26.814    41.898    20.223    30.033
==============================  ========  ========  ========  ========  ========  ========

5. Threshold voltage recovery guard
===================================

The recovery stage now judges its swaps on the port budgets that the
final session builds, with the reference registers picked as the final
session picks them, and undoes a failing group by halves. On the
derivative it refused none::

    vt_recovery: 8656 swaps, setup 30.0 ps and hold 9.6 ps on the final port budgets
    vt_recovery: SL_to_L, 4918 swaps, 640 refused, 0 refused on the final port budgets
    vt_recovery: L_to_R, 3738 swaps, 2827 refused, 0 refused on the final port budgets

On the base it refused none as well, and the base's final DEF equals
release 1.4's. The final budgets read +8.4 ps of hold at FF on the base,
where the stage's own budgets read +9.0 ps, the kind of gap that left a
scan input at +1.3 ps in a trial of run 021. With the hold goal raised to
9.5 ps by tests/flow/vt_hold_goal_trial.tcl (``make test-vt-guard``), the
guard refused 13 swaps that the stage's own budgets had accepted::

    vt_recovery: SL_to_L, 4599 swaps, 799 refused, 11 refused on the final port budgets
    vt_recovery: L_to_R, 4014 swaps, 3005 refused, 2 refused on the final port budgets

The guard judges the swaps once, after the rounds. Judged after every
round, the budgets read afresh moved setup slack by about 0.1 fs against
the stage's incremental timing, which flipped swaps decided at the margin
and changed the base's layout. A swap refused at the end is not offered
to a later round.

6. The base
===========

The base was rebuilt from synthesis to its views in the same checkout.
Its synthesized netlist, placed DEF, routed DEF and all 19 hand-off views
equal those that ``make release-1.4-checksums`` built from commit 3103bd4,
and the views equal the release notes' table::

    check-base-build: build/synth/dwc_engine.v equals release 1.4
    check-base-views: 19 views of build/handoff/SHA256SUMS equal release 1.4
    check-base-views: build/layout/final/dwc_engine.def equals release 1.4

Release 1.4's bench, kept in tests/fixtures/release_1_4, passed unchanged
on the base's RTL and placed netlist with no difference.

7. Not run or weak
==================

Both SRAMs have only a typical view, so every SRAM path, the SRAM power
and the IR drop at the SRAMs are estimates. The derivative's power rests,
as the base's, on the kit's SRAM model charging its clock pin at each
edge. Gate-level simulation with delays and test patterns remain open, as
for the base.
