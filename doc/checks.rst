.. ============================================================================
.. checks.rst
.. Scan shift, reset and Vt mix checks
.. ============================================================================

==================================
dwc_engine: project's own checks
==================================

1. Description
==============

Three short checks cover targets of the engine that the sign-off command
does not measure. The scan shift check simulates every chain of a stitched
netlist in scan shift. The four-state reset check simulates the RTL and the
synthesized netlist from an unknown start through both resets. The Vt mix
check counts the cells of a layout by threshold flavour. Each check is a make
target defined in ``scripts/checks.mk`` and fails with a non-zero exit code.
Two more checks stand beside them. ``scripts/stage_spread.py`` reads a
slack report of the routed database at one speed bin's core period, and
fails when the worst setup slacks of the stages from ``win`` to ``out``
spread over 140 ps. Each bin has two such reports. The first is timed with
the flow's extraction by ``scripts/stage_slack_routed.tcl``, which writes
``build/layout/final/stage_slack_943.rpt`` and ``stage_slack_833.rpt``.
The second is timed in OpenROAD on the parasitics that the bin's sign-off
run extracted, by the setup session of the path excerpts, which writes
``build/paths/NAME/stage_slack.rpt``. ``make own-checks`` judges the first
pair, and ``make stage-spread-signoff`` the second, after the sign-off
command. ``scripts/check_floorplan.py`` holds the placed design and the
flow settings to the floorplan and scan targets. ``make own-checks`` runs
the other four and the first stage spread on the routed design.

The simulations run in the simulator named in tools/, in four states, on the
platform's cell models with their specify blocks left out. The platform
models only the RVT cells. Every LVT and SLVT cell name (``_L`` and ``_SL``)
is therefore simulated through a shell module around its RVT model, which
has the same function. The shells are generated into
``build/checks/models/flavour_cells.v`` and are never committed. Taps, fill
and decaps are taken from the platform's file of empty modules. The SRAMs
use the testbench's model ``tb/models/fakeram_256x64.sv``.

Verilator was tried on the same models and is not used here. The platform's
flop and latch models are built on sequential UDP tables, and on the test
netlist ``tests/checks/scan_chains.v`` Verilator 5.046 shifted two chains of
four flops as chains of two.

A check that cannot run fails. A missing netlist, a simulation that ends
with an error or after ``CHECK_SECONDS`` (900 s), a missing result line and
a line of the log or layout that cannot be read all count as failures.

2. Scan shift
=============

2.1 Trace
---------

``scripts/scan_bench.py`` reads the flat netlist and walks back from each
``scan_out[k]`` to ``scan_in[k]``. The walk passes buffers, inverters and the
QN to SI arc of every scan flop. The scan flop ``SDFHx1_ASAP7_75t_*`` has
only QN, so a chain inverts at every flop and at every inverter on its path,
and the trace records the parity. The clock pin of every flop is traced back
through buffers, inverters and clock gates to a clock port, which gives the
domain of each flop. Where a chain changes domain, the walk passes the D to
Q arc of a lockup latch, which must be clocked by the launching domain and
open while its clock is low. Every cell with an SI pin must lie on exactly
one chain.

2.2 Simulation
--------------

The generated testbench holds ``scan_en`` and ``scan_mode`` high and both
resets released, ties every other input low, and drives both clock ports
from one test clock at the shift period of 10 ns, as the tester does. It
drives every chain on the falling edge of the test clock and samples
``scan_out`` there. With L the longest chain and N the number of chains,
every chain receives the following patterns in order.

==============  ==============  ==================================================
Pattern         Edges           Content
==============  ==============  ==================================================
Walking one     2L + N          zeros with a single one at edge L + k on chain k
Alternating     2L              0 and 1 by turns, phase set by the chain index
Random          2L              bits drawn from a hash of chain and edge
==============  ==============  ==================================================

The walking one gives the measured length and the inversion of each chain
independently of the trace. Because it is placed one edge later on each
chain, two chains crossed at their ports show a wrong length. From the edge
at which the first bit reaches ``scan_out[k]`` on, every sample is compared
with the driven pattern, delayed by the traced length and inverted by the
traced parity.

2.3 Pass rule
-------------

``scripts/scan_shift.py`` reads the trace and the log. The check passes only
when all of the following hold.

* Every ``scan_out[k]`` traces back to ``scan_in[k]`` over buffers,
  inverters and scan flops, and no chain is tied, open or crossed.
* Every scan flop lies on one chain, and a chain changes clock domain only
  through a lockup latch clocked by the launching domain and open while
  that clock is low. No other latch lies on a chain.
* The measured length and inversion of every chain equal the traced ones.
* No sample is wrong or unknown.
* No chain is more than 10% longer than another, taken as the longest
  length over the shortest.

The report ``build/checks/scan_<stage>/scan_shift.rpt`` gives each chain's
domain, traced and measured length, inversion and bit errors.

2.4 Not covered
---------------

The simulation has no delays, so shift timing, hold on the chain and clock
skew between chain neighbours are left to static timing in the shift mode.
Capture and the functional logic in scan mode are not simulated, and no test
patterns are generated. The reset synchronizer flops and every other flop
without a scan twin are outside the chains and outside this check.

3. Four-state reset
===================

3.1 Sequence
------------

``scripts/reset_check_tb.sv`` instantiates ``dwc_engine`` from an all-X
start with every data and handshake input idle, ``scan_en`` and
``scan_mode`` low, ``core_clk`` at 943 ps and ``ring_clk`` at 10 ns. The
bench runs the following steps.

1. Both resets are asserted 0.3 ns after the start, ahead of the first edge.
2. After six ring edges ``ring_rst_n`` is released, and two ring edges later
   ``core_rst_n``.
3. Once both domains have run eight edges out of reset, every output is
   judged from then on.
4. Ten ring cycles later the core reset is asserted alone for three ring
   cycles, and after ten more the ring reset alone.

Outputs are sampled 1 ps after every clock edge and every reset change.
The same bench runs on the RTL and on a netlist.

3.2 Pass rule
-------------

The control outputs of each domain must be known at every sample from the
second edge of its clock with its reset asserted until the end of the run.
Every other output must be known from step 3 on, with the exceptions listed
below. The simulation must end without an error or failed assertion, and
``m_axis_tuser`` or ``m_axis_tlast`` must have been unknown before the first
reset edge, which shows that the run started from X.

