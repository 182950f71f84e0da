.. ============================================================================
.. design_review.rst
.. Faults found in the plan and their fixes
.. ============================================================================

==========================
dwc_engine: design review
==========================

1. Scope
========

Before design work the architecture plan was read against the
requirements, and each budget in it was recomputed. Each finding below was
shown with a concrete failing case. A second reading of the plan and the
requirements added the cases S1 to S4. The table gives each finding, its
severity, the fix now in the specification and the RTL, and the test or
run that covers it. Bench runs are named by their plusargs (tb/README.rst).

2. Findings
===========

The findings of the first reading are listed below.

===  ========  ===============================================  ===============================================  ===========================
ID   Severity  Failing case                                     Fix                                              Covered by
===  ========  ===============================================  ===============================================  ===========================
R1   high      Width 6, stride 1, d = 1, continuous stream.     The zero mask is decoded from the position of    test=modes, test=cases,
               The row-end slot of output (2,5) shifts in       the output being formed, never from where a      test=random
               beat (4,0), which lies inside the frame, so      window column came from (specification 3.3).
               x(2,0), x(3,0) and x(4,0) leak into output
               (2,5) and row 3's column 5 into output (3,0).
R2   high      Width 6, d = 2. Beat (4,0) shares the first      Replaced by the column offset of specification   test=corners, test=modes
               row-end slot, then a bubble runs the second      4.3: a row-end slot never shifts the window, a
               one empty, and the zero column lands between     shared beat does, and the taps move by the
               (4,0) and (4,1).                                 offset, so the next row's columns stay adjacent
                                                                and the row end never waits (see S2).
R3   high      Output stalled at a frame's last beat: the       Every producing slot reserves an output buffer   test=backpressure
               padding slot and the bottom padding rows run     entry when it is issued, and no slot is issued
               with no reservation and overwrite the            without one (specification 5.3).
               8-entry buffer.
R4   medium    Eight lanes, one-cycle slots, registered         The buffer holds 2 x LANES beats, 16 at eight    test=workload
               ready: 8 entries carry 0.89 beats a cycle.       lanes (specification 5.3).
R5   medium    Width 6, six rows, d = 2, frames back to back:   Frames of one configuration overlap: the next    test=workload, test=boundary
               the stream stops for the bottom padding rows     frame's first d rows are written during the
               and runs at 0.34 of the rate.                    previous frame's padding (specification 4.4,
                                                                changed by S1).
R6   high      Core reset 300 ps after an edge with a           s_axis_tready, m_axis_tvalid and                 test=core_reset,
               handshake pending: the synchronous-reset         ring_out_valid are ANDed after their registers   test=ring_reset
               register keeps tready high and the beat is       with the synchronized reset, which asserts
               lost. The same for tvalid and ring_out_valid.    asynchronously (specification 9.2).
R7   high      Two lanes, d = 2, width 512: output (y,511)      Latency counted from the completing beat, the    every run prints the
               leaves 19 cycles after its completing beat,      row's last beat at the right edge; L + d*P       largest latency
               against 16. Bottom padding rows meet no bound.   within the bound; two lanes excluded; bottom
                                                                padding rows measured separately
                                                                (specification 5.2).
R8   medium    Width 4: a long row with no tlast, then a        A tuser beat always wins and ends the dropping   test=framing
               tuser beat. The long-row rule drops the tuser    (specification 7.3).
               beat and the new frame is lost.
R9   high      Requantizer split over rq1 and rq2 leaves each   rq1 is the whole product in carry-save form      stage slack script on
               about 450 ps of slack while rq2 to out misses    with the rounding constant as an extra row, rq2  placed and signed-off
               by 60 ps: a spread near 500 ps.                  the carry-propagate add and shift, out the       layouts
                                                                zero point and saturation.
R10  medium    16 core and 2 ring chains: ring chains about     Chains shared between the domains in             scan shift script, floorplan
               545 flops against 256, each load 1.9 times       proportion to their flop counts, 15 and 3 as     and scan check in CI
               longer than balanced.                            built. With 4,566 and 1,040 scan flops no split
                                                                of 18 chains comes within 10%: 304 to 347
                                                                flops, 14.1%, listed as open.
