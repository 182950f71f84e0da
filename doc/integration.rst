.. ============================================================================
.. integration.rst
.. Notes for placing the engine in the NPU
.. ============================================================================

=============================
dwc_engine: integration notes
=============================

1. Macro and views
==================

The depthwise convolution engine is a hard macro with a 4:1 outline, and the
NPU places four of them between the ISP back end (north) and the vector
cluster (south). The input stream enters on the north edge, the output
stream leaves on the south edge, and the ring, clocks, resets and scan ports
are on the west edge. Signals use M1 to M7, and M8 and M9 carry power and
form the supply pins. The abstract obstructs M1 to M9 over the whole
outline, so the top routes no signal across the macro.

The current layout is that of release 1.6, made in run 025 and signed off
in both speed bins (section 1.2). It keeps the outline, pins, supply pins,
pin order, port names and abstract of release 1.4, and its function differs
from release 1.4 only in the frame start rule of the specification, section
8.1. IDENT reads 0xDC33_04xx, as in release 1.4. The clock insertion, port
windows and chain lengths are the layout's own. The figures in these notes
come from run 025, except where a sentence names an older run and its
layout.

The tables under ``doc/generated`` are written by ``make
integration-tables`` from the final layout, and each names the file and
checksum it was read from, so that they are refreshed with every new
layout. The tables in this checkout were generated from run 025's layout
of release 1.6. The notes of an earlier release are in its release
commit.

1.1 Views
---------

``make handoff`` builds every view from the routed database into
build/handoff, together with a SHA256SUMS file. The small views are also
kept in the repository under ``views/``, and the large ones are built only.
The following table lists them.

=================  ====================================  =========  =================================
View               Files                                 Kept in    Content
=================  ====================================  =========  =================================
LEF                ``dwc_engine.lef``                    views/     abstract with the pins, the
                                                                    supply straps on M8 and M9 and
                                                                    obstructions on M1 to M9
Liberty            ``dwc_engine_SS.lib``, ``_TT``,       views/     timing models, each written with
                   ``_FF``                                          only its own corner loaded
SDC, 943 ps        ``dwc_engine_func_SS.sdc`` and the    views/     stand-alone functional and scan
                   other five of ``func``, ``shift``                shift constraints at 943 ps, one
                   by ``SS``, ``TT``, ``FF``                        file a mode and corner
SDC, 833 ps        ``od/dwc_engine_od_func_SS.sdc``      views/od/  the same for the overdrive bin
                   and the other five
GDS                ``dwc_engine.gds``                    built      routed layout with the cell
                                                                    layouts merged, SRAMs as empty
                                                                    cells (section 7)
Netlist            ``dwc_engine.v``                      built      final netlist, scan stitched,
                                                                    without taps and fillers
SPEF               ``dwc_engine_every_corner.spef``      built      one extraction for every corner
                                                                    (section 1.3)
=================  ====================================  =========  =================================

1.2 Speed bins
--------------

One die serves two speed bins. The base bin runs ``core_clk`` at 943 ps
(1.06 GHz) and the overdrive bin at 833 ps (1.20 GHz), both at SS, 0.63 V,
100 C (specification, section 14). The top selects a bin by the period at
which it clocks and signs off the engine. Nothing in the engine selects
it, and the ring, the scan test and the port budgets in ps are the same in
both. The LEF, GDS, netlist, SPEF and Liberty models serve both bins,
because the Liberty models do not depend on the period. Written at both
periods from release 1.1's layout (run 012), the SS and FF models were
equal and the TT model differed by 0.06 fs in one value. Only the
stand-alone constraints belong to a bin: the files in ``views/`` to the
base bin and those in ``views/od/`` to the overdrive bin. They differ in
the period of ``core_clk`` and in the bound of every crossing and reset
path, which is one core period. The port windows of section 4 and the IR
share of section 6 also differ between the bins, and both are given for
each.

1.3 Parasitics
--------------

The platform has one set of extraction rules, so one extraction serves
the slow, typical and fast corners, which differ only in their cell
libraries. It is handed off once, as ``dwc_engine_every_corner.spef``, and
serves both bins. Releases up to 1.2 handed off the same extraction three
times, under names by corner. The sign-off command extracts the layout
again with its own via resistances, and its figures are the ones given in
these notes, except in the generated tables, which are read on the
hand-off's extraction and name it.

2. Pin map
==========

Every signal pin stands where the pin placer put it in the layout of
release 1.0, inside the span that the floorplan gives its edge, so the bits
of a bus are not in order along the edge. Every later layout keeps each
pin in place, release 1.3 by placing it from a table read from release
1.2's abstract, and the abstract is the same file in every release. The
pin map below is generated from the routed abstract.

.. include:: generated/pin_map.rst

