.. ============================================================================
.. README.rst
.. Hand-off views of release 1.2
.. ============================================================================

=========================================
dwc_engine: hand-off views of release 1.2
=========================================

This folder holds the small views of release 1.2, the routed engine with
the output activation clamp: the abstract, the Liberty timing models and
the stand-alone constraints of each speed bin. ``make eco-handoff`` writes
them into build/eco/handoff from the ECO's routed database, together with
the GDS, the netlist and the SPEF, and ``make eco-views-commit`` copies the
small ones here. The views of release 1.1 stay in the folder above. The
files present were written from run 015.

1. Views
========

The folder contains the following files, which are written by the same
scripts and rules as those of release 1.1 (views/README.rst, section 2).

================================  =========================================================================
File                              Content
================================  =========================================================================
``dwc_engine.lef``                Abstract, with the pins and outline of release 1.1
``dwc_engine_SS.lib``             Timing model at SS, 0.63 V, 100 C, for both bins
``dwc_engine_TT.lib``             Timing model at TT, for both bins
``dwc_engine_FF.lib``             Timing model at FF, for both bins
``dwc_engine_func_*.sdc``         Functional constraints of the base bin (943 ps), one file a corner
``dwc_engine_shift_*.sdc``        Scan shift constraints of the base bin, one file a corner
``od/dwc_engine_od_func_*.sdc``   Functional constraints of the overdrive bin (833 ps), one file a corner
``od/dwc_engine_od_shift_*.sdc``  Scan shift constraints of the overdrive bin, one file a corner
================================  =========================================================================

The ECO keeps the ports, pins, pin order and outline of release 1.1, which
the sign-off's frozen check holds in both bins, so a top level that places
release 1.1 takes release 1.2 without a change of floorplan. The
constraints, the notes on the timing models and the models' use at the
top level are those of release 1.1 (views/README.rst, sections 3 and 4).
The GDS, the netlist and the SPEF are never committed.