===  ========  ===============================================  ===============================================  ===========================

The second reading found the following cases.

===  ========  ===============================================  ===============================================  ===========================
ID   Severity  Failing case                                     Fix                                              Covered by
===  ========  ===============================================  ===============================================  ===========================
S1   high      Stride 1, d = 1, width 512, frame B shares       Padding rows run at the slot rate without        test=corners, model schedule
               frame A's bottom padding row and pauses after    waiting. B's rows below d only write, at their   tests
               column 99. If padding runs on, B's pixels land   own position, and B's row d waits for the end
               at wrong columns. If it waits, A's last output   of A's padding (specification 4.4). The SRAM
               row is held until B resumes.                     schedule under this rule is proved in a table
                                                                there and checked by the reference model.
S2   high      Four lanes, d = 2: the next row's first beat     The row-end slots never wait. A slot without a   test=corners, model schedule
               shares the first row-end slot, then the source   beat holds the window and takes the taps one     tests
               pauses for 40 cycles. The second row-end slot    column newer with the right tap masked
               may not run empty, so the row's last output      (specification 4.3).
               leaves at cycle 49 against a bound of 14. At
               width 1 the second beat never comes.
S3   high      Bias 8,388,607, nine products of 16,384,         The rounding row and the carry-propagate adder   requantizer unit test,
               M = 65,535, S = 40: adding 2^39 overflows the    are 42 bits wide, and every shift above 40       test=corners, test=cases
               41-bit adder and gives -1 instead of +1. At      gives zero (specification 2.1).
               S = 41 a product of +1 gives -1 instead of 0.
S4   medium    A commit is copied by the core, and a core       Specified: a commit already copied is lost in a  test=config, ring unit tests
               reset follows before the acknowledge returns.    core reset. STATUS.CONFIG_VALID shows whether
               The ring still clears its request, and after     the core holds a configuration, and software
               reset there is neither a request nor a           commits again when it reads 0 with no commit
               configuration.                                   pending (specification 8.2, 9.2).
===  ========  ===============================================  ===============================================  ===========================

3. Overdrive bin
================

The plan for the overdrive bin (section 14 of the specification) was read
once against its budgets and limits before they were fixed, in the same
way. The findings are listed below.

===  ========  ===============================================  ===============================================  ===========================
ID   Severity  Failing case                                     Fix                                              Covered by
===  ========  ===============================================  ===============================================  ===========================
O1   high      Stream budgets scaled with the period (375 and   The budgets stay 425 and 380 ps, because the     port groups of
               336 ps) would hand the top 50 and 44 ps less.    top's registers and wires do not shrink with     ``dwc_engine_od``, runs 011
               ``m_axis_tready`` to ``outstanding`` and         the period.                                      and 012
               ``s_axis_tvalid`` to the ingress head would
               pass while 36 and 16 ps short of the real
               budgets.
O2   high      With hold only at least 0, a layout at +2 ps at  The bin's hold goal is 6 ps at the worst corner  goal ``hold_slack_ns`` of
               FF passes both bins and fails when the top       and mode, and the routed design is repaired to   ``dwc_engine_od``, run 012
               times it flat, where internal hold loses 4 to    it on its own extraction.
               6 ps. One die serves both bins.
O3   high      An RTL change said to add no stage can still     Only restructuring within a stage and copies of  no RTL change was needed
               move logic across a register, which is           high-fanout registers, each proved equal to its  (run 012)
               repipelining, and would reach both bins          1.0 module, where an undecided proof counts as
               unproved.                                        none.
O4   medium    Power and IR judged with the workload at 943 ps  The bin's workload runs ``core_clk`` at 833 ps,  power and ir of
               while the bin is signed off at 833 ps, and the   and each SRAM counts 1.7 mW (1.5 x 943 / 833).   ``dwc_engine_od``, run 012
               SRAMs taken at the 943 ps figure.
O5   medium    A pending row under the base bin would let       Nothing is listed under ``dwc_engine``, and      release run of 1.1
               release 1.0's configuration go open while CI     both configurations run with ``--release``.
               stays green.