The control outputs of each domain are given in the following table.

==============  ==========================================================
Domain          Control outputs
==============  ==========================================================
``core_clk``    ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tuser``,
                ``m_axis_tlast``
``ring_clk``    ``ring_out_valid``, ``ring_out_kind``, ``ring_out_hop``
==============  ==========================================================

Two outputs may be unknown by design, as the following table gives.

================  ===========================================================
Output            Reason
================  ===========================================================
``m_axis_tdata``  The output data register has no reset and is loaded only
                  with a beat. It is judged only while ``m_axis_tvalid`` is
                  high, which never happens in this idle run.
``scan_out``      In a stitched netlist it shows the last flop of a chain,
                  which may be a data flop without a reset. The scan shift
                  check covers it.
================  ===========================================================

3.3 Not covered
---------------

No traffic or ring packet is applied, so the check says nothing about
outputs while data flows, and ``m_axis_tdata`` is in effect unchecked.
Resets asserted in mid-traffic and the first access after a reset are
tested by the testbench runs ``test=core_reset`` and ``test=ring_reset``.
The run has no delays, so glitches on the reset gates of the valid and
ready outputs are not seen.

4. Vt mix
=========

``scripts/vt_mix.py`` counts the components of a DEF, or the instances of a
flat netlist, by the suffix of their master: ``_R`` (RVT), ``_L`` (LVT) and
``_SL`` (SLVT). Taps, fill, decaps and the SRAM macros are set aside and
reported apart. Every other cell is counted, clock tree buffers, tie cells
and scan flops included. The check fails when SLVT cells are more than 25%
of the counted cells, when a master has no flavour suffix, or when the DEF's
component count disagrees with its list. The shares are by count, not by
area or leakage.

5. Running the checks
=====================

The make targets are given in the following table.

=======================  ====================================================
Target                   Runs
=======================  ====================================================
``checks``               the three checks on the current placed design, each
                         run even when one before it fails
``check-scan``           scan shift of ``SCAN_NETLIST``
``check-reset``          ``check-reset-rtl`` and ``check-reset-netlist``
``check-reset-rtl``      reset check of the RTL files in design.json
``check-reset-netlist``  reset check of ``RESET_NETLIST``
``check-vt``             Vt mix of ``VT_LAYOUT``
``test-checks``          the good and faulty inputs of section 6
``prove-survivors``      the proofs on the surviving mutants (section 10)
``refute-proofs``        the same proofs on their bad inputs (section 10.7)
``released-bench``       the testbenches of releases 1.2 and 1.4 on the
                         RTL, ``-netlist NETLIST=path`` on a netlist
``released-bench-1.2``   the testbench of release 1.2 on the RTL (section
                         11.1), ``-netlist NETLIST=path`` on a netlist
``released-bench-1.4``   the testbench of release 1.4 on the RTL (section
                         13.1), ``-netlist NETLIST=path`` on a netlist
``check-lef``            the built abstract against release 1.2's
                         (section 11.2)
``check-base-build``     the base's netlist and placed DEF against release
                         1.4's (section 13.2)
``check-base-views``     the base's hand-off views and routed DEF against
                         release 1.4's (section 13.3)
``check-floorplan``      floorplan, scan, spare-cell and tie targets
                         (section 11.3)
``decap-capacitance``    decap capacitance of the final DEF (section 11.4)
=======================  ====================================================

The inputs are set on the make command line, and their defaults are given
in the following table. Once the layout is routed, ``SCAN_NETLIST`` and
``VT_LAYOUT`` are pointed at ``build/layout/final``.

==================  =======================================
Variable            Default
==================  =======================================
``SCAN_NETLIST``    ``build/layout/place/dwc_engine.v``
``RESET_NETLIST``   ``build/synth/dwc_engine.v``
``VT_LAYOUT``       ``build/layout/place/dwc_engine.def``
==================  =======================================

6. Tests of the checks
======================

``tests/checks/test_checks.py`` runs the scan and reset checks through their
make targets, and the Vt mix script directly, on small inputs. The good
inputs are ``tests/checks/scan_chains.v``, two chains of four kit flops with
a buffer, an inverter, a clock gate and a tap, and
``tests/checks/reset_engine.sv``, the engine's ports on a few registers. The
faulty inputs are edited copies written under ``build/checks/tests``. Each
fault and the failure it must give are listed in the following table.

=============================================  ==================================
Fault                                          Failure
=============================================  ==================================
One flop's scan enable tied low                wrong bits
Clock gate of a chain held closed              unknown bits
NAND gate in place of a chain inverter         chain passes through a gate
``scan_out[0]`` driven by a tie cell           missing chain
Chain 1 fed from ``scan_in[0]``                chain reaches the wrong port
One chain five flops long, the other four      chains differ by 25%
Domain change without a lockup latch           crossing without a latch
Lockup latch on the capturing clock            latch on the wrong clock
Lockup latch open while its clock is high      latch open on the wrong phase
Latch inside one domain                        latch inside a domain
Trace altered to one flop more than simulated  measured length differs
Netlist file missing                           make stops
``m_axis_tuser`` register without reset        unknown control output
``ring_out_data`` never loaded                 unknown output after release
Reset netlist file missing                     make stops
SLVT at 33% of cells                           share over 25%
Master without flavour suffix                  unknown cell
DEF with one component fewer than declared     unread layout
=============================================  ==================================

The layout stages carry checks of their own, which stop a stage.
``make test-layout-faults`` tries them on the built layout with
``tests/flow/flow_faults.tcl`` on the placed database (constraints that
name nothing, an unconstrained endpoint, an open supply pin, overlapping
SRAMs) and ``tests/flow/routed_faults.tcl`` on the routed one. The second
runs the routed hold repair once with the flow's floor of 8 ps, which the
layout meets, and once with a floor of 1 ns, which it must refuse with the
floor's message. On run 012's layout all ten cases behaved as expected.

7. Results
==========

The results below were measured on the routed design of run 018
(build/layout/final), the layout of release 1.3, by ``make own-checks``
and, after the sign-off command of both bins, ``make
stage-spread-signoff``. The layout is one, so every check but the stage
spread runs once.