3. Clocks
=========

``core_clk`` runs at 943 ps in the base bin and at 833 ps in the overdrive
bin, and ``ring_clk`` at 10 ns. The two are asynchronous in functional
mode. Each has its own clock tree inside the
engine, and the SRAMs are balanced with the registers of ``core_clk``.

.. include:: generated/clock_insertion.rst

For balancing, the top treats each clock pin of the engine as one sink
whose insertion delay is the mean at the registers in the table above. The
top's registers that exchange data with the engine then see the same edge
as the engine's own registers, which is the edge that the port budgets of
section 4 count from. The Liberty models carry the same delays in their
arcs, so timing at the top needs no extra latency.

The engine was signed off with every input, the clock pins included, driven
by a ``BUFx2_ASAP7_75t_R``. The top must drive each clock pin at least as
sharply as the transitions given above, because a slower edge lengthens the
engine's insertion delay and takes from the hold margin of section 10.

4. Port budgets
===============

The engine was signed off against the budgets below, so the top must meet
them. Every time counts from the clock edge as it arrives at the engine's
registers, which is the mean insertion delay of section 3 after the edge at
the clock pin. An input delay is the time after that edge by which the top
has the input stable at the pin (maximum), and before which it must not
change it (minimum). An output delay is the part of the cycle before the
next edge that the top takes for its wire and its capturing register
(maximum), and the hold that the top may ask of the engine (minimum).
Every input was timed as driven by a ``BUFx2_ASAP7_75t_R``, and every output
with a load of 10 fF.

The following table gives the budgets in functional mode.

==============================================  =========  ============  ============
Ports                                           Clock      Input delay   Output delay
==============================================  =========  ============  ============
``s_axis_tdata``, ``s_axis_tvalid``,            core_clk   425 / 0 ps    -
``s_axis_tuser``, ``s_axis_tlast``,
``m_axis_tready``
``s_axis_tready``, ``m_axis_tdata``,            core_clk   -             380 / 0 ps
``m_axis_tvalid``, ``m_axis_tuser``,
``m_axis_tlast``
``ring_in_*``                                   ring_clk   4.5 / 0 ns    -
``ring_out_*``                                  ring_clk   -             4.5 / 0 ns
``scan_in[0]`` to ``scan_in[14]``               core_clk   425 / 0 ps    -
``scan_in[15]`` to ``scan_in[17]``              ring_clk   425 / 0 ps    -
``scan_out[0]`` to ``scan_out[13]``             core_clk   -             380 / 0 ps
``scan_out[14]`` to ``scan_out[17]``            ring_clk   -             380 / 0 ps
``scan_en``, ``scan_mode``                      -          held low      -
``core_rst_n``, ``ring_rst_n``                  -          asynchronous  -
==============================================  =========  ============  ============

The budgets are the same in ps in both speed bins. Of each 943 ps or
833 ps cycle, the stream inputs therefore leave the top 425 ps for its
register and wire, and the stream outputs leave it 380 ps, and the engine
takes the rest, which is 110 ps less in the overdrive bin. In
functional mode the top holds the scan inputs steady, which meets their
budgets. Both resets may be asserted at any time. Each reaches its
synchronizers within one core period inside the engine and is released
synchronously there, so the top needs no reset synchronizer of its own.

In scan mode (section 9) both clocks run at 10 ns. Every port but
``scan_mode`` then has 4.5 ns as its maximum input and output delay and 0 as
its minimum, against the clock of the table above. ``core_rst_n`` and
``scan_en`` count against ``core_clk``, and ``ring_rst_n`` against
``ring_clk``. ``scan_mode`` is held high.

The windows below are measured on the signed-off layout. They show where
the engine's ports actually switch, and how much of each budget the engine
leaves unused.

.. include:: generated/port_timing.rst

4.1 Reset inputs
----------------

``core_rst_n`` reaches only the clear pins of three ``core_clk`` reset
synchronizers of two flops each, and ``ring_rst_n`` those of two
``ring_clk`` synchronizers. The top times each pin as the input of a reset
synchronizer. It removes the hold check to the pin and bounds the
assertion from its reset source with a maximum delay that ignores clock
latency, as the engine bounds its own part to one core period. The Liberty
models cannot carry these exceptions, so they give each reset pin a setup
and a hold arc to its clock, formed from the synchronizers' recovery and
removal checks. The hold arc is the synchronizers' clock latency plus
their removal time, less the delay from the pin to their clear pins, and
is not a delay that the top must add. The following table gives both
arcs of each reset pin in the models of run 025 (views/), at the smallest
slews.

