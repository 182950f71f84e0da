.. ============================================================================
.. 015_clamp_eco_trials.rst
.. Activation clamp ECO judged at global routing
.. ============================================================================

=====================================================
Run 015: the activation clamp ECO at global routing
=====================================================

1. Changes
==========

Release 1.2 adds the output activation clamp as an ECO on the routed
database of release 1.1. The patched RTL is synthesized with the released
script, its changed cones are cut into the routed design, and the new
cells are placed and repaired with every start cell locked
(specification, section 16). Each trial below ran the ECO's stages up to
the netlist update or the repair, in under a minute on eight threads, and
was judged by the update's own report at global routing. The stage slacks
are in ps at SS at 833 ps. The trials ran in a working folder, before the
stages were committed in 3f9dbaa, so they have no commit of their own.

2. Trials
=========

The following table gives the trials in order.

=====  ====================================  ==========================  =========  =======  ======  ======================
Trial  Clamp in the out stage                Netlist given to the layout  Synthesis  Setup    out     Other stages
=====  ====================================  ==========================  =========  =======  ======  ======================
a      after the saturation, bounds from     whole patched netlist       943 ps     -367.9   -367.9  unchanged
       the active registers
b      beside the add, limits computed       whole patched netlist       943 ps     -443.8   -      limit adder -443.8
       from the active registers
c      as b                                  whole patched netlist       833 ps     -293.7   -      limit adder -293.7
d      beside the add, registered limits     whole patched netlist       943 ps     -254.4   -254.4  sum -95.2
e      as d                                  whole patched netlist       833 ps     -179.6   -177.8  prod -179.6
f      as d                                  release netlist, changed    943 ps     -202.0   -202.0  unchanged
                                             cones cut in
g      as d                                  as f                        833 ps     -141.5   -139.1  limit register -141.5
h      as d, repair of the ECO's cells       as f                        943 ps     +29.0    +45.0   unchanged
=====  ====================================  ==========================  =========  =======  ======  ======================

* **Out stage.** The plan put the clamp after the saturation (trial a).
  The synthesized clamp was a chain of five mux levels behind the
  saturation, 360 ps from its select to the output buffer. Since both
  bounds lie within INT8, the saturation can be folded into the clamp,
  and the value can be compared with the bounds less the zero point
  beside the zero point's add. Computed each cycle from the active
  registers (trial b), those limits put an adder of configuration bits on
  the out stage's paths. Registered one cycle after the active registers
  (trial d), they leave the compares and one mux level behind the add.
* **Netlist update.** Given the whole synthesized patched netlist (trials
  a to e), the layout's netlist update also replaced cones that the patch
  does not change: one ``sum_value`` bit and its copy in each lane (107
  gates, the ``sum`` stage at -69.4 ps against +40.2 ps of release 1.1 on
  the release's parasitics), and with synthesis at 833 ps parts of the
  ``prod`` stage. From trial f the update is given the routed netlist of
  release 1.1 with only the cones of the changed and new registers cut in
  from the patched synthesis, and every other stage keeps its slack.
* **Synthesis period.** Synthesis at 833 ps gave faster cones (trial g
  against f) but, with the whole netlist, changed more of the design
  (trial e). With the cut-in cones the repair of the ECO's own cells
  closed the out stage from synthesis at the released 943 ps (trial h),
  so synthesis keeps the released period.
* **Repair.** With start cells kept from sizing and locked in place, the
  repair at global routing inserted 185 buffers and resized 239 of the
  ECO's cells (97 of them to SLVT), and the out stage reached +45.0 ps.
  The spread was 80.6 ps.

The first routed trial reached +35.4 ps of setup at SS at 833 ps and
+10.0 ps of hold at FF on the flow's extraction, with a stage spread of
97.0 ps. Its whole sign-off is run 016.

3. Not checked
==============

The trials were judged on global routing estimates, which for the
release's own paths came within 2 ps of the release's extraction (the
``sum`` stage at +42.2 ps against +40.2 ps). The first two trials'
setup figures include a crossing that was not yet constrained and a new
clock gate placed 180 um from its registers, and are given after those
were mended.