====================  =========================  =========================================
Check                 Input                      Result
====================  =========================  =========================================
Stage spread, 943 ps  flow RC, 943 ps            passes, 66.0 ps (rq2 +153.4, win +219.4)
Stage spread, 833 ps  flow RC, 833 ps            passes, 66.0 ps (rq2 +43.4, win +109.4)
Stage spread, 943 ps  sign-off RC, 943 ps        passes, 81.6 ps (rq2 +160.8, win +242.4)
Stage spread, 833 ps  sign-off RC, 833 ps        passes, 81.6 ps (rq2 +50.8, win +132.4)
Scan shift            routed netlist             passes, 0 problems
Reset, RTL            design.json files          passes, 0 problems
Reset, netlist        routed netlist             passes, 0 problems
Vt mix                routed DEF                 passes, SLVT 23.1% of 31,401 cells
Floorplan, scan       floorplan and placed DEF   7 pass, chains 0.3% apart, spares
                                                 21.4 um from every point
Released bench 1.2    RTL and routed netlist     passes, 12 runs, only the listed
                                                 differences
Abstract              built LEF                  passes, equal to release 1.2's
====================  =========================  =========================================

The routed netlist holds 5,715 scan flops, 48 of them spares, on 18 chains
of 317 or 318 flops. Chains 0 to 13 are in ``core_clk`` and chains 15 to
17 in ``ring_clk``, and chain 14 passes from ``core_clk`` to ``ring_clk``
through the lockup latch ``scan_lockup_14_1``. Every chain shifted with no
wrong or unknown bit, and every measured length and inversion equals the
trace.

8. Open items
=============

A check that finds a miss reports it as ``OPEN`` instead of ``FAIL``, and
does not fail the run, when its key stands in signoff/pending: the scan
shift and floorplan checks under ``scan_chain_balance``, the stage spread
under ``stage_slack_spread``. Their tests pass an empty list, so each check
is still seen to fail on its bad inputs. The pending list is empty.

9. Planted faults
=================

The sign-off configuration plants one fault for each own check in a copy of
the project and its build. A fault damages a built netlist or DEF, or
patches a design input, and the check must pass on the clean copy and fail
on the faulty one with a given message. The scripts and patches are kept in
``tests/faults``, and every patch opens with the words ``deliberate test
bug``. The faults are part of the settings that both bins' configurations
include, so each bin's sign-off plants them. All faults run in about 40 s
by ``signoff run signoff/dwc_engine.toml --only faults``.

The faults are listed in the following table.

================  ===========================================  ===========================================
Check             Planted fault                                What it shows
================  ===========================================  ===========================================
Stage spread      Functional SDC gives the ``rq2`` registers   The spread is taken from a fresh timing
                  two cycles for setup, and the routed         run, so a wrong exception moves it (943 ps)
                  database is timed again at 943 ps
Chain balance     Routed netlist with the last 104 flops of    A pure length fault, with every flop still
                  chain 0 moved ahead of chain 1 (200 and      on one chain and every bit shifted
                  408 flops)                                   correctly
Chain balance     Flow setting ``scan_chain_balance`` raised   The settings cannot loosen the 10% target
                  to 0.20
Vt mix            Every LVT cell of the routed DEF made SLVT   A share over 25% is found (42.2%)
Utilization       ``DFFHQNx1`` and ``INVx1`` upsized to x3 in  Utilization follows the cells' LEF area
                  the floorplan DEF                            (55.31%)
Scan shift        Scan enable of flop 150 of chain 5 tied low  The simulation, not the trace, finds a chain
                  in the routed netlist                        that does not shift (unknown bits in run
                                                               018, wrong bits before)
Released bench    A STATUS write leaves bit 10 set             Release 1.2's bench sees a difference that
                  (``ring_reset_flag_kept``)                   no listed cause explains
Four-state reset  Reset of ``ring_out_hop`` removed from       A ring control output left unknown after
                  ``ring_node.sv``                             reset
Gated SRAM clock  The SRAM gate opens for reads only           The row memory's edge count fails on the
                  (``macro_gate_write``)                       first write (``make bench-rtl``)
Read data use     The window load stays on after the first     The row memory's assertion sees a load of
                  read (``window_load_late``)                  data that no read gave
Sequencer gate    The state gate ignores reservations          The sequencer's assertion sees the state
                  (``state_gate_reserve``)                     change behind a closed gate
Held frame start  A tuser beat that waits at the port after    The ``config`` run finds the waiting beat's
                  its handshake loses its settings when a      frame computed with the staged settings and
                  commit request arrives before the            reports an ``output beat of frame``
                  sequencer takes it (``held_start_dropped``)  mismatch (``make bench-rtl
                                                               BENCH_RUN=+test=config``)
================  ===========================================  ===========================================

Note that the chain splice is caught only while signoff/pending lists no
chain balance miss. A listed miss turns every balance failure into OPEN,
however large. In run 018 the list is empty and all eight faults are
caught.

10. Mutant survivors
====================

The sign-off mutants check runs every testbench run on single mutants of
the RTL. With the default draw the released testbench catches 27 of the
30 mutants drawn over all modules and all 20 of the control draw. Two of
the three survivors are proved to change no output of the engine. The
third changes ``s_axis_tready``, and the patched testbench of release 1.2
now catches it (section 10.5), so the ECO's sign-off catches 28 of 30.
The second draw of section 11.5 left five survivors. One of them is proved
to change no output (section 10.10), and tests catch the other four.

The survivors are listed in the following table, by their number in the
draw.

======  ==========================  ========================================  ====================
Number  Place                       Change                                    Result
======  ==========================  ========================================  ====================
13      ``output_buffer``, clock    ``write_stored`` stuck at 1, so entry 6   proved to change no
        gate enable of entry 6      loads in every cycle in which the write   output
                                    pointer is 6
22      ``row_memory``, read        phase term stuck at 1, so SRAM 8 (slot    proved to change no
        select of slot 4, phase 0   4, even phase) is read and addressed      output
                                    whenever slot 4 is a read slot
34      ``sequencer``, drain        bit 1 inverted at the flop output, for    caught by the patched
        counter                     every reader of the flop                  bench's ``core_reset``
======  ==========================  ========================================  ====================

10.1 Method
-----------

Each proof compares the released RTL with a copy to which one mutant is
applied. The mutants are written as patches of the RTL
(``tests/proofs/survivor13.patch``, ``survivor22.patch`` and
``survivor34.patch``), taken from the place and change in the sign-off's
table and read against the sign-off's mutated netlist, in which every
mutant is a select input. That reading showed that the mutant of survivor
34 reaches the hold path of its flop as well. Both designs are read by Yosys (``read_slang``,
assertions ignored) and joined by ``tests/proofs/pair_designs.py`` into
one model in which the two copies share every input. The joined model is
built as follows.