==========  ======  =========  ========
Pin         Corner  Setup arc  Hold arc
==========  ======  =========  ========
core_rst_n  SS      -221.0 ps  289.2 ps
core_rst_n  TT      -172.7 ps  220.9 ps
core_rst_n  FF      -141.1 ps  180.9 ps
ring_rst_n  SS      -175.5 ps  219.3 ps
ring_rst_n  TT      -136.2 ps  172.3 ps
ring_rst_n  FF      -113.1 ps  144.4 ps
==========  ======  =========  ========

Release 1.2's models gave ``core_rst_n`` a hold arc of only 149 ps at SS,
because its reset net then ran through five buffers over 139 um and
reached the clear pins 150 ps after the pin, which hid most of the
synchronizers' clock latency. From release 1.3 on, one buffer drives the
net to synchronizers placed 31 um nearer the pin (run 021).

Together the two arcs mark a window after each rising clock edge at the
pin. A release that arrives in this window may be taken at that edge or
at the next one, so the end of reset moves by at most one cycle, and
engines that share one ``core_rst_n`` may leave reset one cycle apart. The
count of the specification, section 9.2, holds exactly only for a release
outside the window. A top that needs that exact edge releases the reset
from a register of the same clock and times the pin with both arcs and
propagated clocks. With ideal clocks the timer subtracts the model's clock
tree delay from the arcs, so the figures apply once the top's tree is
built, and a maximum delay at the pin also takes in the setup arc.

5. Register ring across four engines
====================================

5.1 Connection
--------------

The four engines form one ring. The ``ring_out_*`` pins of each engine
connect to the ``ring_in_*`` pins of the next with no logic between them,
and the host drives the first engine's inputs and reads the last engine's
outputs. Each engine adds one ``ring_clk`` cycle, so a request returns four
cycles after it entered the first engine. A request with hop count n is
carried out by engine n, counted from 0 at the first engine, and the 3-bit
hop count serves up to eight engines. No pin selects an engine's position,
so the four engines are identical.

5.2 Timing between engines
--------------------------

Each hop carries 44 wires (valid, kind, hop, address and data). The ring
pins lie on the west edge, so with the engines side by side each hop
crosses the width of one engine and needs repeaters. At 100 MHz with
4.5 ns allowed each way, setup leaves ample room for this. A hop, together
with the ``ring_clk`` skew between its two engines, may take the ring
inputs' latest time at SS less the ring outputs' latest time (section 4),
about 8.1 ns in run 025.

Hold sets the real limit. The ``ring_clk`` pin of the receiving engine may
lag that of the sending engine by no more than the ring outputs' earliest
time at FF less the ring inputs' earliest time, about 94 ps in run 025,
plus the hop's own minimum delay. The top therefore balances ``ring_clk``
across the four engines and times every hop with the engines' Liberty
models at SS and FF.

5.3 Reset and configuration order
---------------------------------

The staging registers have no reset, and a frame is accepted only after a
commit. The ring is brought up as follows.

1. Both resets of every engine are asserted together while both clocks
   run, for at least two rising edges of each. The four engines may share
   one ``core_rst_n`` and one ``ring_rst_n``. The core's registers reset
   on clock edges, so until ``core_clk`` has run in reset the commit
   acknowledge that the ring synchronizes is unknown, and the ring may
   answer staging and COMMIT writes with ERROR.
2. After ``ring_rst_n`` rises, the host sends no packet during the first
   three ``ring_clk`` edges, because a packet that enters then may be
   dropped or answered.
3. The host writes every staging register (0x00 to 0x29) of every engine,
   since their content is undefined after power-up. From release 1.2 it
   also writes ACTIVATION (0x2D) where a layer needs a clamp (section 11).
   From release 1.3 it first writes STATUS of every engine, which clears
   the RING_RESET bit that the reset of step 1 set (section 12).
4. The host writes COMMIT of every engine and reads COMMIT until bit 0 is
   0 on each of them, then reads STATUS and checks that CONFIG_VALID is 1
   and, from release 1.3, that RING_RESET (bit 10) is 0 (section 12.1).
5. The first frame is sent. Until step 4 has been applied, an engine holds
   ``s_axis_tready`` low.

A later configuration takes effect at each engine's next frame start. For
all four engines to change at the same frame, the host commits on every
engine and waits until none has a commit pending before the first beat of
that frame. A commit written after a frame's ``tuser`` beat was accepted
applies from the frame after it. The specification, section 8.1, gives the
exact rule for a beat accepted while the commit request reaches the core.

Every packet passes through the ring stage of each engine before it, so a
ring reset of one engine drops the packets bound for the engines behind
it. The top resets the ring of all four engines together, and the host
repeats every request that has no answer. A core reset of one engine clears
its active configuration and leaves its staging registers, so the host
only commits again on that engine. Its output stream may end in mid-frame.
From release 1.2 a ring reset returns ACTIVATION to its defaults, so the
host writes 0x2D again before its next commit (section 11.2). From release
1.3 STATUS bit 10 shows the host that a ring reset happened (section 12).

