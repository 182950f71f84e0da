.. ============================================================================
.. integration.rst
.. Notes for placing the engine in the NPU
.. ============================================================================

=============================
dwc_engine: integration notes
=============================

1. Views
========

The macro is handed over as the views listed below, all built by
``make handoff`` into build/handoff from the routed database.

==============  ================================================================
View            Content
==============  ================================================================
GDS             routed layout with the SRAM and cell layouts merged
LEF             abstract with pins, obstructions on M1 to M7 and supply pins
Liberty         timing models at SS, TT and FF, each written with one corner
                loaded
Netlist         final Verilog netlist, scan stitched
SPEF            extracted parasitics at each corner
SDC             functional and scan shift constraints
==============  ================================================================

Figures that rest on the SRAM's typical Liberty view are estimates, since
the kit gives no slow or fast view of ``fakeram_256x64``. Sign-off derates
that view by 10%.

2. Placement in the NPU
=======================

The outline is four times as wide as it is tall. The input stream pins
face north towards the ISP back end, the output stream pins face south
towards the vector cluster, and the ring, clocks, resets and scan pins are
on the west edge. Signals use M1 to M7, and the top level must not route
signals over the macro on M8 or M9, which carry its power straps and form
its supply pins.

The block owner's static IR-drop limit of 2% per rail is the sum of the
drops of every level. The engine's own drop is measured with its supply
pins held at the nominal voltage, so the NPU's grid must keep its own
drop at the macro's pins within what is left of the 2%.

3. Clocks and resets
====================

``core_clk`` (943 ps) and ``ring_clk`` (10 ns) are asynchronous. Both
resets may be asserted at any time and are released synchronously inside
the engine, so the NPU needs no reset synchronizer of its own for them.
The effect of each reset alone is given in the specification, section 9.2.

In scan shift both clocks run at 10 ns, ``scan_en`` and ``scan_mode`` are
high, and chains 0 to 14 shift on ``core_clk`` and chains 15 to 17 on
``ring_clk``.

4. Register ring
================

Engines chain ``ring_out_*`` to the next engine's ``ring_in_*`` with no
logic between them. A request with hop count n reaches the (n+1)-th
engine, and the 3-bit hop count serves chains of up to eight engines.
Each engine adds one ``ring_clk`` cycle. Port budgets are 4.5 ns each way.

5. Stream latency
=================

Without output back-pressure, an output beat leaves 9 cycles after the
input beat that completes its window (four lanes). A window at the right
edge of a row leaves up to 2 slots later at dilation 2, at most 13 cycles
after the row's last beat. In a continuous stream every output therefore
follows its input by a fixed number of beats, which the pointwise engine
uses to align its skip stream. The windows of a frame's bottom padding
rows leave one per slot after the frame's last beat.