* Every clock gate becomes an enable on its flops. The gate latches
  ``ENA | SE`` while the clock is low, so its flops load exactly when an
  enable flop with that enable loads.
* Both copies start from one power-up state, which may be any state and is
  the same in both. The core reset is held low in the first cycle, and from
  then on every input, the reset included, is free.
* ``scan_en`` is held at 0, so the proofs cover the functional mode.
* Every value that the RTL leaves as x takes any value, separately in each
  copy.
* The ring node and the reset synchronizers are cut out. Their outputs
  become inputs shared by both copies, and their inputs become outputs that
  are compared. The ring node is the same in both copies, so its outputs
  stay equal as long as its inputs do, at any phase of ``ring_clk``, and
  free inputs cover every sequence that it and the synchronizers can
  drive. A proof on part of the engine cuts further modules in the same
  way.

The proofs judge every output in every cycle, valid or not, as the sign-off
does. A proof on part of the engine judges the outputs of that part, the
inputs of the cut modules included.

10.2 SRAM model
---------------

The row memory proof leaves out the contents of the ten SRAMs, and each
SRAM is modelled by its output word alone. After an access that both copies
make alike (same chip enable, write enable, address and data) both copies
see one shared word, which may be any word. After a cycle without an access
each copy sees a word of its own, and in the power-up cycle both see the
same word. In every cycle in which no SRAM is written on a read slot the
proof checks that both copies write alike and that every access of the
released copy is made alike by the mutant, which may only add reads. The
row select proof of section 10.4 shows that no SRAM is ever written on a
read slot, so both memories hold the same contents at every time.

This is sound for the real memory as long as its output word after an
access depends only on its contents and that access. The kit's model and
the testbench's model both return the addressed word of the old contents
on every access, and an unknown word after a cycle without one. Any word
that such a macro returns is one of the words that the model allows, so a
proof on the model holds for the macro.

10.3 Survivor 13
----------------

The mutant loads entry 6 while the write pointer stands at 6, also when no
beat is stored. Entry 6 then holds no waiting beat unless all seven entries
are full, so the survivor rests on the store never holding seven beats.
This is proved on the engine, and the output buffer is then proved on its
own with that bound assumed for the released copy.

The reservation proof cuts the ring node, the reset synchronizers, the row
memory, the window crossbar, the active configuration and the ingress, and
shows that ``stored_count`` never exceeds 6 after the first reset edge. The
sequencer, the lanes, the requantizers and the output buffer are in the
model, so the proof covers the path from a reservation to the beat that
leaves the port.

The output buffer proof takes every input of the buffer as free and
assumes the bound for the released copy. It proves, by induction over two
cycles, that both copies give the same outputs, with the following
invariants, which are proved with it.

* Every flop of the mutant but entry 6 holds its released value.
* Both pointers are below 7, and the write pointer is the read pointer plus
  ``stored_count``, modulo 7.
* The store is empty whenever the port register is empty.
* Entry 6 of the two copies differs only while it holds no stored beat.

The bound is needed. A bounded search on the output buffer alone without
it, run once, finds a difference in cycle 18, after seven beats are stored
with both pointers at 6 and the mutant's load has overwritten the oldest.

10.4 Survivor 22
----------------

The mutant reads SRAM 8 also in read cycles of the odd phase, and
addresses it with the read address whenever slot 4 is a read slot. Its
writes are unchanged as long as no SRAM is written in a cycle in which its
row slot is read. The row select proof shows, on the sequencer with the
active configuration and the ingress and every other module cut out, that
``write_enable`` is never high while ``write_slot`` and ``read_slots`` share
a bit. It is proved by induction over four cycles with the following
invariants of the position counter, which are proved with it.

* ``main_slot`` and ``write_slot`` are one-hot, and outside ``MAIN_IDLE``
  the write slot is the main slot moved forward by ``write_lead``.
* Outside ``MAIN_IDLE`` the write row, counted in the current frame's rows
  with the next frame's row 0 in place of the first padding row, is the
  main row plus the lead.
* The lead is 0 in ``MAIN_IDLE`` and ``MAIN_COLUMN``, 1 or 2 in the padding
  columns of a frame row, 0 or 1 in a padding row and 0 to 2 in its padding
  columns. The lower bound is -1 on the second padding row at dilation 2.
* In ``MAIN_COLUMN`` the main column is the write column and the frame is
  open. A padding row has ``main_padding`` set and stands at the last row
  plus 1, or plus 2 for the second at dilation 2.
* Rows and columns stay within the programmed geometry while a frame is
  written, and a closed frame leaves no fill and column 0.

The row memory proof takes the whole engine except the ring node and the
reset synchronizers, with the SRAM model of section 10.2. It shows that
both copies give the same outputs and hold the same flops in every cycle,
that the mutant repeats every access of the released copy, and that in
every cycle in which the row select property holds both copies write
alike. ABC's signal correspondence with induction over two cycles
(``scorr -F 2``) merges every flop of the mutant with its released twin and
leaves every check constant, which is an unbounded proof. The extra reads
of SRAM 8 and its address in idle cycles therefore change no output, and
the word that an extra read returns is never used.

10.5 Survivor 34
----------------

The mutant inverts bit 1 of the drain counter at the flop output, for every
reader. In the sign-off's mutant the readers include the hold path of the
flop's own data, which the earlier written argument left out. After a load
of 7 the mutant reaches the value 0 in the same cycle as the released
counter, but it does not stay there. While no slot is issued it reads 2,
3, 0 and repeats, and after a core reset it reads 2, 3, 0 from the first
cycle on. A configuration load needs the value 0, so a load that the
released design makes at once can come up to two cycles later.

