.. ============================================================================
.. interface.rst
.. Ports, ring packets and registers of the engine
.. ============================================================================

==========================
dwc_engine: interface
==========================

1. Ports
========

Every port is a scalar or a packed vector. The following table lists them
with their clock and the edge of the macro they are placed on.

==================  =====  =====  =========  ==================================================
Port                Dir    Width  Clock      Function
==================  =====  =====  =========  ==================================================
core_clk            in     1      -          core clock, west edge
core_rst_n          in     1      -          core reset, active low, asynchronous assertion
ring_clk            in     1      -          ring clock, west edge
ring_rst_n          in     1      -          ring reset, active low, asynchronous assertion
s_axis_tdata        in     64     core_clk   input pixel, channel c in bits 8c+7 .. 8c
s_axis_tvalid       in     1      core_clk   input beat valid
s_axis_tready       out    1      core_clk   input beat accepted (register AND reset)
s_axis_tuser        in     1      core_clk   first beat of a frame
s_axis_tlast        in     1      core_clk   last beat of a row
m_axis_tdata        out    64     core_clk   output pixel, channel c in bits 8c+7 .. 8c
m_axis_tvalid       out    1      core_clk   output beat valid (register AND reset)
m_axis_tready       in     1      core_clk   output beat accepted
m_axis_tuser        out    1      core_clk   first beat of an output frame
m_axis_tlast        out    1      core_clk   last beat of an output row
ring_in_valid       in     1      ring_clk   packet valid
ring_in_kind        in     2      ring_clk   packet kind (section 2)
ring_in_hop         in     3      ring_clk   hop count
ring_in_addr        in     6      ring_clk   register word address
ring_in_data        in     32     ring_clk   write data or response data
ring_out_valid      out    1      ring_clk   packet valid (register AND reset)
ring_out_kind       out    2      ring_clk   as ring_in_kind
ring_out_hop        out    3      ring_clk   as ring_in_hop
ring_out_addr       out    6      ring_clk   as ring_in_addr
ring_out_data       out    32     ring_clk   as ring_in_data
scan_en             in     1      -          scan shift enable, 0 in functional mode
scan_mode           in     1      -          test mode, bypasses the reset synchronizers
scan_in             in     18     -          scan chain inputs
scan_out            out    18     -          scan chain outputs
==================  =====  =====  =========  ==================================================

The input stream is on the north edge, the output stream on the south
edge, and the ring, clocks, resets and scan ports on the west edge. All
outputs come from flops. ``s_axis_tready``, ``m_axis_tvalid`` and
``ring_out_valid`` are each followed by one AND gate with their domain's
synchronized reset.

2. Register ring
================

2.1 Packets
-----------

The ring is a parallel packet ring with one register stage per engine and
no back-pressure. Engines are chained ``ring_out_*`` to ``ring_in_*``, and
a packet is addressed by its hop count. The packet kinds are listed below.

====  ========  ========================================================
Kind  Name      Meaning
====  ========  ========================================================
0     READ      request: read the register at addr
1     WRITE     request: write data to the register at addr
2     RESPONSE  answer to a request that was carried out
3     ERROR     answer to a request that was refused
====  ========  ========================================================

An engine handles each valid packet in the ring stage as follows. The
packet leaves one ``ring_clk`` cycle after it arrived.

============================  =====================================================
Packet in                     Packet out
============================  =====================================================
not valid                     not valid
READ or WRITE, hop > 0        the same packet with hop - 1
READ, hop = 0                 RESPONSE, hop 0, same addr, data = register value;
                              ERROR with data 0 for an unmapped addr
WRITE, hop = 0                RESPONSE, hop 0, same addr, data = write data, when
                              the write is carried out; ERROR, hop 0, same addr,
                              data 0, when it is refused
RESPONSE or ERROR             the same packet, unchanged
============================  =====================================================

A write is refused when its address is unmapped or read-only, or when it
writes a staging register or COMMIT while a commit is pending.
``dwc_engine_w256`` also refuses a GEOMETRY write of a last column of 256
or more (section 2.7). Packets keep their order along the ring, so a
host that sends a request with hop count n finds its answer among the
packets that return from the last engine. A request whose hop count
exceeds the chain returns as a request.