===  ========  ===============================================  ===============================================  ===========================

The crossing and reset bounds follow the bin's period in both modes, the
stage spread is read from a report timed at each bin's period, and the
clock insertion and port windows of the integration notes are published
again from the new layout.

4. Points found sound
=====================

These were worked through and showed no fault: the SRAM schedule
within a frame at two, four and eight lanes including width 1 and odd
widths, five row slots at d = 2, the crossbar rotation, padding and output
sizes at stride 2, the requantizer widths apart from S3, the SRAM macro
facts, the outline of about 316 x 79 um at 54%, the SRAM to window stage,
the port budgets against port registers, pin counts per edge, channel
routing, the static IR estimate and the SLVT estimate of about 4% of cells.

5. Output activation clamp ECO
==============================

The plan of the activation clamp of release 1.2 (specification, section
15) was read once against the requirements, the specification of release
1.1 and the released layout, for faults in normal operation, at resets and
configuration changes, and in the budgets. The findings are listed below.
The make targets, patched testbench and ECO configurations named in them
belong to the release commit of release 1.2. From release 1.3 the clamp is
in the sources, and its runs are runs of the testbench.

===  ========  ===============================================  ===============================================  ===========================
ID   Severity  Failing case                                     Fix                                              Covered by
===  ========  ===============================================  ===============================================  ===========================
E1   high      The released testbench's ring run writes a       Compatibility is promised only to a host that    the released testbench run
               random word to every address, 0x2D included,     writes the addresses mapped in release 1.1       on the ECO's RTL and
               and expects ERROR there. With the clamp a        (interface description, section 2.4). The        netlist by ``make
               write of 0x1234 is carried out (ACT_MIN 52,      released testbench's expected differences are    eco-released-bench``,
               ACT_MAX 18), the next commit copies it, and      IDENT's revision, 0x2D answered, and the frames  every run passing except
               every output byte of the frame after it is       that follow a random write to 0x2D, each listed  the listed differences
               0x12. Only 0x7F80 leaves the clamp inert, so     by name with that cause.
               the premise that a host of release 1.1 never
               writes 0x2D fails on the project's own bench.
E2   high      The plan hung every new flop under the clock     Staging ACTIVATION is on ``ring_clk`` behind a   crossings and structure
               gate of the active configuration, which is on    word clock gate of its own, opened by a write    checks of
               ``core_clk`` and opens only at the copy.         to 0x2D and by the default load. The active      ``dwc_engine_eco`` and
               Staging ACTIVATION would then never capture a    copy stays under the existing active gate. New   ``dwc_engine_od_eco``; scan
               ring write, would sample ring data at the copy   ``ring_clk`` flops join ``ring_clk`` chains and  shift through every chain
               over a crossing that nothing lists, and would    new ``core_clk`` flops ``core_clk`` chains       of the ECO netlist; the
               never load its defaults.                         (specification 15.4).                            clamp run writing 0x2D
                                                                                                                 after a ring reset
E3   medium    A host of release 1.2 writes 0x00 to 0x29 with   The reset table says that a ring reset returns   the ring_reset run of the
               zero point -10 and ACTIVATION 0x7FF6 (ReLU at    ACTIVATION to its defaults while every other     patched testbench:
               Z = -10), commits during a frame, and a ring     staging register keeps its value                 ACTIVATION written, ring
               reset cancels the commit. The specification of   (specification 9.2 and 15.3), and the            reset before and during a
               release 1.1 says that staging registers keep     integration notes tell the host to write 0x2D    pending commit, commit
               their values, so the host commits again          again before it commits (integration notes,      again with and without
               without writing 0x2D, and the layer runs         section 11).                                     rewriting 0x2D
               unclamped with nothing flagged.