The following stimulus kills the mutant. MODE, GEOMETRY and COMMIT are
written over the ring while ``core_rst_n`` is held low, so the commit is
still pending when the core reset ends. ``core_rst_n`` is released with a
``tuser`` beat waiting on the input stream. With the released RTL
``s_axis_tready`` goes high at the 8th rising edge of ``core_clk`` after
the release, and with the mutant at the 10th. The specification now gives
the rule (section 9.2), and the ``core_reset`` run of the patched testbench
of release 1.2 checks it twice, with the release early in the high phase
of ``core_clk`` and late in its low phase, each after MODE, GEOMETRY, a
new zero point, two biases and COMMIT were written during the reset. On
the mutant both checks fail ("s_axis_tready rose at core edge 10 after a
reset with a commit pending, expected edge 8"), and the mutants check of
``dwc_engine_eco`` then catches 28 of 30 mutants and 20 of 20 in control
logic. The released testbench is locked and keeps no such check, so the
mutant still survives the sign-off of release 1.1.

The difference was seen twice. A scratch bench, not kept in the project,
ran the whole engine with the ring node in the simulator named in tools/,
with the release at three successive core cycles, and gave the counts above
each time. A bounded search on the sequencer and the active configuration
finds the first difference in cycle 6, at the commit acknowledge, and
``s_axis_tready`` differs in cycle 7. The same search with the released
sequencer on both sides finds no difference within 10 cycles.

10.6 Results
------------

The proofs are run by ``make -f tests/proofs/proofs.mk prove-survivors``,
which fails unless every proof passes. The checks of each proof are kept in
``tests/proofs/NAME_checks.sv`` and its prover settings in ``NAME.sby``,
except for the row memory proof, whose model is written for ABC by
``tests/proofs/aiger.ys``. The tools are Yosys 0.69 with
``read_slang``, SymbiYosys 0.68 with Yices, and ABC as built into Yosys.
Every proof is unbounded. The results of one run with ``-j 4`` (415 s in
all) on the sources of release 1.3 are given in the following table, with
the time of the prover alone.

=================  ========================  ====================================  ========
Proof              Part                      Prover                                Time (s)
=================  ========================  ====================================  ========
``reservation``    engine, 6 modules cut     ABC property directed reachability          67
``output_buffer``  output buffer             SymbiYosys, induction over 2 cycles          5
``row_select``     sequencer, configuration  SymbiYosys, induction over 4 cycles         13
                   and ingress
``row_memory``     engine, 2 modules cut     ABC signal correspondence, induction       336
                                             over 2 cycles
``write_phase``    engine, 4 modules cut     SymbiYosys, induction over 4 cycles         37
=================  ========================  ====================================  ========

The same target runs ``tests/proofs/data_loads.py`` on the model of the
write phase proof. It follows the SRAM read data forward through logic and
registers and fails if they reach a register, cell or port other than the
lanes' window columns and tap registers (section 10.10). On the sources of
release 1.3 they reach exactly those eight registers, the window and the
taps of each of the four lanes.

10.7 Tests of the proofs
------------------------

Each proof is also run on a bad input, on which it must fail with a
counterexample, by ``make -f tests/proofs/proofs.mk refute-proofs``. The
bad inputs are patches in tests/proofs that open with the words
``deliberate test bug``. The checks of the reservation, output buffer and
row select proofs are searched to 64, 24 and 24 cycles, those of the write
phase proof to 40, and the row memory checks by the same prover run as
their proof. The results of one run with ``-j 4`` (407 s in all) are given
in the following table.

=================  ==================================  ==================================  ========
Proof              Bad input                           Counterexample                      Time (s)
=================  ==================================  ==================================  ========
``reservation``    sequencer takes up to eight         seven beats stored, cycle 28              33
                   reservations
``output_buffer``  entry 6 returns its beat with bit   ``m_axis_tdata`` differs in cycle          3
                   0 inverted                          2, loaded from entry 6 during the
                                                       power-up reset
``row_select``     middle kernel row read from the     write on a read slot, cycle 8              5
                   row slot being written, at
                   dilation 1
``row_memory``     sign-off mutant 6 (caught by the    SRAM 0 written by the released           323
                   bench), SRAM 0 never written        copy only, cycle 8
``write_phase``    SRAM 9 written in the even columns  a changed word of SRAM 9 inside a        54
                   only                                row of the current width, cycle 27
``write_phase``    right taps that take the incoming   nonzero taps in all four lanes,          32
                   column in both cycles of a slot     cycle 17
=================  ==================================  ==================================  ========

The same target runs the load check on a design whose window also shifts
when bit 0 of an SRAM word is set, and it must fail. It reports that the
SRAM words reach the window's clock gate in lane 0.

10.8 Not covered
----------------

The proofs cover the RTL in functional mode. Scan shift and the netlists
are not covered. The ring node and the reset synchronizers are outside the
models and are covered only by the argument of section 10.1. The SRAM model
rests on the macro's output word after an access depending only on its
contents and that access, as the models do. The mutant patches were read
against the sign-off's mutated netlist and were not proved equal to it.
The write phase proof also rests on the argument of section 10.10 that
takes the proof from one watched address to all of them, and on the load
check for the claim that the two engines share their control.

The equivalence checker named in tools/ was tried first, in its sequential
mode from reset, on the whole engine with survivor 13 and with an early
form of survivor 34 that left out the hold path. Both runs ended undecided
when their budget of 600 s ran out. It compares the SRAMs at their pins,
which survivor 22 changes, so Yosys, SymbiYosys and ABC stand in for this
step.

10.9 Synchronizer reset
-----------------------

A fourth survivor of the earlier draw is now caught. It removes the reset
of the first stage of the ``ring_clk`` synchronizer of CONFIG_VALID, which
then samples the core's level throughout a ring reset, so the second STATUS
read answered after the release shows bit 8 set. The specification gives
the reset value of the synchronizer stages (section 9.3) and the interface
description the STATUS reads after a ring reset (section 2.2). The
``ring_reset`` run reads STATUS in every ring cycle across three ring
resets with STRAY_BEAT and CONFIG_VALID set, and fails on this mutant (20
of 20 seeds on a scratch copy of the RTL, and in the mutants check).

10.10 Survivor 9 of the second draw
-----------------------------------

The mutant holds the write phase term at 1 in the write select of row slot
4, phase 1 (SRAM 9). Whenever an even column of a row in slot 4 is written,
SRAM 9 is then written too, at the same address and with the even pixel.
Within a row the odd column that follows writes that word again, so the
mutant leaves a changed word only at the last column of a row of odd width.
That word is read only for a column beyond the row, which no read of the
same frame reaches. A later frame of greater width does read it, but only
for the top kernel row of its rows d to 2d-1, which lies above the frame
and is masked.

The proof (``tests/proofs/seed2_survivor9.patch``,
``write_phase_checks.sv``) takes the mutant alone, with the ring node, the
reset synchronizers, the requantizers and the output buffer cut out, and
follows in one bit of taint each value that may differ from the released
engine. Every SRAM word carries the taint as its 64 bits. The input pixels
are tied to zero, and the port register, the bypass registers, the window
columns and the tap registers start at zero. The crossbar and the tap
selects only AND data with selects and OR it together, so a tap register
that is not zero holds a tainted word. The word after a cycle without a
read is tainted in every SRAM, since each engine may see a word of its own.
SRAM 9 is followed at one watched address, which may be any address. A flag
records whether the mutant's word there may differ from the released one:
a write by the mutant alone sets it and a write by both clears it. The word
read while the flag is set is tainted, and so is the word after an access
that the two engines do not share.

Induction over four cycles proves, together with the invariants of the row
select proof (section 10.4), that the tap registers of all four lanes stay
zero. The following invariants are proved with it.

* In a padding column the step lies between 1 and the dilation, the shared
  slots are fewer than the steps, a next row written in padding columns has
  as many columns written as shared slots, and no write is made at the upper
  bound of the lead.
* The registers of the read rows and column hold the position, as the
  sequencer's own check states.
* Slot 4 holds a row one to five rows behind the write position. If that
  row belongs to the current frame, the watched word can differ only at or
  beyond its last column, and while slot 4 is written only at or beyond the
  write column.
* A changed word of SRAM 9 is read only as the top kernel row of a row that
  lies above the frame.
* The port register, the bypass registers and the middle and bottom rows of
  every window stay zero. Reads are made only at slot starts, and a shift
  takes no word after a cycle without a read.
* At a slot start the newest columns of each window belong to the row being
  read, the next row's shared columns first and then the main row's. Such a
  column is tainted only if its row lies above the frame, and older columns
  are left to the masks.

The flag covers one address at a time. The taint of a tap is the OR of the
taint of the words that its selects take, and the selects do not depend on
any word, so the proof for each watched address covers the words changed at
all addresses together. That the selects and all other control do not
depend on the SRAM words is shown by the load check of section 10.6 on the
same model. The mutant's control is therefore the released engine's, both
make the same accesses apart from the mutant's extra writes to SRAM 9, and
both tap registers hold the same values in every cycle. Everything after
the taps is the same function of the taps and the control in both engines,
so every output is the same.

Property directed reachability in ABC was tried first on the same checks
without the invariants, and left the property undecided within 15 minutes.

11. Checks of release 1.3
=========================

11.1 Released testbench of release 1.2
--------------------------------------

The testbench of release 1.2, as its bench patch left it, runs unchanged on
release 1.3 (``scripts/released_bench.py``, ``scripts/released_bench.mk``).
Its two files, its design description with the twelve runs, and the RTL of
release 1.2 are kept in tests/fixtures/release_1_2, and the replay cases
that the runs name are those in tests/cases, so no run needs the history of
the repository. ``make check-release-fixtures`` rebuilds the fixtures from
the last commit of release 1.2 and compares them with the committed ones.
``make released-bench-1.2`` runs the twelve runs on the RTL, and ``make
released-bench-1.2-netlist NETLIST=path`` runs them on a gate netlist. No port
is held on a netlist, because the bench keeps ``scan_en`` low and raises
``scan_mode`` itself for its resets in scan mode.

A host of release 1.2 sees release 1.2, except for the differences in the
following table. The script sorts every ERROR line of the bench into one of
these causes and fails on any line that fits none of them.

=====================  ============================================================
Difference             Cause
=====================  ============================================================
``ident_revision``     IDENT reads revision 0x04 where release 1.2 reads 0x02, with
                       the same lane count
``status_ring_reset``  a STATUS read shows bit 10 RING_RESET and no other bit
                       outside the STATUS bits of release 1.2
=====================  ============================================================

The bench reads the whole STATUS word only after its own STATUS writes,
which clear bit 10, so a difference in such a read is never expected. The
rules of bit 10 are checked by the testbench of release 1.3.

Each run has a harness top (``scripts/released_bench_harness.sv``) that
contains the bench and prints the time at which the run ends. A control
run of the same harness on the RTL of release 1.2 comes first and must show
no difference at all. Every run on release 1.3 must then end at the
control's time and print the control's lines, apart from the ERROR lines,
the value of IDENT and the verdict, so that a change of the counts or of
the latency figures fails even where the bench would not flag it.

The bench stops a run at its 20th error. Bit 10 shows in every STATUS read
until the host writes STATUS, so the runs ``modes``, ``ring_reset`` and
``clamp`` stop on expected differences alone, at 14.2 us of 51.0 us, 4.8 us
of 106.7 us and 11.1 us of 17.7 us. A run stopped in this way is repeated
with the harness holding the bench's error count at zero
(``+no_error_limit``). The repeat must reach the control's end with no
unexpected difference, and its verdict is not read. Any other ERROR line,
an unreadable line, a crash, a time-out, a run with no BENCH line, an IDENT
without revision 0x04 and a run in which no STATUS read shows bit 10 fail
the check. The planted fault ``ring_reset_flag_kept`` leaves bit 10 set
after an answered STATUS write. The ``ring`` run then reads 0x0000_0400
where it expects 0, and the check fails 1 of the 12 runs.

11.2 Drop-in abstract
---------------------

``make check-lef`` compares the built abstract (``LEF=path``, by default
build/handoff/dwc_engine.lef) with the committed abstract of release 1.2,
kept as tests/fixtures/release_1_2/dwc_engine.lef (``scripts/lef_compare.py``).
It compares the macro's statements (CLASS, FOREIGN, SIZE, and ORIGIN, taken
as 0 0 where none is given), the pin names, each pin's DIRECTION, USE,
SHAPE and MUSTJOIN, every port shape by layer, and the order of the signal
pins along each edge, west and east from bottom to top and north and south
from left to right. Only obstructions may differ. The script prints a PASS
or FAIL line for each item, with the differences, and exits with 1 on any
difference or on a file that it cannot read.
``tests/checks/test_lef_compare.py`` runs it on the abstract of release 1.2
and on a copy with other obstructions, which pass, and on bad copies, which
fail: one pin moved (``tests/checks/lef_pin_moved.patch`` moves ``core_clk``
down the west edge), another size, direction or layer, a missing pin and a
cut file. The abstract of release 1.1 equals that of release 1.2,
obstructions included. On the first layout of release 1.3 the check found
181 pins moved, which led to the pin table of the pins stage (run 018).