2.2 Register map
----------------

Addresses are word addresses. Reads of bits not listed return zero, and
writes to them are ignored. Registers 0x00 to 0x29 are staging registers,
copied into the active configuration by a commit. From release 1.2
ACTIVATION (0x2D) is a staging register as well.

==========  ===========  ======  =================================================
Address     Name         Access  Content
==========  ===========  ======  =================================================
0x00-0x17   WEIGHT       RW      channel c, word w at address 3c + w. Word w holds
                                 taps 4w .. 4w+3 in bytes 0 .. 3 (tap t = 3i + j,
                                 kernel row i, kernel column j). Word 2 holds only
                                 tap 8, in bits 7..0
0x18-0x1F   BIAS         RW      channel c at address 0x18 + c, bits 23..0, signed
0x20-0x27   SCALE        RW      channel c at address 0x20 + c. Bits 15..0 hold the
                                 multiplier M, bits 21..16 the shift S
0x28        MODE         RW      bit 0 stride (0: 1, 1: 2), bit 1 dilation (0: 1,
                                 1: 2), bits 15..8 zero point Z, signed
0x29        GEOMETRY     RW      bits 8..0 last column (W - 1), bits 31..16 last
                                 row (R - 1)
0x2A        COMMIT       RW      write bit 0 = 1 requests a commit. Read bit 0 is 1
                                 while a commit is pending
0x2B        STATUS       RW      read: bit 0 SHORT_ROW, 1 LONG_ROW, 2 SHORT_FRAME,
                                 3 STRAY_BEAT (sticky), bit 8 CONFIG_VALID, bit 9
                                 commit pending, and from release 1.3 bit 10
                                 RING_RESET (section 2.5). Any write clears bits
                                 3..0, and from release 1.3 bit 10
0x2C        IDENT        RO      0xDC33_01xx in release 1.1, 0xDC33_02xx in
                                 release 1.2, 0xDC33_03xx in release 1.3 and
                                 0xDC33_04xx in release 1.4, xx = LANES
                                 (0xDC34_01xx in dwc_engine_w256)
0x2D        ACTIVATION   RW      from release 1.2: bits 7..0 ACT_MIN, bits 15..8
                                 ACT_MAX, both signed (section 2.3). Unmapped in
                                 release 1.1
0x2E-0x3F   -            -       unmapped (0x2D-0x3F in release 1.1)
==========  ===========  ======  =================================================

A COMMIT write with bit 0 clear is answered and does nothing when no commit
is pending. The sticky bits are set in the core clock domain and read
through synchronizers, so at the rated clocks (specification, section 9.1)
STATUS shows an event a few ring cycles after it happened. The GEOMETRY
fields hold the last column and row, so every value is legal (in
``dwc_engine_w256`` a last column of 256 or more is refused, section 2.7).

After a ring reset the engine answers packets again from some ring cycle
after the release. A STATUS read in that first answered cycle or the next
returns 0 in bits 8 and 3..0, whatever the core holds. From the third
answered cycle on, STATUS follows the core's bits as at any other time.
From release 1.3 bit 10 reads 1 from the first answered cycle on, until a
STATUS write.

2.3 ACTIVATION (release 1.2)
----------------------------

From release 1.2 the register at 0x2D holds the bounds of the output
clamp, which the specification gives in section 15.1. The following table
gives its fields.

======  =======  ======  ================  ===============================
Bits    Field    Access  After ring reset  Content
======  =======  ======  ================  ===============================
7..0    ACT_MIN  RW      0x80 (-128)       lower bound, signed
15..8   ACT_MAX  RW      0x7F (127)        upper bound, signed
31..16  -        -       0                 read as 0, writes ignored
======  =======  ======  ================  ===============================

ACTIVATION is undefined after power-up until the first ring reset. A ring
reset loads 0x0000_7F80 and leaves every other staging register as it
was. In functional mode the load lands at least one ring period after the
commit request fell and before the reset ends, so a read of 0x2D in the first answered cycle
after the reset returns 0x0000_7F80. A core reset leaves ACTIVATION
unchanged. As for every staging register, a write while a commit is
pending is refused with ERROR, and a commit copies the register into the
active configuration for the next frame. A read returns the staging value.

2.4 Hosts of release 1.1
------------------------

