.. ============================================================================
.. 014_model_and_spread_checks.rst
.. Rebuild after release 1.1 with two added checks
.. ============================================================================

==================================================
Run 014: rebuild with the TT model and RC checks
==================================================

1. Changes
==========

Three changes followed release 1.1, and none of them touches the RTL or
the layout scripts.

* The functional constraints lost a switch around the case analysis of
  ``scan_en`` and ``scan_mode`` that no script set any longer, since the
  routed shift-mode hold repair reads the shift constraints. Both ports are
  now held at 0 unconditionally.
* ``make check-views`` compares the TT Liberty model with the sign-off's
  TT timing as well as SS and FF, and times a ``core_clk`` and a
  ``ring_clk`` scan pair beside the stream pair. Run 012 had compared only
  the stream pair at SS and FF.
* The setup session of the path excerpts also writes the worst slack of
  each pipeline stage, on the parasitics that each bin's sign-off run
  extracted, and ``make stage-spread-signoff`` holds that report to the
  140 ps limit. Run 012 had computed this spread (104.6 ps) from its
  excerpts but no check judged it.

2. Run
======

``make signoff THREADS=8`` ran on commit a0a6ab4 with the build folder of
release 1.1. The constraints had changed, so synthesis and every layout
stage ran again. The netlist and the routed DEF came out byte for byte
equal to those of run 012, and so did all 21 hand-off files and both
bins' path excerpts. The run took 46 min 22 s and ended with::

    SIGNOFF PASS dwc_engine: 31 passed; not applicable: frozen, antenna,
    levels
    SIGNOFF PASS dwc_engine_od: 31 passed; not applicable: frozen,
    antenna, levels

The record check passed all 23 figures against runs/signoff.csv in both
bins, and every own check passed with run 012's figures. ``make
stage-spread-signoff`` then ran on commit c6bc369 and printed::

    PASS: stage spread 104.6 ps (limit 140 ps), sum +156.7 ps to win +261.3 ps, build/paths/dwc_engine/stage_slack.rpt
    PASS: stage spread 104.6 ps (limit 140 ps), sum +46.7 ps to win +151.3 ps, build/paths/dwc_engine_od/stage_slack.rpt

A copy of the report with the ``win`` slack raised by 40 ps failed at
144.6 ps, and a copy cut short after its first stages failed with no slack
for the missing ones.

3. Models
=========

``make check-views`` on the same build gave the stream pair's TT rows
below in ps, the same in both bins apart from the setup slack, which is
110 ps lower at 833 ps. Every figure of the stream pair lies within 5.7 ps
of sign-off at the three corners.

=====================================  ========  =====  ==========
Figure                                 Sign-off  Model  Difference
=====================================  ========  =====  ==========
``s_axis_tdata[0]`` setup, 943 ps      307.5     305.3  -2.2
``s_axis_tdata[0]`` hold               63.8      65.8   +2.0
``m_axis_tdata[0]`` late output        389.2     393.1  +3.9
``m_axis_tdata[0]`` early output       333.7     336.8  +3.1
=====================================  ========  =====  ==========

The late clock to output of ``m_axis_tdata[0]`` in the models is 554.4 ps
at SS, 393.1 ps at TT and 305.8 ps at FF. Each model is written in a
session with only its corner's libraries loaded, so the fast model does
not carry the slow corner's delays, which would hide hold misses at the
top.

The scan pairs passed within 8.3 ps (``scan_in[0]``, ``scan_out[0]``) and
9.2 ps (``scan_in[15]``, ``scan_out[15]``), with the same differences in
both bins. Two are worth the top's attention, and the views' notes and the
integration notes now give them: the ``ring_clk`` scan input's hold slack
is 7.7 ps better in the model than at sign-off at SS and 4.4 ps better at
FF, and ``scan_out[0]`` leaves up to 8.3 ps earlier in the model. The
whole tables are in the views' notes, section 5. The run took 18 min 40 s
on four threads, with the sign-off parasitics of the ``make signoff`` run
above.

4. Not checked
==============

Only one port of each group was compared with sign-off. What run 012 left
unchecked stands: the SRAM's typical-only view and missing
layout, the delay-free shift simulation and the absence of test patterns.