6. Supply
=========

The supply pins are the engine's M8 and M9 straps. The M8 straps run east
to west across the whole macro and the M9 straps run north to south across
it, and the two are joined inside the engine.

.. include:: generated/supply_pins.rst

The static IR drop of a rail is the sum of the drops in every level, and the
specification limits that sum to 2% per rail. The engine's own analysis
holds every M9 strap at the supply along its whole length, at the power of
the bin's workload. The following table gives the engine's worst drop in
each bin against 0.7 V, as run 025's sign-off states it, and the share
that is left to the top's grid at the engine's M9 straps.

=================  ================  ================  ================  ================
Bin                Engine, VDD       Engine, VSS       Top, VDD          Top, VSS
=================  ================  ================  ================  ================
Base, 943 ps       0.47% (3.29 mV)   0.48% (3.38 mV)   1.53% (10.71 mV)  1.52% (10.62 mV)
Overdrive, 833 ps  0.53% (3.70 mV)   0.54% (3.80 mV)   1.47% (10.30 mV)  1.46% (10.20 mV)
=================  ================  ================  ================  ================

A top that runs the overdrive bin keeps its own drop under the smaller
share. The top feeds each M9 strap along its length (for example by V9
vias from a grid on the Pad layer). Feeding the straps only at their ends
is not covered by the engine's figure.

The analysis used the power of the sustained workload at TT (run 025),
37.3 mW for one engine at 943 ps, about 53 mA at 0.7 V, and 42.1 mW at
833 ps. Of that, 20.3 mW and 22.8 mW are the SRAMs' power, the 1.5 mW
and 1.7 mW per SRAM of the specification and their typical model
(section 7). Four engines draw about 149 mW in the base bin and 169 mW
in the overdrive bin (section 13).

7. SRAMs
========

The engine contains ten ``fakeram_256x64`` instances, five facing pairs in
a band along the north edge. The kit ships no layout of this SRAM, so the
engine's GDS holds it as an empty cell named ``fakeram_256x64``, placed ten
times. The top supplies the SRAM's layout at its own GDS merge, by cell
name, so that the ten placements in the engine take it up. The engine's DRC
and LVS ran with the empty cell and do not cover the SRAM's layout, which
the top's full-chip checks must.

The SRAM has only a typical Liberty view, so sign-off derates it by 10% at
every corner. Every timing figure that rests on an SRAM path, and the
SRAMs' power, is an estimate until the SRAM has slow and fast views.

8. Output latency
=================

8.1 Window latency
------------------

A slot is two core cycles at four lanes, and the pipeline latency L of an
interior window is 9 cycles at every stride and dilation. Latency counts
from the clock edge that completes the handshake of the beat that completes
a window to the edge that completes the handshake of its output beat,
without back-pressure. The following table gives it for every kind of
window of a frame with W >= d and R > d, with W the row width, R the row
count and d the dilation. Other frames follow the slot table of the
specification, section 4.1.

==========================  ============================  ===========================
Window                      Counted from                  Cycles
==========================  ============================  ===========================
Interior                    input (y+d, x+d)              9
Right edge, padding         the row's last beat           9 + 2j, so 11 (j = 1) and
column j = 1 to d                                         13 (j = 2)
Bottom padding row i,       the frame's last beat         9 + 2n, with n = iW + x + 1
i = 0 to d-1, column x                                    + d(i + 2)
==========================  ============================  ===========================

Latency counts cycles and is the same in both speed bins, so 13 cycles take
12.3 ns at 943 ps and 10.8 ns at 833 ps. The bound of 14 cycles holds for
interior and right-edge windows. The bottom padding rows leave one per slot
after the frame's last beat, which no engine with one output per slot can
avoid, so they have no bound. Their last window leaves 9 + 2d(W + d + 1)
cycles after that beat, 1037 at W = 512 and d = 1 and 2069 at d = 2. In
run 025's sign-off the testbench measured these figures: a largest window
latency of 13 cycles over all runs, 11 in the sustained stride-1 workload
at d = 1, and bottom padding latencies up to 1037 (d = 1) and 2069 (d = 2)
at W = 512.

8.2 Skip stream alignment
-------------------------

In a continuous stride-1 stream without back-pressure, output pixel (y, x)
completes its handshake 2d(W + 1) + 9 cycles after input pixel (y, x), which
is 1035 cycles at W = 512 and d = 1. The pointwise engine aligns its skip
stream by this delay. The following rows leave later.