11.3 Spare cells and revision ties
----------------------------------

``scripts/check_floorplan.py`` holds the placed DEF to the spare-cell and
revision-tie rules of the specification's section 17 (item ``spares``).
Every group ``spare_gNN`` must hold one tie cell, whose net holds every
input of its gates and the data input of its flops, and flops of one clock
domain, traced from their clock pins. The spares must be 0.8% to 1.5% of
the placed cells. The standard-cell area is sampled every 1.08 um along
every fourth row outside the hard placement blockages, and every sample
must lie within 30 um of a group's outline. There must be eight revision
tie pairs, each partner within 1 um of its tie. The spares stage of the
flow stops on the same reach rule. ``make check-floorplan`` runs the check
in CI on the placed design.

11.4 Decap capacitance
----------------------

``make decap-capacitance`` counts the decap cells of the final DEF by
master and multiplies each count by the cell's capacitance between the
supplies (``scripts/decap_capacitance.py``). The capacitances come from a
table that ``make decap-cells`` generates by an AC analysis in ngspice of
each decap cell's extracted netlist from the kit, at SS (0.63 V, 100 C) and
TT (0.7 V, 25 C). The script fails on a missing DEF, a DEF without
COMPONENTS and a decap master missing from the table, and
``tests/checks/test_decap_capacitance.py`` shows each of these.