E4   medium    A [frozen] table that starts from the routed     The start is the routed DEF of release 1.1. The  the frozen check of
               database of release 1.1 cannot be read, since    exceptions list the new clock gate and sinks,    ``dwc_engine_eco`` and
               the check reads its start with OpenROAD, which   and any start cell that the ECO removes or       ``dwc_engine_od_eco``
               cannot read the layout tool's database. An       resizes, each with its reason.
               exception naming the cut-in cells matches no
               change, because added cells are not placement
               changes, and fails, while the real changes,
               the new clock gate and sinks, stay unlisted.
===  ========  ===============================================  ===============================================  ===========================

The same reading found no fault in the following: the clamp's identity at
the defaults and its result of ACT_MAX when ACT_MIN is above ACT_MAX, a
commit during a frame (the drain covers the ``out`` stage, which holds the
zero point and the clamp), the default load at least one ring period after
the commit request falls, chain balance (at worst 328 against 311 flops,
5.5%), the SLVT share, the latency, the crossing constraints, which match
``staging_*`` and ``active_*`` by name, and the lock, which passes a
configuration that includes the released limits. The budget of the ``out``
stage holds as well. Its worst path at 833 ps, +120.9 ps, is a port path,
so a clamp of 90 ps on the saturation path still leaves about +31 ps, and
the stage spread stays at most about 106 ps on the flow's extraction and
120 ps on the sign-off parasitics. Whether the layout tool can carry a
functional ECO had not been tried on this machine at the time of the
reading.

5.1 Implementation of the clamp
-------------------------------

The implementation of the clamp departs from the plan in how the out stage
computes it (specification, section 15.5): the saturation is folded into
the clamp, and the compares use limits held in free-running registers one
cycle behind the active configuration. The change was read once more, by
working cases through the specification without the RTL, and the
arithmetic was compared with the function of section 15.1 over every zero
point, every pair of bounds and values from -700 to 700 and at the
overflow limits, with no mismatch. The findings are listed below.

===  ========  ===============================================  ===============================================  ===========================
ID   Severity  Failing case                                     Fix                                              Covered by
===  ========  ===============================================  ===============================================  ===========================
C1   medium    The host sets Z = -10 and ACTIVATION             The integration notes tell a host that does not  integration notes, section
               0x0000_7FF6 and commits. The top resets the      order the ring resets itself to read 0x2D back   11.2; no test, since the
               ring while it is idle, and for the next layer    after each commit and to commit again if it      engine's behaviour is as
               the host writes only 0x00 to 0x29 and commits,   reads the defaults. A sticky status bit of the   specified
               as the staging rules allow. Every answer is      default load would need a larger ECO and is not
               RESPONSE, but the commit applies the defaults,   made.
               and a result of -40 comes out as -50 where the
               ReLU would give -10, with nothing flagged.
C2   low       ``core_clk`` stops after the core's              The integration notes state the clock-ratio      integration notes, section
               synchronizer has taken the commit request; a     assumption and tell the top to assert            11.2
               ring reset then loads the defaults, and when     ``core_rst_n`` with ``ring_rst_n`` where it may
               the clock restarts the core copies them, or a    stop or slow ``core_clk`` while a commit is
               mix of old and new bits, instead of the written  pending.
               bounds. The margin of one ring period covers
               about five core periods only while ``core_clk``
               runs at 2 ns or less.
C3   low       Section 15.6 of the specification cites a        Section 16 of the specification describes the    specification, section 16
               section 16 that did not exist.                   ECO's layout stages.
C4   low       The limits are 10 bits, but a bound less the     None. Two flops and their compare bits cost
               zero point always lies in [-255, 255], so bit    less than a further change of the patch.
               9 always equals bit 8.
===  ========  ===============================================  ===============================================  ===========================

The same reading found sound: the one-cycle lag of the limits, since a
configuration is copied only after the previous frame has passed the
requantizers and the next frame's first result reaches the clamp at least
nine cycles later, also for a commit during a frame, a commit that meets
``tuser``, frames back to back with and without a change and a core reset;
the default load at ring reset; the crossing constraints, which match the
new staging and active names; and the register facts and flop counts
across the documents.

Release 1.3 adds the status bit that C1 set aside, as STATUS bit 10
(section 6, finding P1).

6. Production respin
====================