===========================================  ===================
Output rows                                  Extra cycles
===========================================  ===================
Last d rows of a frame, row R - d + i        2d(i + 1)
First d rows of a frame that follows the     2d(d - y)
previous one without a gap, row y
===========================================  ===================

These delays follow from the slot schedule of the specification. They were
checked on the reference model's cycle schedule for widths 16 and 512 at
d = 1 and 2 over three frames back to back, and are not measured by the
testbench. Back-pressure or gaps in the input stream move them, and the
delay returns to the figure above once the output buffer has drained.

9. Test
=======

9.1 Modes
---------

The engine is fully scanned, and every clock gate opens while ``scan_en``
is high. In test, the top drives ``core_clk`` and ``ring_clk`` from one
test clock at 100 MHz, and the two clocks are timed together. The following
table gives the modes.

============  =============  ===========  ==========================================
Mode          ``scan_mode``  ``scan_en``  Clocks
============  =============  ===========  ==========================================
Functional    0              0            943 or 833 ps and 10 ns, asynchronous
Scan shift    1              1            one test clock, 10 ns
Scan capture  1              0            one test clock, 10 ns
============  =============  ===========  ==========================================

``scan_mode`` takes the reset synchronizers out of the reset path, so both
resets act directly on their domains and are timed as inputs. ``scan_en``
is timed as an input in scan mode, so it may switch between shift and
capture at the test clock's rate. A capture across the crossings between
the two domains depends on the skew between two clock trees, so test
patterns must take the first synchronizer stages and the active
configuration as unknown after a capture.

9.2 Chains
----------

The 18 chains are balanced to within 10% of each other. Chains 0 to 13
shift in ``core_clk`` and chains 15 to 17 in ``ring_clk``. Chain 14 starts
in ``core_clk`` and passes into ``ring_clk`` through a lockup latch, which
``core_clk`` opens while it is low, so that the skew between the two clock
trees in test cannot make a bit skip a flop. Its ``scan_in`` is therefore
timed against ``core_clk`` and its ``scan_out`` against ``ring_clk``. The
chains are built from ``SDFHx1_ASAP7_75t_R`` flops, whose output is
inverted, so some chains invert their data. From release 1.3 the spare
flops are stitched into chains of their own clock domain, and test
patterns shift through them like any other flop.

The chain lengths are generated from the final netlist.

.. include:: generated/scan_chains.rst

10. Hold margin for flat timing
===============================

The top may time the engine flat inside the NPU, with the engine's netlist
and SPEF. That analysis can read the engine's internal hold paths worse than
the engine's own sign-off did, and such a miss cannot be repaired from the
top. The following table gives the figures that bound it for each macro.
The sign-off figures come from each macro's signed-off layout of run 025.

=================================================  ================  ===================
Figure                                             ``dwc_engine``    ``dwc_engine_w256``
=================================================  ================  ===================
Hold uncertainty in every mode                     8 ps              8 ps
Hold slack that the flow repairs to, routed wires  10 ps             10 ps
Worst hold slack at sign-off, FF                   +8.6 ps           +6.1 ps
Worst hold slack at sign-off, TT / SS              +14.3 / +25.2 ps  +15.1 / +25.0 ps
Hold goal of the overdrive bin, any corner         6 ps              6 ps
Hold loss of a similar block timed flat            4 to 6 ps         4 to 6 ps
=================================================  ================  ===================

Hold does not depend on the period, and the sign-offs of both speed bins
of each macro give the same worst slacks at every corner. The top may take
at most 8.6 ps at FF from the base's internal hold paths and at most
6.1 ps from the derivative's, on top of the 8 ps uncertainty. Flat timing
of a similar block inside its top lost 4 to 6 ps, which would leave 2.6 to
4.6 ps in the base and 0.1 to 2.1 ps in the derivative. The overdrive
bin's goal of 6 ps is the largest such loss. At FF the worst hold path of
each macro starts at a ring input, ``ring_in_addr[5]`` in the base and
``ring_in_data[13]`` in the derivative. The flow's own timing on the
hand-off's extraction reads +9.8 ps at FF for the base and +9.7 ps for the
derivative. The budget takes the sign-off's lower figures, read on its own
extraction (section 1.3).

The top keeps within this by driving the clock pins as sharply as section
3 requires, and by timing the engine flat at FF with the engine's own SPEF
before it signs off. The Liberty models give some inputs more hold slack
at FF than the engine's sign-off, as the following table gives for run
025's layouts (``make check-views`` and ``make w256-check-views`` on the
sign-off's own runs). The top either keeps that margin on those inputs or
times them flat.

==============================  ===============  ===================
Input, hold at FF               ``dwc_engine``   ``dwc_engine_w256``
==============================  ===============  ===================
``s_axis_tdata[0]``             +2.7 ps          +1.6 ps
``scan_in[0]``, ``core_clk``    +4.5 ps          +5.4 ps
``scan_in[15]``, ``ring_clk``   +9.5 ps          +3.9 ps
==============================  ===============  ===================

