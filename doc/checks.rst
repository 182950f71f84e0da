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

The results below were measured by ``make signoff`` on the routed design
of run 012 (build/layout/final), which runs ``make own-checks`` and ``make
stage-spread-signoff`` after the sign-off command of both bins. The layout
is one, so every check but the stage spread runs once.

====================  =========================  =========================================
Check                 Input                      Result
====================  =========================  =========================================
Stage spread, 943 ps  flow RC, 943 ps            passes, 96.9 ps (sum +150.2, win +247.1)
Stage spread, 833 ps  flow RC, 833 ps            passes, 96.9 ps (sum +40.2, win +137.1)
Stage spread, 943 ps  sign-off RC, 943 ps        passes, 104.6 ps (sum +156.7, win +261.3)
Stage spread, 833 ps  sign-off RC, 833 ps        passes, 104.6 ps (sum +46.7, win +151.3)
Scan shift            routed netlist             passes, 0 problems
Reset, RTL            design.json files          passes, 0 problems
Reset, netlist        routed netlist             passes, 0 problems
Vt mix                routed DEF                 passes, SLVT 21.3% of 31,056 cells
Floorplan, scan       floorplan and placed DEF   6 pass, chains 0.3% apart
====================  =========================  =========================================

The routed netlist holds 5,606 scan flops on 18 chains of 311 or 312
flops. Chains 0 to 13 are in ``core_clk`` and chains 15 to 17 in
``ring_clk``, and chain 14 holds 206 ``core_clk`` flops, the lockup latch
``scan_lockup_14_1`` and 105 ``ring_clk`` flops. Every chain shifted with
no wrong or unknown bit, and every measured length and inversion equals
the trace.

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
                  in the routed netlist                        that does not shift (wrong bits)
Four-state reset  Reset of ``ring_out_hop`` removed from       A ring control output left unknown after
                  ``ring_node.sv``                             reset
================  ===========================================  ===========================================

Note that the chain splice is caught only while signoff/pending lists no
chain balance miss. A listed miss turns every balance failure into OPEN,
however large. In run 012 the list is empty and all seven faults are
caught in both bins' runs.

10. Mutant survivors
====================

The sign-off mutants check runs every testbench run on single mutants of
the RTL. With the default draw the testbench catches 27 of the 30 mutants
drawn over all modules and all 20 of the control draw. The three survivors
cannot change any output of the engine. Each argument below was also
checked in simulation, by an assertion added to a scratch copy of the
module and run through all twelve testbench runs. That is evidence, not a
proof, and the assertions are not part of the RTL.

The survivors are listed in the following table, by their number in the
draw.

======  ==============================  =========================================
Number  Place                           Change
======  ==============================  =========================================
13      ``output_buffer``, clock gate   ``write_stored`` stuck at 1, so entry 6
        enable of entry 6               loads in every cycle in which the write
                                        pointer is 6
22      ``row_memory``, read select of  phase term stuck at 1, so SRAM 8 (slot 4,
        slot 4, phase 0                 even phase) is read and addressed
                                        whenever slot 4 is a read slot
34      ``sequencer``, drain counter    bit 1 inverted at the register output
======  ==============================  =========================================

10.1 Output buffer entry at the write pointer
---------------------------------------------

The stored beats occupy the entries from the read pointer up to the one
before the write pointer, so the entry at the write pointer holds a waiting
beat only when all seven entries are full. That cannot happen at four
lanes. The sequencer holds at most seven reservations, every beat in the
port register or the store keeps its reservation until it leaves the port,
and a beat is stored only behind a valid port register, so at most six
beats are stored. Entry 6 is therefore free in every cycle in which the
write pointer is 6, and the extra loads of the mutant only change a free
entry. The beat that is finally stored into entry 6 is loaded in the same
cycle in both designs, because the enable is high then in both, and the
pointer moves on at once. The scratch assertion found at most six stored
beats (in the ``backpressure`` run) and never seven.

10.2 Extra reads of one SRAM
----------------------------

The mutant changes only the chip enable and the address of SRAM 8. A write
to SRAM 8 takes its address from the write port only while slot 4 is not a
read slot. The read slots of a slot follow the position of its write, or
in padding rows the main position, which section 4.4 of the specification
keeps one to four rows away from the row that the slot writes, so slot 4
is never a read slot when it is written. The writes are therefore the same. The
extra reads change only the read data of SRAM 8. The window crossbar
takes read data only in the cycle after a read, under the selects
registered with that read, and the lanes take the entering column only in
that cycle. SRAM 8's data is therefore used only after a read of SRAM 8 at
the even phase, which both designs make at the same edge, and an extra read
never falls on that edge because it needs the odd phase. The scratch
assertion found no write to a row slot that was a read slot in the same
cycle.

10.3 Drain counter
------------------

The drain counter is loaded with 7 at every issued slot and counts down to
0, and only the value 0 is used, to allow a configuration load. With bit 1
inverted at the register output, the value seen after a load runs 5, 6, 7,
4, 1, 2, 3, 0, so it reaches 0 in the same cycle as 7 to 0 does, and a new
load restarts both alike. The two differ only after a core reset, where
the mutant reads 2 and then 3 in the first two cycles and 0 from the third,
against 0 at once. A load also needs the commit request to have been seen
one cycle after its synchronizer, and the synchronizer and that register
are cleared by the same reset. The first cycle in which a load can happen
is therefore the fourth after the release, when both counters read 0.
The check cuts instances out of its proof, which frees the synchronized
commit request, so its proof cannot show this. The scratch assertion found
both counters at 0 together in every cycle from the third after a core
reset, and in every cycle with the commit request seen.

10.4 Synchronizer reset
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