The plan of release 1.3 (specification, section 17) was read once against
the requirements, the specification and layout of release 1.2 and the
checks of the sign-off command, for faults in normal operation, at resets
and configuration changes, and in the budgets. The findings are listed
below.

===  ========  ===============================================  ===============================================  ===========================
ID   Severity  Failing case                                     Fix                                              Covered by
===  ========  ===============================================  ===============================================  ===========================
P1   high      The host writes 0x2D = 0x7FF6. The top resets    The host clears STATUS before its first staging  test=ring_reset: ring
               the ring while it is idle, which returns         write of a layer and reads bit 10 once the       resets before and after the
               ACTIVATION to 0x7F80 and sets bit 10. The host   commit has been taken (COMMIT reads 0), before   STATUS clear and during a
               then clears STATUS just before its commit, as    the frame that uses it starts. With bit 10 set   pending commit, with the
               the first draft ordered, commits, reads bit 10   it writes 0x2D again and commits again. A host   model checking bit 10 and
               as 0, and the layer runs unclamped. A ring       that starts that frame earlier learns one frame  the outputs
               reset between the clear and a commit made        late (specification 17.3, integration notes,
               during frame N also lets frame N+1 start with    section 12).
               the defaults before the host looks.
P2   medium    With SDF timing checks on, a gate-level          None in release 1.3. Gate-level simulation with  listed as open in the
               simulation goes unknown at the first stage of    SDF is left out of this release and stays an     README and the checks
               every two-flop synchronizer and at the release   open item (specification 17.9).                  document
               of each reset synchronizer, so its short frame
               fails at random. The kit has no timed cell
               models to carry the SDF.
P3   medium    The kit's decap cells are spacers like the       Decap goes in with the last fill, after the      drc check of the release
               fillers, so the filler removal before each       last routed repair, and stays only if DRC of     layout; decap capacitance
               routed repair deletes them. Placing them after   that layout is clean. Otherwise fillers stay     read from the final DEF
               routing instead is what the flow's settings      and the run that showed it is recorded
               already record as breaking the spacing to the    (specification 17.6).
               wires.
P4   medium    The rehearsal's promise that nothing below the   The [frozen] table keeps base_layers with        frozen and goals checks of
               first metal changes rested on a GDS compare of   placement and clock_tree, with no exception,     ``dwc_engine_metal`` and
               the project's own, which repeats what the        and the goals hold cells resized at 0 beside     ``dwc_engine_od_metal``
               sign-off's frozen check does with base_layers.   cells added, removed and moved. The project
               Cells resized were not bounded.                  keeps no GDS compare of its own (specification
                                                                17.8).
P5   medium    Ring-domain spares only beside the ring node at  Each group's spare flops take the domain of the  spare-cell picture and
               the west end serve no fix of the staging         registers placed nearest the group, read from a  group table in the run
               registers, which the placer spreads along the    first placement (specification 17.5).            record; the rehearsal's
               lanes and to the east end, where the ring flops                                                   change uses a spare flop
               of release 1.2's ECO went. A ``core_clk`` spare
               near them would need its clock moved to a
               ``ring_clk`` leaf, a change of the clock tree.
===  ========  ===============================================  ===============================================  ===========================

The same reading found sound the logic of bit 10 against the ring node and
the ring domain's reset synchronizers, and the area of the clamp and the
spare cells, about 54.1% of the outline fixed at RTL freeze. The command's
help does not state how the equivalence checks take spare flops that
match no register of the RTL, so that is read on the first placed netlist
(specification 17.5).

7. Power recovery
=================

The plan of release 1.4 (specification, section 18) was read once against
the requirements, release 1.3's layout and sign-off reports and the
sign-off command's power check. The findings are listed below.