The base's models of its two scan port pairs lie further from its
sign-off than the check's 15 ps allow: at SS the model of ``scan_out[0]``
gives its clock to output 15.0 ps early, and that of ``scan_in[15]`` asks
21.7 ps more setup and gives 16.9 ps more hold. Both scan inputs keep more than
25 ps of hold and 270 ps of setup at sign-off in every corner, and scan
shift runs at 100 MHz. A hold miss inside the engine goes back to the
engine's database as an ECO.

11. Activation clamp (release 1.2)
==================================

11.1 Programming ACTIVATION
---------------------------

From release 1.2 the engine clamps every result to the range from ACT_MIN
to ACT_MAX of the ACTIVATION register (0x2D) after the zero point and the
saturation (specification, section 15). The bounds are codes of the
layer's output quantization, whose zero point Z is set in MODE. The
following table gives the usual settings.

=============  ============  =============  =====================================
Activation     ACT_MIN       ACT_MAX        Example word
=============  ============  =============  =====================================
none           -128          127            0x0000_7F80, the defaults
ReLU           Z             127            0x0000_7FF6 at Z = -10
ReLU6-like     Z             code of 6      0x0000_6EF6 at Z = -10 and an output
                                            scale of 0.05, where 6 is code 110
=============  ============  =============  =====================================

The code of 6 is Z + round(6 / scale), and a code above 127 is written as
127. A layer whose output range is already 0 to 6, such as a scale of
6/255 with Z = -128, needs no clamp beyond the saturation. ACT_MIN above
ACT_MAX sets every result to ACT_MAX and has no use.

ACTIVATION is written with the other staging registers before a commit,
under the same rules. A write while a commit is pending is refused, and
the new bounds apply from the first frame after the commit. The bounds are
the same for all eight channels.

11.2 Ring reset
---------------

A ring reset returns ACTIVATION to 0x0000_7F80 and keeps every other
staging register. The active configuration is not touched, so frames keep
the bounds of the last commit until the next one. After any ring reset the
host writes 0x2D again before it commits, or that commit applies the
defaults and the layer runs unclamped with nothing flagged. This holds for
a commit that a ring reset cut off as well. A core reset leaves ACTIVATION
as it was, and after a core reset the host only commits again.

In release 1.2 the ring keeps no record of a reset once its status
synchronizers have refilled, so a host that does not itself order the
ring resets cannot know that one happened between its write of 0x2D and
its commit. Such a host writes 0x2D with every configuration that needs a
clamp, and reads 0x2D back once the commit has completed (COMMIT reads 0)
and before the frame's first beat. If it reads 0x0000_7F80 where it wrote
other bounds, it writes 0x2D and commits again. From release 1.3 STATUS
bit 10 records every ring reset, and the host uses it as section 12
describes.

The default load comes at least one ring period (10 ns) after the commit
request fell, and the core can still copy the staging registers for about
five core periods after that (two synchronizer stages, the request
register, the copy and the crossing bound), 4.7 ns at 943 ps. The margin
holds only while ``core_clk`` runs at a period of 2 ns or less. A top that
stops or slows ``core_clk`` while a commit may be pending must assert
``core_rst_n`` together with ``ring_rst_n``, or reset the ring only with
``core_clk`` running.

11.3 Hosts of release 1.1
-------------------------

A host written for release 1.1 that writes only the addresses mapped in
release 1.1 (0x00 to 0x2C) gets the results of release 1.1, because the
ring reset of step 1 in section 5.3 leaves ACTIVATION at its defaults. It
sees two differences on the ring. IDENT reads 0xDC33_02xx instead of
0xDC33_01xx, and a read of 0x2D is answered with RESPONSE instead of
ERROR. A host that checks the revision byte of IDENT against 0x01 must
accept 0x02.

A host that writes 0x2D, as a test of every address may do, now gets
RESPONSE instead of ERROR, and its word clamps every frame after its next
commit. A random word of 0x0000_1234, for example, sets every output byte
to 0x12. Such a host writes 0x0000_7F80 to 0x2D, or resets the ring, before
that commit. The interface description, section 2.4, lists every answer
that differs between the releases. An engine of release 1.3 gives such a
host the answers of release 1.2 with the two differences of section 12.3.

12. Ring reset flag (release 1.3)
=================================

12.1 Host sequence
------------------

From release 1.3 STATUS bit 10, RING_RESET, reads 1 from the first
answered cycle after every ring reset until the host writes STATUS
(interface description, section 2.5). A ring reset returns ACTIVATION to
its defaults (section 11.2), and may cancel a commit that the core has not
taken, after which COMMIT reads 0 with nothing applied. The host therefore
configures each layer of each engine as follows.