11.5 Another draw of mutants
----------------------------

One more draw of the patched design of release 1.2 (``--seed 2``, run with
the patched bench before its check of section 10.5) was taken as a probe.
The testbench caught 26 of 30 mutants and 19 of 20 in control logic, above
both bars. The same draw on the sources of release 1.3, run on a copy whose
testbench of release 1.2 accepts IDENT revision 0x04 and STATUS bit 10,
left the same five survivors under the same numbers, since the draw follows
the text of the expressions and none of these changed. All five lie in
logic of release 1.1. The following table gives each with what now catches
it.

======  ==============================================  ==========================
Number  Change                                          Caught by
======  ==============================================  ==========================
9       ``row_memory``: write phase term stuck at 1 in  proved to change no output
        the write select of slot 4, phase 1 (SRAM 9)    (section 10.10)
13      ``requantizer`` of lane 0: bit 0 of the shift   ``cases`` run, case
        inverted in the compare that places rounding    ``rq_round_16``
        bit 32 of a positive sum, so that the bit is
        added at a shift of 32 in place of 33
14      ``requantizer`` of lane 3: bit 9 of partial     ``cases`` run, case
        product row 4 stuck at 1 in the term            ``rq_round_02``, and the
        ``second & third`` of group 1 of the first      ``framing`` run
        carry-save level, which adds 2^10 to the
        product where rows 3 and 4 hold 0 and row 5
        holds 1 at that bit
26      ``requantizer`` of lane 2: bit 1 of the         ``cases`` run, case
        constant inverted in the compare that places    ``rq_round_07``
        rounding bit 15 of a positive sum, so that the
        bit is added at a shift of 18 in place of 16
106     ``output_buffer``: the read pointer's match of  ``backpressure`` run, with
        entry 3 stuck at 0 in the choice of             the stimulus described
        ``oldest_first`` (control draw)                 below
======  ==============================================  ==========================

The twenty replay cases ``rq_round_01`` to ``rq_round_20`` take every
lane's requantizer through every shift from 1 to 40 with results that the
rounding bit decides (Replay cases, section 1). Mutant 13 fails each
of the first 10 beats of ``rq_round_16``, where channel 4 has a shift of
32. Mutant 26 fails 3 of the 20 beats of ``rq_round_07``, where channel 6
has a shift of 16. Mutant 14 fails each of the first 10 beats of
``rq_round_02``, where channel 3 has a shift of 6 and a multiplier of 34,
with bit 5 set and bits 3 and 4 clear. Each failed beat differs in the one
channel named. The testbench reports a failed beat twice and stops a run
after 20 errors, so no later beat is compared. The ``framing`` run of the
testbench of release 1.3 also catches mutant 14, which the draw on the
earlier testbench had not.

Mutant 9 remains a survivor of the sign-off command, which does not decide
it within its time limit. It changes a word of SRAM 9 that only a masked
read reaches, and section 10.10 proves that it changes no output.

Mutant 106 drops ``tuser`` from a beat that waits in entry 3 of the output
store. A replay case cannot catch it. The case files hold no timing, and
the testbench gives each case its input gaps and output stalls by its place
in the list (ready 80% of the time for every fourth case), under which the
first beat of a frame rarely waits in the store. The following stimulus
catches it. Eight rounds each send a one-pixel frame whose beat holds
``m_axis_tready`` low for 150 cycles, followed by eight more one-pixel
frames. Every output beat then carries ``tuser`` and ``tlast``, six of them
wait behind the port register in each round, and the pointers move on by
six of the seven entries, so every entry holds a frame start at least
once. On a copy of the testbench with this stimulus at the end of the
``backpressure`` run's output stalls, the run fails on mutant 106 with 7
beats of ``tuser 0`` where 1 is expected, and passes without a mutant. The
stimulus is now part of the ``backpressure`` run.

The mutants check with ``--seed 2`` on the sources of release 1.3, with
the replay cases and the stimulus for mutant 106 in the testbench, catches
29 of 30 mutants and 20 of 20 in control logic. The one survivor is number
9, which section 10.10 proves to change no output.

12. Checks of release 1.4
=========================

12.1 RTL assertions
-------------------

Three assertions guard the clock gates of release 1.4 in every RTL
simulation of the testbench, the sign-off's included. In the row memory
each SRAM's gated clock edges are counted against the SRAM's accesses at
the clock's edges and compared half a cycle later, and the window's load
of a row is checked against a read of that SRAM in the cycle before. In
the sequencer the slot state may not change while its gate is closed.
``make bench-rtl`` runs one run of the testbench on the RTL in the
simulator (``BENCH_RUN``, by default the replay case ``s1_d1``) and prints
the simulator's error lines. Each assertion fails on its planted fault of
section 9.

12.2 Power split
----------------