A host written for release 1.1 that writes only addresses mapped in
release 1.1 (0x00 to 0x2C) gets the results of release 1.1 from an engine
of release 1.2, because the ring reset of every bring-up leaves ACTIVATION
at its defaults. The following table gives the answers that differ between
the releases.

============================  ======================  =========================================
Request                       Release 1.1             Release 1.2
============================  ======================  =========================================
READ IDENT                    RESPONSE, 0xDC33_01xx   RESPONSE, 0xDC33_02xx
READ 0x2D                     ERROR, data 0           RESPONSE, data = ACTIVATION
WRITE 0x2D, no commit         ERROR, data 0           RESPONSE, data = write data, and bits
pending                                               15..0 set the bounds of the frames after
                                                      the next commit
WRITE 0x2D, commit pending    ERROR, data 0           ERROR, data 0
============================  ======================  =========================================

A host that writes 0x2D, as a test of every address does with random
words, may therefore clamp its following frames. A write of 0x0000_1234,
for example, sets ACT_MIN to 52 and ACT_MAX to 18, and after the next
commit every output byte is 0x12. Such a host restores the results of
release 1.1 by writing 0x0000_7F80 to 0x2D, or by a ring reset, before its
next commit.

An engine of release 1.3 gives such a host the same answers as release
1.2, except for the two differences of section 2.6.

2.5 RING_RESET (release 1.3)
----------------------------

From release 1.3 bit 10 of STATUS records that the ring was reset since
the host last wrote STATUS. The following table gives the bit.

====  ==========  ======  ================  ==========================================
Bit   Field       Access  After ring reset  Content
====  ==========  ======  ================  ==========================================
10    RING_RESET  R       1                 1 from the first answered cycle after
                                            each ring reset, 0 after the next STATUS
                                            write
====  ==========  ======  ================  ==========================================

The bit is a ``ring_clk`` flop that the ring domain's internal reset sets.
Every assertion of ``ring_rst_n`` sets it, however short, and in scan mode
it is set at each rising ring edge at which ``ring_rst_n`` is low. Any
STATUS write clears it, whatever its data, at the edge that answers the
write, so a STATUS read that follows the write on the ring reads 0 unless
a ring reset came between. This holds also while a clear of bits 3..0 is
still running, when the write has no further effect on those bits. A core reset, a read
or a write to any other address leaves the bit unchanged. The specification
gives the host sequence that uses the bit (section 17.3).

2.6 Hosts of release 1.2
------------------------

A host written for release 1.2 gets the results of release 1.2 from an
engine of release 1.3. The following table gives the answers that differ
between the releases.

============================  ======================  =========================================
Request                       Release 1.2             Release 1.3
============================  ======================  =========================================
READ IDENT                    RESPONSE, 0xDC33_02xx   RESPONSE, 0xDC33_03xx
READ STATUS                   RESPONSE, bit 10 is 0   RESPONSE, bit 10 is 1 from the first
                                                      answered cycle after a ring reset until
                                                      the next STATUS write
============================  ======================  =========================================

Every other request, every write included, is answered as in release 1.2,
and a STATUS write still clears bits 3..0 as before. A host that compares
whole STATUS words with expected values must mask bit 10, and a host that
checks the revision byte of IDENT against 0x02 must accept 0x03.

Release 1.4 answers every request as release 1.3 does, except that IDENT
reads 0xDC33_04xx. Its clock gates change no cycle at the ports.

2.7 dwc_engine_w256 (release 1.5)
---------------------------------

``dwc_engine_w256`` is the macro of the family for rows of 1 to 256 pixels
(specification, section 19). Its ports, pin edges, packets and register
map are those of release 1.4, and it differs only in the two registers of
the following table.

==========  ===========  =====  ======================  ==========================================
Address     Name         Bits   ``dwc_engine``          ``dwc_engine_w256``
==========  ===========  =====  ======================  ==========================================
0x29        GEOMETRY     8..0   last column, 0 to 511,  last column, 0 to 255. A write whose bits
                                every value taken       8..0 hold 256 or more (bit 8 set) is
                                                        refused with ERROR and leaves the whole
                                                        register as it was. Bit 8 is not stored
                                                        and reads 0