1. Before its first staging write of the layer, the host writes STATUS.
   This clears bit 10, and the sticky bits with it, so the host reads
   any sticky bits that it needs from the previous layer first.
2. The host writes the layer's staging registers, ACTIVATION (0x2D)
   included where the layer needs a clamp, and writes COMMIT.
3. The host reads COMMIT until bit 0 is 0, and then reads STATUS, before
   the frame that uses the commit starts.
4. If bit 10 is 1, ACTIVATION may hold its defaults or the commit may
   have been cancelled. The host writes STATUS, writes 0x2D again, writes
   COMMIT again and returns to step 3.

The clear belongs before the first staging write and not just before the
commit. A ring reset between the write of 0x2D and a later clear would
have returned ACTIVATION to its defaults, and that clear would then erase
the only record of it. A ring reset before step 1 needs no action,
because the host writes 0x2D after it. A ring reset after the commit has
been taken also sets bit 10, and the second commit then applies the same
configuration again, which changes no result.

With four engines on one ring the host runs these steps on every engine.
The top resets the ring of all four together (section 5.3), so after a
ring reset bit 10 reads 1 on each of them.

12.2 Reading bit 10 late
------------------------

A host that commits during frame N and lets frame N+1 start before its
read of step 3 learns of a ring reset one frame late. Frame N+1 then runs
with what the engine holds, the default bounds or, after a cancelled
commit, the previous layer's configuration, and the commit of step 4 takes
effect at frame N+2. A host that cannot hold the next frame back for the
read accepts that the frame after a ring reset may run with the wrong
settings, and learns of it from bit 10 at its read.

12.3 Hosts of release 1.2
-------------------------

A host written for release 1.2 gets the results of release 1.2 from an
engine of release 1.3, because no setting, default or rule of release 1.2
changes. It sees two differences on the ring. STATUS reads show bit 10 set
from every ring reset until the next STATUS write, and IDENT reads
0xDC33_03xx instead of 0xDC33_02xx. A host that compares whole STATUS
words with expected values masks bit 10, and a host that checks the
revision byte of IDENT against 0x02 must accept 0x03. A host of release
1.2 that reads 0x2D back after each commit, as section 11.2 describes,
keeps working unchanged. The interface description, section 2.6, lists
the answers that differ.

13. Power (release 1.4)
=======================

From release 1.4 each SRAM is clocked only in the cycles of its own
access, and the sequencer's slot state only when it can change
(specification, section 18). The NPU budgets each engine with the figures
below, which are the sign-off's power check at TT on the routed netlist
with the activity of the testbench's runs (run 025). Each includes the
1.5 mW per SRAM (1.7 mW in the overdrive bin) that the specification
gives for IR, which is 15.0 or 17.0 mW of every line.

=================================================  ========  ========
Activity                                           943 ps    833 ps
=================================================  ========  ========
Sustained stride-1 workload                        37.3 mW   42.1 mW
Stride 2, dilation 2, three frames of 512 x 8      28.0 mW   31.4 mW
Idle, configuration applied, no frame              18.3 mW   20.5 mW
=================================================  ========  ========

Four engines therefore draw about 149 mW on the workload in the base bin
and 169 mW in the overdrive bin, against 251 and 284 mW for release 1.3,
and about 73 and 82 mW while idle. The SRAM figures rest on the kit's
typical SRAM model, which charges its clock pin at every edge whether or
not the SRAM is enabled. A compiled SRAM draws far less clock power while
deselected, so with it the saving of release 1.4 would be smaller.

A host sees release 1.4 as release 1.3, with IDENT reading 0xDC33_04xx
(interface description, section 2.6). The views, pins, abstract, port
budgets and latency are those of release 1.3.

14. Derivative dwc_engine_w256 (release 1.5)
============================================

``dwc_engine_w256`` is the engine for strips of at most 256 pixels a row,
with ten 128x64 SRAMs and an outline of 70% of the base's area
(specification, section 19). Its function, clocks, speed bins, ports, port
budgets, rate, latency, ring protocol and test modes are those of the base
of release 1.6, and sections 3 to 13 hold for it except where this section
says otherwise. Its layout of release 1.6 was made in run 025 and keeps the
outline, pins and abstract of release 1.5. The figures below come from run
025, signed off in both bins.

14.1 Differences from the base
------------------------------

The following table gives what differs between the two macros.

=============================  ===========================  ===========================
Item                           ``dwc_engine``               ``dwc_engine_w256``
=============================  ===========================  ===========================
Row width                      1 to 512 pixels              1 to 256 pixels
SRAMs                          10 ``fakeram_256x64``        10 ``fakeram7_128x64``
Die                            287.28 x 73.44 um,           239.814 x 61.56 um,
                               21,098 um2                   14,763 um2