===  ========  ===============================================  ===============================================  ===========================
ID   Severity  Failing case                                     Fix                                              Covered by
===  ========  ===============================================  ===============================================  ===========================
W1   high      The first draft split the power with the         The split is taken from the sign-off's own       breakdown tables of
               layout tool's own report. That report leaves     power check (its per-instance table and part     release 1.3 and release
               out the 15.0 mW (17.0 mW at 833 ps) that the     figures), with every pin's activity from the     1.4 for the workload, idle
               sign-off adds for the SRAMs from the limits,     simulation, and the per-macro power stands as    and stride 2, each adding
               so it misses the 62.7 mW of record by 24%.       a fixed line that no measure reduces             up to the sign-off's
               It also propagates the constraints' clocks, so   (specification 18.1).                            figure (``make
               a stopped macro clock is still charged 2.85 mW,                                                   power-breakdown``)
               the SRAM gating shows as a loss and is dropped,
               and the power goal fails.
W2   high      The project's clock gate wrapper holds an        The macro gates take the wrapper's x5 cell       clocks, electrical and
               ``ICGx1``, which the layout does not resize.     (parameter ``MACRO_PIN``), which drives the      slack (gating) checks in
               Into the SRAM's 25 fF clock pin it gives about   pin within the clock-pin slew limit, and the     both bins; the SRAM
               330 ps of slew and 171 ps of delay at SS, so     clock tree stage holds the gated macro pins to   window of the clock tree
               the clock and electrical checks fail on all      the SRAM window. The enable path is timed        stage; enable paths of the
               ten macros. Its clock pin also leads the macro   against the gate's clock pin at 833 ps at the    first trial placement in
               pin, so an enable from the sequencer, about      first trial placement (specification 18.2).      run 021
               110 um away, has less than a cycle.
W3   medium    Locking the whole testbench blocks the           The four files that hold the revision stay out   ``signoff lock`` on every
               revision change: the ring node unit bench and    of the lock and change in their revision only.   commit; the unit benches;
               the bench's README hold IDENT besides the        The gate stands in the row memory and feeds the  the row memory's
               reference package and the ring configuration     unchanged ``row_sram`` a gated clock. The rule   assertions in every bench
               bench. A gate inside ``row_sram`` also breaks    that read data is used only in the cycle after   run, each seen failing on
               the locked wrapper bench, which expects read     its read becomes an assertion in the row         a planted fault
               data to be unknown after a cycle without         memory (specification 18.2).
               access.
W4   medium    Every flop outside the reset synchronizers       A new enable is derived from the register's own  the bench's core_reset
               resets synchronously. A new gate enabled from    load conditions and the register's reset opens   run and the four-state
               the workload's activity, such as the             its gate, or only registers without a reset are  reset check on the RTL and
               sequencer's counter while a frame is in flight,  gated (specification 18.3).                      the routed netlist
               stays closed at a core reset between frames,
               so the register keeps its value, and an enable
               decoded from unreset state is unknown after
               power-up.
===  ========  ===============================================  ===============================================  ===========================

The same reading found sound the static IR figure, because the per-macro
power for IR is fixed by the limits; the abstract, whose obstructions cover
the whole block on every layer; the spare flops, which hang on the clock
port's net rather than on a gated leaf; and the area of ten gates at the
fixed outline.

8. Derivative with 128x64 row memories (release 1.5)
====================================================

The plan of the derivative ``dwc_engine_w256`` (specification, section 19)
was read once against the requirements, the specification, RTL and flow of
release 1.4, the kit's LEF and Liberty of both SRAMs and the sign-off
command's rules, for faults in normal operation, at limits, errors and mode
changes, and in the budgets. The findings are listed below.

===  ========  ===============================================  ===============================================  ===========================
ID   Severity  Failing case                                     Fix                                              Covered by
===  ========  ===============================================  ===============================================  ===========================
D1   high      The base's band, five pairs with channels of     Neighbouring pairs stand back to back at a       run 023, with the band and
               about 10 um and gaps of 4.32 um, is 234.5 um     pitch of 43.632 um on the SRAM grid and share    west end of the first trial
               wide. In a core of about 236.5 um it leaves      one keep-out, so the band is 218.03 um wide and  placement, global route
               about 2 um at the west end, where the ring's     the west end holds 17.7 um of rows               overflow of 3 edges with
               port registers and reset synchronizer are held   (specification 19.5). Global routing cannot      the base's adjustments and
               (24 um in the base), and about 50 of the 130     judge the pin access of a channel with 276 pins  0 with the derivative's,
               west pins stand beside the band with no room to  at 0.144 um pitch, so the first trial placement  detailed routing of the
               escape. The first draft counted 69 um of free    is detail-routed before any tuning.              whole placement with all
               width and left the channels and gaps out of it.                                                   five channels at 0
                                                                                                                 violations