``make power-runs`` runs the sign-off's power check alone on idle and on
the stride-2 stream in both bins (signoff/power_*.toml), and ``make
power-tables`` splits each check's figure into the lines of the
specification, section 18.1, and by unit (scripts/power_breakdown.py).
Clock pin power comes from each cell's Liberty at the pin's slew in the
check's own timing session and its activity in the check's simulation.
The script fails if its lines miss the check's figure, or its internal,
switching, leakage and group totals miss the check's, by more than 0.1%,
and on a missing file, section or unparsed line. On a copy of run 018's
folder with ``instances.tsv`` cut short it failed with "unparsed line",
and with the overdrive limits on the base bin's folder it failed on the
macro power. OpenSTA's own per-pin power trace gave 2.9993 mW for the
register clock pins of run 018's workload, where the script gives 2.999
mW.

12.3 Spare reach
----------------

The floorplan check's spare item fails a placed design with any register
farther than 30 um from a spare flop of its own clock domain, measured
between cell centres, and requires two flops of each domain in every
group. On release 1.3's placed design it failed with 85 ``core_clk`` and
211 ``ring_clk`` registers beyond, and the layout-check tests hold a far
register and a group without its second domain.

12.4 Proofs
-----------

The proofs' joined model turns each SRAM clock gate into a term of its
SRAM's chip enable, as it turns every register gate into an enable. After
signal correspondence the row memory proof of survivor 22 ends with a
combinational check where no latch is left, and otherwise by
property-directed reachability. With the SRAM gates alone, signal
correspondence left 171 latches outside the miter's cone, and the
reachability proof ended it. With the sequencer's state gate as well, no
latch is left, as in release 1.3, and the proof took 349 s in run 021.
``make refute-proofs`` refutes every proof on its planted mutant.

13. Base against release 1.4
============================

Up to release 1.5 the base macro kept the function of release 1.4, and its
sources for the base elaborated to release 1.4's design, so its build had
to equal the release's. The bench, the design description and the replay
cases of release 1.4, with the checksums of its build, are kept in
tests/fixtures/release_1_4.

The base's RTL has changed after commit 8e6d3b3 (release 1.5), the last
commit whose base equals release 1.4, because the sequencer's frame start
rule at a commit was mended (specification, section 8.1). The byte
comparisons of sections 13.2 and 13.3 therefore pass at that commit only.
They are part of neither CI nor ``make signoff``.

13.1 Released testbench of release 1.4
--------------------------------------

The testbench of release 1.4 runs unchanged on the base, with its own
twelve runs and the replay cases of the release, which lie beside it, so
no run reads tests/cases. ``make released-bench-1.4`` runs it on the RTL of
design.json and ``make released-bench-1.4-netlist NETLIST=path`` on a
gate netlist, with the harness of section 11.1. No difference at all is
expected. The RTL run is the control of a netlist run, which must end at
the RTL run's times and print its lines. ``make released-bench`` runs the
benches of releases 1.2 and 1.4, each even when the other has failed, and
``make released-bench-netlist NETLIST=path`` does so on a netlist. ``make
check-release-fixtures`` also takes the bench, the design description and
the replay cases that the ``cases`` run names from commit 3103bd4 again and
compares them with the fixtures.

13.2 Netlist and placement
--------------------------

``make check-base-build`` synthesizes and places the base and compares the
netlist (build/synth/dwc_engine.v) and the placed DEF
(build/layout/place/dwc_engine.def) byte for byte with the checksums of
release 1.4.

13.3 Hand-off views and routed layout
-------------------------------------

``make check-base-views`` builds the base's hand-off views by ``make
handoff`` and compares the list of checksums that this target writes
(build/handoff/SHA256SUMS) with the list of release 1.4, and the routed DEF
(build/layout/final/dwc_engine.def) with its checksum. It names every view
that differs, is missing or is extra, and fails on any of them. It builds
nothing that ``make handoff`` would not.

13.4 Checksums of release 1.4
-----------------------------

``make release-1.4-checksums`` writes the checksums that both checks read.
It checks commit 3103bd4 out in a git worktree (build/release_1_4/worktree,
or ``RELEASE_1_4_WORKTREE=path``) and runs the release's own Makefile
there, in the worktree's own build folder, to placement at four threads and
then to the hand-off views at eight. The layout stages leave the thread
count out of their inputs, because runs at four and eight threads wrote
the same databases. Before it writes anything, the target compares the
leading 16 digits of each view with the table of the release notes,
section "Views of release 1.4", and fails on a view that differs, is
missing or is extra. The two files are given in the following table.

==================  ==============================================  =============
File                Checksums                                       Names under
==================  ==============================================  =============
``build.sha256``    synthesized netlist, placed DEF and routed DEF  the checkout
``handoff.sha256``  the 19 hand-off views                           build/handoff
==================  ==============================================  =============

13.5 Results
------------

The following table gives the runs of the checks and of the generator.
The generator built release 1.4's hand-off views in 16 min 12 s. The runs
of ``check-base-views`` read the list and routed DEF of that build, with
the hand-off target held back (``make -o handoff``) so that nothing was
built, and ``check-base-build`` read the netlist and placed DEF of the same
build.

=======================  ================================  ================================
Target                   Input                             Result
=======================  ================================  ================================
release-1.4-checksums    worktree of 3103bd4               19 views equal the release notes
                                                           table, both files written
release-1.4-checksums    table with one digit of           fails on ``dwc_engine_SS.lib``,
                         ``dwc_engine_SS.lib`` changed     nothing written
release-1.4-checksums    table without the SPEF's row      fails, the SPEF is extra
check-base-views         release 1.4's build               passes, 19 views and routed DEF
check-base-views         list with one digit of the        fails on ``dwc_engine.lef``
                         LEF's checksum changed
check-base-views         build without one view and with   fails, names both views
                         one more
check-base-views         routed DEF's checksum with one    fails on the routed DEF
                         digit changed
check-base-views         no hand-off folder                fails, 19 views and the routed
                                                           DEF missing
check-base-build         release 1.4's build               passes
check-base-build         placed DEF's checksum with one    fails on the placed DEF
                         digit changed
released-bench           RTL of the base                   passes, 12 runs of each bench
released-bench-netlist   placed netlist of the base        passes, 12 runs of each bench
released-bench-1.4       a copy of the fixtures with one   fails 1 of 12 runs (``cases``)
                         expected output digit changed
=======================  ================================  ================================

At commit 8e6d3b3 both checks also passed on the base's own build, made
from a clean checkout by the ``make signoff`` of run 024. The netlist, the
placed DEF, the 19 views and the routed DEF equal release 1.4's.