GEOMETRY last column           0 to 511 taken               256 to 511 refused with
                                                            ERROR, bit 8 reads 0
IDENT                          0xDC33_04xx                  0xDC34_01xx
Views                          views/, views/od/            views/w256/, views/w256/od/
Generated tables               doc/generated/               doc/generated/w256/
=============================  ===========================  ===========================

A host writes GEOMETRY with a last column of 255 at most. A write of 256
to 511 is refused with the ring's ERROR answer, as a write to IDENT is,
and leaves the register as it was, last row included. The host can tell
the macros apart by IDENT's part code, 0xDC34 in bits 31 to 16, and must
not rely on a refused write to change the width. After a refused write,
a commit applies the last width that was taken.

At its widest row of 256 pixels, the last window of the bottom padding
rows leaves 525 cycles after the frame's last beat at d = 1 and 1045 at
d = 2 (section 8.1). Run 025's sign-off measured both, and a largest
window latency of 13 cycles, as in the base.

14.2 Pins and views
-------------------

The pins keep the base's order on every edge and their layers and shapes.
North and south pins keep their distance from the middle of their edge,
and west pins their distance from the nearer end of the west edge, so the
stream pins stand at the middle of their edges as in the base, 23.712 um
further west in absolute terms. The pin map is
``doc/generated/w256/pin_map.rst`` and the supply straps
``doc/generated/w256/supply_pins.rst``, both written by ``make
w256-integration-tables``. The supply straps run on M8 (east-west) and M9
(north-south) as in the base, and the abstract obstructs M1 to M9 over the
whole outline.

``make w256-handoff`` writes the derivative's views into build/w256/handoff
with their checksums. The LEF, the Liberty models of SS, TT and FF and the
stand-alone constraints of both bins are kept in views/w256 and
views/w256/od under the names of section 1.1 with ``dwc_engine_w256`` in
place of ``dwc_engine``. Each Liberty model was written with its corner
alone loaded, from constraints without the driving cell, as the base's.

14.3 Clocks and port windows
----------------------------

The clock insertion delays are in ``doc/generated/w256/clock_insertion.rst``
and the port windows in ``doc/generated/w256/port_timing.rst``, both
generated from run 025's layout. The core clock reaches the registers at
240.1 ps on average at SS and 141.9 ps at FF, and the SRAMs at 237.0 ps
and 143.2 ps. The stream input window closes 860.5 ps after the launching
edge at SS at 943 ps and 750.5 ps at 833 ps, and its hold slack at FF is
10.7 ps. On a ring of derivatives a hop may take about 8.1 ns, and the
``ring_clk`` pin of the receiving engine may lag that of the sending
engine by about 86 ps plus the hop's own minimum delay (section 5.2).

The top times the derivative by its own views, and section 10 gives its
own hold figures and budget for flat timing. Its reset pins are timed as
section 4.1 describes, with the arcs of its own models. The following
table gives them for run 025 (views/w256/), at the smallest slews.

==========  ======  =========  ========
Pin         Corner  Setup arc  Hold arc
==========  ======  =========  ========
core_rst_n  SS      -163.4 ps  227.2 ps
core_rst_n  TT      -132.0 ps  175.8 ps
core_rst_n  FF      -109.6 ps  144.7 ps
ring_rst_n  SS      -146.4 ps  189.5 ps
ring_rst_n  TT      -111.6 ps  147.2 ps
ring_rst_n  FF      -91.8 ps   121.0 ps
==========  ======  =========  ========

14.4 Power
----------

The following table gives the sign-off's power check at TT on the routed
netlist with the activity of the derivative's own testbench runs (run
025). The workload streams rows of 256 pixels, the stride-2 case is three
frames of eight 256-pixel rows (``w256_power_s2_d2``), and the idle window
is the same part of the ring reset run as the base's. Each figure includes
the 1.5 mW per SRAM (1.7 mW at 833 ps) of the limits.

=================================================  ========  ========
Activity                                           943 ps    833 ps
=================================================  ========  ========
Sustained stride-1 workload                        37.4 mW   41.8 mW
Stride 2, dilation 2, three frames of 256 x 8      26.8 mW   30.0 mW
Idle, configuration applied, no frame              18.0 mW   20.2 mW
=================================================  ========  ========

The SRAMs of both macros have the same clock-pin energy in the kit's model,
so the derivative draws about as much as the base at the same rate, and
the SRAM figures are estimates as in section 13. The static IR drop is
0.78% at 943 ps and 0.88% at 833 ps, on VSS at an SRAM of slot 1.