D2   high      The staging registers have no reset, and the     Bit 8 of the last column is not stored in the    test=config of
               first draft enforced the 256-pixel limit only    derivative and reads 0, so no committed width    ``dwc_engine_w256``, whose
               on the ring write. Bit 8 of the staging last     exceeds 256. The refused write leaves the        refused geometry writes are
               column can hold 1 from power-up or a scan test.  staging register as it was (specification        each followed by a commit
               A host writes a 300-pixel geometry, gets ERROR   19.2).                                           that keeps the last legal
               and commits, and the active width becomes, for                                                    width, the model's
               example, 420. The 7-bit row address wraps                                                         ``GeometryRefusalTest``,
               column x+256 onto column x, the rows are read                                                     the four-state reset check
               wrong and 420-pixel rows reach the NPU with no
               status bit set, in a state that the model
               cannot represent.
D3   medium    At 54% with half the macro area, the             The units are placed as in the base, by the      trial placement and global
               standard-cell area is about 9,500 um2 for        placer with the lanes in the south band. The     route figures of run 023,
               release 1.4's 4,930 um2 of placed cells (52%     first trial placement and global route of the    the die goal of 14,200 to
               against 42% in the base), and M5 to M7 have      derived outline come before any tuning, with     15,100 um2 in
               half as much macro area to cross. Release 1.4    the overflow and density map recorded. The       ``dwc_engine_w256`` and
               already overflowed one or two edges at two       starting utilization stays 54%, and a miss       ``dwc_engine_w256_od``
               placement densities, and the first draft placed  after three well-founded attempts stays open
               the units along the data flow, which run 008     with its figures.
               rejected with 14% of the die beyond routable
               fill.
D4   high      Making the part code, revision and memory depth  The base's files keep their literals on the      ``make check-base-build``
               shared settings moves the lines that the base's  patched lines, and the derivative's values live  in CI up to release 1.5
               rehearsal patches (RTL, bench, model),           in a package file of its own (specification      (commit 8e6d3b3), the
               planted-fault patches (ring node, row memory,    19.1). A patch that must move is regenerated,    planted faults and proofs
               sequencer, settings, constraints) and proof      and its proof or fault is run again. Up to       in every sign-off,
               patches remove. The rehearsal's make rule stops  release 1.5 CI compared the base's synthesized   ``dwc_engine_metal`` and
               at the first patch that fails, so                netlist and placed DEF byte for byte with a      ``dwc_engine_od_metal`` in
               ``make signoff`` cannot sign off                 build of release 1.4's commit (specification     ``make signoff``
               ``dwc_engine_metal`` and                         19.7).
               ``dwc_engine_od_metal``, and a drift of the
               base's netlist or DEF shows only at release.
D5   medium    The synthesis script counted macros by the name  The macro count and the SRAM derate take every   the synthesis summary's
               ``fakeram_*``, and both modes' constraints       fakeram macro, the derivative's as well as the   count of 10 macros, the
               derated only ``*/fakeram_256x64``. The 3,440     base's (specification 19.3).                     derate on ``*/fakeram*`` in
               um2 of the ten ``fakeram7_128x64`` would be                                                       both modes' constraints
               counted as cells, and the SRAM paths would miss
               the 10% derate and be about 22 ps optimistic.
===  ========  ===============================================  ===============================================  ===========================

The same reading found sound the outline arithmetic, which gave a die of
about 14,630 um2 for release 1.4's cell area, inside the goal of 14,200 to
15,100 um2, and the memory schedule and addresses at 256-pixel rows, the
latency, the rate, the power and the static IR drop. The Liberty files of
the two SRAMs differ only in area and address width. It also asked that
the derivative's bench runs fit the sign-off's twelve, with the workload
at 256-pixel rows.