0x2C        IDENT        31..0  0xDC33_04xx             0xDC34_01xx, with the part code 0xDC34 in
                                                        bits 31..16, the revision 0x01 in bits
                                                        15..8 and LANES in bits 7..0 (0xDC34_0104
                                                        at four lanes)
==========  ===========  =====  ======================  ==========================================

A refused GEOMETRY write is answered as a write to IDENT is, with ERROR,
hop 0, the same address and data 0. The last row in bits 31..16 is not
written either. Bits 15..9 lie outside both fields and take no part in the
refusal. A write of 255 or less is carried out as in the base, and a read
returns 0 in bit 8 at all times, also after power-up before any write, so
no commit can set a width above 256. The following table gives the
answers that differ from the base's.

============================  ======================  =========================================
Request                       ``dwc_engine``          ``dwc_engine_w256``
============================  ======================  =========================================
READ IDENT                    RESPONSE, 0xDC33_04xx   RESPONSE, 0xDC34_01xx
WRITE GEOMETRY, last column   RESPONSE, data = write  ERROR, data 0, register unchanged
256 to 511, no commit         data
pending
READ GEOMETRY                 RESPONSE, bits 8..0 as  RESPONSE, bits 7..0 as last written and
                              last written            bit 8 = 0
============================  ======================  =========================================

A host that programs widths up to 256 sees no other difference. A host
that checks the part code of IDENT must accept 0xDC34 for this macro.

3. Requests that meet
=====================

The following table gives the outcome wherever two requests can meet on
one register, memory or port in the same cycle.

======================================  ==============================================
Case                                    Outcome
======================================  ==============================================
ring write to a staging register while  refused with ERROR, register unchanged
a commit is pending
COMMIT write while a commit is pending  refused with ERROR
STATUS write while a clear is running   RESPONSE, no further effect on bits 3..0. From
                                        release 1.3 the write clears bit 10
GEOMETRY write of a last column of 256  refused with ERROR, register unchanged, for
or more while a commit is pending       either cause
(``dwc_engine_w256``)
tuser handshake no later than the core  the frame runs with the settings active at
edge at which the synchronized commit   the handshake, and the commit is applied
request rises                           after its end (specification, section 8.1)
tuser handshake after that edge         the beat waits in the input register until
                                        the copy, and the frame runs with the new
                                        settings (specification, section 8.1)
commit request during a frame           applied after the frame's last slot has been
                                        issued and the frame has passed the
                                        requantizer, or after the next frame's end
                                        when that frame's tuser beat came first
commit request while the next frame of  the next frame was accepted first, so it
the same settings already shares the    runs with the old settings and the commit
previous frame's padding slots          waits for its end
SRAM write and reads in one slot        always on three different SRAMs, never two
                                        accesses to one SRAM in a cycle (section 4.5
                                        of the specification)
next frame's write and current frame's  on different SRAMs under the rule of section
padding reads in one slot               4.4 of the specification
tuser beat on a long row                ends the dropping and starts the new frame
                                        (specification, section 7.3)
tuser beat while zero pixels complete   the beat has been accepted and waits in the
a frame                                 input register, with ``s_axis_tready`` low,
                                        until the completion is done. Its frame is
                                        in progress from its acceptance, so a commit
                                        written after the acceptance applies from
                                        the frame after it
event and status clear in one cycle     the event wins, its bit stays set
core reset and commit copy in one       the copy is lost, CONFIG_VALID reads 0, and a
period of the acknowledge               pending commit may be cleared by the ring
ring reset while the core copies        the core may complete the copy. The ring sees
                                        no acknowledge and no commit pending
STATUS write and ring reset in one      the write is not carried out, so bit 10 is set
cycle (release 1.3)                     and stays 1 until a STATUS write answered after
                                        the reset
ring write to 0x2D and the default      never in one cycle. A write is carried out only
load of ACTIVATION (release 1.2)        outside ring reset and the load only in it, so
                                        every write answered after a ring reset lands
                                        after the load
ring reset while a commit is pending,   a copy that the core still takes applies the
ACTIVATION written (release 1.2)        written ACTIVATION, since the defaults load at
                                        least one ring period after the request fell.
                                        A later commit without a new write to 0x2D
                                        applies the defaults
======================================  ==============================================
