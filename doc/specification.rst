.. ============================================================================
.. specification.rst
.. Specification of the depthwise convolution engine
.. ============================================================================

========================================
dwc_engine: depthwise convolution engine
========================================

1. Description
==============

``dwc_engine`` computes a 3x3 depthwise convolution of one group of eight
channels on a stream of pixels. Each pixel is one 64-bit beat holding eight
signed INT8 channels. Rows are up to 512 pixels wide and are padded with
zeros at every edge. The stride and the dilation are each 1 or 2. Every
result is scaled by a per-channel multiplier and right shift, rounded,
offset by a zero point and saturated to INT8. From release 1.2 it is then
clamped to a programmable range (section 15). Release 1.3 adds a status
bit that records ring resets and a layout that takes late fixes in metal
(section 17).

The engine is a hard macro for the ASAP7 kit. It runs from a core clock of
943 ps (1.06 GHz) at the SS corner (0.63 V, 100 C), and the same layout is
also signed off at 833 ps (1.20 GHz) as the overdrive bin (section 14).
Pixels arrive and leave
on 64-bit AXI4-Stream interfaces. Coefficients, mode and frame geometry
arrive over a daisy-chained register ring on a separate 100 MHz clock and
take effect at the next frame start. Ten 256x64 single-port SRAMs hold the
last five input rows.

From release 1.5 the family has a second macro, ``dwc_engine_w256``, for
rows of at most 256 pixels. It holds the rows in ten 128x64 SRAMs within a
smaller outline and is otherwise the engine of release 1.4 (section 19).

The port list, register map and ring packet format are given in the
interface description (doc/interface.rst). The units are sized by the
package parameter ``LANES``. This document is written for ``LANES`` = 4 and
gives the figures for 8 and 2 where they differ. The value chosen after
trial synthesis is recorded in section 12.

2. Function
===========

2.1 Arithmetic
--------------

For every output pixel and every channel c the engine computes::

    sum    = B[c] + sum over i, j in 0..2 of W[c][3i+j] * x(row_i, column_j)
    scaled = round(sum * M[c] / 2^S[c])
    result = saturate(scaled + Z, -128, 127)

with these operands.

=======  ================  ===================================
Operand  Type              Scope
=======  ================  ===================================
x        signed 8 bits     input pixel, one byte per channel
W[c][t]  signed 8 bits     weight of tap t = 3i+j, per channel
B[c]     signed 24 bits    bias, per channel
M[c]     unsigned 16 bits  multiplier, per channel
S[c]     unsigned 6 bits   right shift, per channel
Z        signed 8 bits     output zero point, per engine
=======  ================  ===================================

The sum needs 25 signed bits and never overflows them. The product
sum * M[c] needs 41 signed bits. ``round`` rounds to the nearest integer
with ties away from zero, so round(2.5) = 3 and round(-2.5) = -3. For S = 0
the product is used as it is. Because the magnitude of the product is
always below 2^40, every shift of 41 or more gives zero. A shift of 40
can still give +1 or -1 (bias 8,388,607, all nine products 16,384,
M = 65,535 and S = 40 give +1).

From release 1.2 the saturated result is clamped to the range of the
ACTIVATION register (section 15.1).

2.2 Geometry
------------

A frame is R rows of W pixels (W from 1 to 512, R from 1 to 65,536), as
programmed in the GEOMETRY register. Row y and column x count from zero.
Tap (i, j) of the output at input position (y, x) reads the input pixel at
row y + (i-1)d and column x + (j-1)d, where d is the dilation. A tap
outside the frame reads zero.

At stride s the outputs are taken at the input positions (s*Y, s*X), so the
output frame has ceil(R/s) rows of ceil(W/s) pixels. Output row Y is
written in order of X, and the rows in order of Y.

2.3 Output marks
----------------

``m_axis_tuser`` is set on the first output beat of each frame, output
(0, 0). ``m_axis_tlast`` is set on the last beat of each output row. The
output geometry always equals the programmed one, whatever the input stream
did (section 7).

3. Units and data flow
======================

Data flow from the north edge to the south edge. The following table lists
the units, one module per file.

===================  =========  =================================================
Module               Instances  Function
===================  =========  =================================================
``stream_ingress``   1          Input register at the port, ready, zero pixels
``sequencer``        1          Position counter, frame checks, slot schedule
``row_memory``       1          Ten ``row_sram`` as five row slots by two phases
``window_crossbar``  1          Rotates slots onto kernel rows, holds the window
``channel_lane``     LANES      Tap select, mask, nine products, adder tree, bias
``requantizer``      LANES      Scale, rounding shift, zero point, saturation
``output_buffer``    1          Beat assembly, reservations, output register
``ring_node``        1          Ring packet stage, staging registers, status
``config_active``    1          Active configuration, commit and status crossings
``row_sram``         10         Wrapper of one ``fakeram_256x64``
``clock_gate``       many       Wrapper of the kit's integrated clock gate
``bit_sync``         several    Two-flop synchronizer
``reset_sync``       5          Reset synchronizer with scan bypass
``revision_tie``     8          Tie cell pair of one revision bit of IDENT, from
                                release 1.3 (section 17.4)
===================  =========  =================================================

3.1 Slots and lanes
-------------------

A slot is the time the lanes take for one output pixel, P = 8/LANES cycles
(2 at four lanes, 1 at eight, 4 at two). In cycle h of a slot
(h = 0 .. P-1, the channel half at four lanes), lane k computes channel
k + LANES*h. Each slot processes at most one input column and produces at
most one output pixel.

3.2 Row memory
--------------

Frame rows get consecutive row indices, and the index keeps counting
across frames: row 0 of a frame takes the index of the previous frame's
first padding row. The pixel at column x of the row with index a is stored in
row slot a mod 5, column phase x mod 2, at address x div 2. Slot n and
phase p are held by SRAM number 2n + p. Each SRAM word holds the eight
channels of one pixel.

3.3 Window
----------

The window holds the five newest columns of three kernel rows. Window
column 0 is the newest. A new column is formed from two SRAM reads (kernel
rows 0 and 1) and the current pixel itself (kernel row 2), which reaches
the window over a bypass register and is never read back from memory in
the slot that writes it. The taps of the output are window columns 2d - k,
d - k and 0 for kernel columns 0, 1 and 2, where the column offset k is 0
except at row ends (section 4.3).

The zero mask is decoded from the position of the output being formed,
never from where a window column came from. A column shifted in from the
next row lies inside the frame but must still read as padding.

4. Sequencer
============

The sequencer keeps one position counter of the current frame (row, column,
row index modulo 5, column phase and slot cycle). Every select of the slot,
from SRAM enables to lane masks, is decoded from it and delayed to the
stage that uses it. Even and odd columns live in separate memories and are
selected by the phase bit of the counter, in the way the reference
documents on DWT architectures split a decimating filter into even and odd
phases (Marino, Guevorkian and Astola, "Highly Efficient High-Speed/Low-Power
Architectures for the 1-D Discrete Wavelet Transform", section II, Property
P, and section III-A).

4.1 Slot kinds
--------------

Each row r of a frame (0 <= r < R + d) is processed as a sequence of
slots. The slot kinds follow from the row and column.

==========  =====================  =======================================  ====================
Kind        Where                  Memory and window                        Output
==========  =====================  =======================================  ====================
WRITE_ONLY  r < d, x < W           pixel written, no read, no window shift  none
FULL        d <= r < R, x < W      pixel written, rows a-d and a-2d read,   (r-d, x-d) if x >= d
                                   window shifted
PAD_ROW     R <= r < R+d, x < W    no write, rows a-d and a-2d read,        (r-d, x-d) if x >= d
                                   window shifted
PAD_COLUMN  r >= d, after x = W-1  no access, window held                   (r-d, W-1-d+j)
            j = 1 .. d                                                      if >= 0
==========  =====================  =======================================  ====================

Rows r < d have no PAD_COLUMN slots and produce no outputs. A PAD_COLUMN
slot whose output column would be negative (j < d + 1 - W, at widths below
the dilation) is not issued, so a one-pixel row at d = 2 has only its
second PAD_COLUMN slot. At stride 2 a
slot produces its output only when the output row and column are both
even. Every slot kind is issued at most once per slot time, and a pixel of
a WRITE_ONLY or FULL slot is either an accepted input beat or a zero pixel
that completes a short row or a missing row (section 7).

4.2 Issue rules
---------------

A slot is issued only at the start of a slot time, and only with an output
buffer entry reserved for it when it produces an output. A slot that needs
a pixel waits for its beat. PAD_ROW and PAD_COLUMN slots and zero pixels
need no input and are issued at the slot rate.

A PAD_COLUMN slot of row r shares its slot time with the next column slot
of row r+1 (a WRITE_ONLY or FULL slot of column 0 .. d-1) when that slot's
pixel is present, so a continuous stream loses no slot at row ends. The
PAD_COLUMN slot never waits for such a beat. PAD_ROW slots do not share
slots with PAD_COLUMN slots.

4.3 Column offset at row ends
-----------------------------

A PAD_COLUMN slot does not shift the window. A shared FULL slot of the next
row shifts it. The j-th PAD_COLUMN slot of a row takes its taps at the
column offset k = j - m, where m is the number of shared slots that have
shifted the window since the row's last column. The right tap then lies
beyond the row end and is masked, and the left and middle taps are window
columns 2d - k and d - k. The next row's columns therefore stay adjacent in
the window whether or not its beats arrive during the row end, and a row's
last outputs never wait for the next row.

4.4 Frames back to back
-----------------------

A frame B that follows frame A with an unchanged configuration starts
while A still issues its PAD_COLUMN and PAD_ROW slots. B's row b has the
row index of A's padding row b, and B's rows below d are WRITE_ONLY. A
beat of B's row b is written in a slot while A is in padding row p (A's
last row's PAD_COLUMN slots count as p = -1) when b <= p, or when b = p+1
and A's slot is a PAD_COLUMN slot. A's padding slots run at the slot rate
whether or not B's beats arrive. B's row d is a FULL row: its first beats
share the PAD_COLUMN slots of A's last padding row exactly as at any row
end, and once A's last padding slot has been issued B is the current frame
and the counter continues from B's position.

Under this rule every SRAM sees at most one access in each cycle, and a
row is overwritten only after its last read. The following table gives the
three accesses of a slot in which both frames are active (indices modulo
5, N is the index of A's first padding row).

======================  ==========  ===========================  ======
Access                  Row index   Distinct from the others     Hazard
======================  ==========  ===========================  ======
A's read, kernel row 0  N + p - 2d  b - p + 2d in 2 .. 4         none
A's read, kernel row 1  N + p - d   b - p + d in 1 .. 2          none
B's write               N + b       old row read last by row     none
                                    N + b - 5 + 2d <= N + p - 1
======================  ==========  ===========================  ======

Each frame boundary costs d*d slot times in which no beat can be taken,
one at d = 1 and four at d = 2. A frame of 16 rows of 512 pixels
therefore runs at 0.9999 (d = 1) or 0.9995 (d = 2) of the slot rate.

4.5 Schedule within a frame
---------------------------

Within a frame the slot that takes column x of row a writes row slot
a mod 5 and reads slots (a-d) mod 5 and (a-2d) mod 5, all three at phase
x mod 2. At d = 1 and d = 2 these are three different SRAMs, and each SRAM
is accessed at most once per slot. The row memory asserts this in every
cycle, and the reference model checks it in every cycle of every test.

5. Pipeline and latency
=======================

5.1 Pipeline
------------

The pipeline at four lanes is given below. Edge 0 is the clock edge that
completes the input handshake of a beat.

====  =======  ===========================================================
Edge  Stage    Registers
====  =======  ===========================================================
0     ingress  input beat at the port
1     SRAM     SRAM access, address and data from the ingress register
2     win      window column (read data through the crossbar, bypass row),
               and in each lane the nine taps of half 0 selected from the
               window as it stands after this edge
3     prod     nine products, channel half 0 (taps of half 1 selected)
4     sum      sum with bias, half 0 (products of half 1)
5     rq1      product of sum and multiplier in carry-save form, with the
               rounding constant as an extra row
6     rq2      42-bit carry-propagate add and right shift, kept as nine
               bits with overflow and sign flags
7     out      zero point and saturation (from release 1.2 also the clamp),
               bytes 0 to 3 into the buffer
8     out      bytes 4 to 7 (half 1), beat complete in the output buffer
9     port     output handshake
====  =======  ===========================================================

The window registers shift only at the start of a slot, and the column
selects of a slot hold for the whole slot, so the taps of every half can
be taken from the window in the cycle before their product.

The pipeline latency L of an interior window is therefore 9 cycles at four
lanes, 8 at eight lanes (all eight bytes at edge 7) and 11 at two lanes.
It is the same at every stride and dilation. Registers of the stages from
``win`` to ``out`` carry the stage name as a prefix so that the slack of
each stage can be read from the layout. The worst setup slacks of these
stages at SS must lie within 140 ps of each other, so that a faster speed
bin needs no new stage (section 14).

5.2 Latency
-----------

Latency is counted without back-pressure on the output, from the clock
edge that completes the handshake of the beat that completes a window to
the edge that completes the handshake of its output beat. Inside the frame
that beat is the bottom-right tap, input (y+d, x+d). For a window at the
right edge (x + d > W - 1) it is the last beat of row y+d, and the output
leaves j slots later than an interior one, where j (1 to d) is its
PAD_COLUMN slot.

=====  ==========  =================  ===========
Lanes  Interior L  Right edge, d = 2  Bound
=====  ==========  =================  ===========
8      8           10                 13
4      9           13                 14
2      11          19                 16 (missed)
=====  ==========  =================  ===========

At two lanes a right-edge window at dilation 2 misses the bound, so two
lanes is not a valid choice for this engine.

The windows of the bottom padding rows (y + d > R - 1) are all complete
once the frame's last beat has arrived, and they leave one per slot after
it. No engine with one output per slot can meet a fixed bound for them, so
they are excluded from the latency bound and measured separately.

``s_axis_tready`` comes from a register. It is asserted only when the next
slot can take a beat of the kind that the engine expects, so at four lanes
a continuous stream is accepted in every other cycle. The engine expects a
beat without tuser from a frame's start until the frame is complete and
while a long row is dropped, and a tuser beat otherwise. A beat of the
expected kind is taken by the sequencer in the cycle after its handshake,
except a tuser beat accepted while a synchronized commit request waits
(section 8.1). A tuser beat that arrives while a beat without tuser is
expected waits in the input register until its frame can start (sections
7.2 and 8.1).

5.3 Output buffer
-----------------

The output buffer holds 2 x LANES beats (8 at four lanes), enough for every
slot in flight at the full rate, so reservations never limit the rate. A
slot that produces an output reserves its entry when it is issued. When the
buffer has no free entry the sequencer issues no producing slot, and
back-pressure never stalls the pipeline or overflows the buffer.

The sequencer also holds no more reservations than the pipeline needs at
the full rate (7 at four lanes, 10 at eight). After an output stall the
beats queued in the buffer therefore drain before new slots fill it again,
and the latency returns to L instead of staying at L plus the queue.

6. Throughput
=============

At stride 1 the engine takes one input beat and gives one output beat per
slot, LANES/8 beats per cycle (0.5 at four lanes). Back-to-back frames of
one configuration keep this rate up to the loss of section 4.4. At stride 2
it takes one input beat per slot and gives one output beat per four.

7. Frames and stream errors
===========================

7.1 Normal frames
-----------------

A frame starts with a beat that has ``s_axis_tuser`` set. Each row ends
with a beat that has ``s_axis_tlast`` set. The engine counts columns and
rows against the programmed geometry, and the programmed geometry governs.

7.2 Error cases
---------------

Each case below sets a sticky bit in the STATUS register.

===========  ==================================  ======================================
Bit          Case                                Action
===========  ==================================  ======================================
SHORT_ROW    tlast on a beat before column W-1   row completed with zero pixels
LONG_ROW     beat at column W-1 without tlast    that beat is kept, later beats dropped
                                                 up to and including the next tlast
SHORT_FRAME  tuser beat before the frame's last  current row and missing rows completed
             row is complete                     with zero pixels, the beat starts the
                                                 new frame
STRAY_BEAT   beat without tuser between frames   beat dropped
===========  ==================================  ======================================

A frame is complete once its last row's last column is taken. Zero pixels
are issued at the slot rate without input. While they complete a short row,
``s_axis_tready`` is low and the next beat waits at the port. The tuser
beat that ends a frame early has been accepted at the port. It waits in the
input register, with ``s_axis_tready`` low, until the completion is done,
and its frame is in progress from its acceptance (section 8.1). Its
SHORT_FRAME event is recorded at once, and its own row events when it is
taken.

Beats that a long row drops are taken at the slot rate. Stray beats are
taken at the slot rate while the engine could take a frame's first beat,
and wait at the port otherwise.

7.3 Priorities
--------------

A tuser beat always wins. It ends a long row's dropping, completes an
unfinished frame and starts the new frame, and is never dropped as an extra
beat. When cases meet on one beat the bits are set as follows.

=============================================  =====================================
Beat                                           Bits set
=============================================  =====================================
tuser in a frame, mid-row                      SHORT_FRAME only
tuser while dropping a long row, frame done    none (LONG_ROW was set before)
tuser while dropping a long row, rows missing  SHORT_FRAME
tuser and tlast, W > 1                         SHORT_ROW (new frame's row 0), and
                                               SHORT_FRAME if the old frame was open
beat at column W-1 without tlast, last row     LONG_ROW; extra beats up to tlast are
                                               dropped as part of the long row, not
                                               as stray beats
beat without tuser after a long row's tlast,   STRAY_BEAT
frame complete
=============================================  =====================================

8. Configuration
================

8.1 Staging and commit
----------------------

Ring writes go to staging registers in the ring clock domain. Writing 1 to
COMMIT raises a request level, which crosses into the core domain through
a two-flop synchronizer. The core copies every staging bit into the active
registers in one cycle when no frame is in progress and the previous frame
has passed the requantizer, and raises an acknowledge. The acknowledge
crosses back and clears the request. The core drops the acknowledge when
it sees the request low (a four-phase handshake). A commit is pending from
the COMMIT write until the ring sees the acknowledge low again.

A frame is in progress from the acceptance of its tuser beat until its last
slot has been issued. Its settings follow from the core edge that completes
the handshake of its tuser beat, compared with the rise of the synchronized
request, which is the edge at which the commit request rises at the output
of the core's synchronizer. The rule holds also for a tuser beat that waits
in the input register after its handshake (section 5.2), and it is given in
the following table.

===========================  =================================================
Handshake of the tuser beat  Frame and commit
===========================  =================================================
at or before the rise        the frame runs with the settings active at the
                             handshake. The commit is applied after the
                             frame's end, once its last slot has been issued
                             and has passed the requantizer
after the rise               the beat waits in the input register until the
                             copy, and the frame runs with the new settings
===========================  =================================================

``s_axis_tready`` is decided a cycle ahead. Between frames, unless a long
row is being dropped, it is low for a tuser beat from the edge after the
rise until the copy has been made, so there a frame that follows a commit
is accepted at most one cycle before the copy.

At the rated clocks (section 9.1) the core answers each edge of the request
within one ring cycle, even when its synchronizer resolves late, so a
commit that the core can copy at once is pending for five ring cycles after
the engine answered the COMMIT write, and every COMMIT read that the engine
answers six or more ring cycles after that answer returns 0.

While a commit is pending, ring writes to staging registers and to COMMIT
are refused and answered with an error packet, and the registers keep
their values. Reads are always answered.

8.2 Configuration state after reset
-----------------------------------

After a core reset the engine holds no active configuration
(STATUS.CONFIG_VALID is 0) and accepts no beat (``s_axis_tready`` low)
until a commit has been applied. Staging registers have no reset, so their
content is undefined after power-up and unchanged by either reset. From
release 1.2 ACTIVATION is the one exception, which a ring reset returns to
its defaults (section 15.3).

9. Clocks, resets and crossings
===============================

9.1 Clocks
----------

``core_clk`` runs at 943 ps in functional mode, or at 833 ps in the
overdrive bin (section 14), and ``ring_clk`` at 10 ns, asynchronous to
``core_clk``. In scan test both run at 10 ns from one test
clock (section 10.2). Setup uncertainty is 28 ps and hold uncertainty 8 ps
on both clocks, with 5% on-chip variation on cells and nets.

9.2 Resets
----------

``core_rst_n`` and ``ring_rst_n`` are active low. Each is asserted
asynchronously and released synchronously by reset synchronizers of two
asynchronous flops, which ``scan_mode`` bypasses. Every other flop uses a
synchronous reset, taken from its domain's synchronizer through one more
plain flop, so that it asserts and releases on a clock edge and no flop
samples an asynchronous edge. ``s_axis_tready``, ``m_axis_tvalid`` and
``ring_out_valid`` are each ANDed after their register with a synchronized
reset of their own, which asserts asynchronously, so that no port
completes a transfer while the logic behind it is in reset, even with the
clock stopped. The flops behind a port therefore enter reset up to two
clock edges after the port has closed.

The effect of each reset alone is as follows.

=====  ===============================================================
Reset  Effect
=====  ===============================================================
core   Clears the sequencer, ingress, pipeline, output buffer, active
       configuration valid flag, acknowledge and sticky status bits.
       Holds ``s_axis_tready`` and ``m_axis_tvalid`` low. A beat in
       flight is lost, and the output stream may end mid-frame. A
       commit that the core has not yet copied survives and is applied
       once the reset ends. A commit that the core had already copied
       is lost: the ring may still see the old acknowledge and clear
       its request. Software therefore checks STATUS.CONFIG_VALID once
       no commit is pending and commits again if it is 0.
ring   Drops the packet in the ring stage and holds ``ring_out_valid``
       low. Clears a pending commit that the core has not taken and a
       status clear in progress. The core may still take a commit
       whose request it sampled in the two core cycles before the ring
       reset reached it. Staging registers keep their values.
       From release 1.2 staging ACTIVATION is the exception. It returns
       to its defaults, at least one ring period after the commit
       request fell, while every other staging register keeps its value
       and the active configuration is unchanged. A host must therefore
       write 0x2D again after a ring reset before it commits, or the
       commit applies the defaults (section 15.3). From release 1.3
       the ring reset also sets STATUS bit 10 (section 17.2).
=====  ===============================================================

A commit that survives a core reset is applied at a fixed time. When the
commit request is already high in the ring domain while ``core_rst_n`` is
low, the core copies the configuration, and ``s_axis_tready`` rises at the
eighth rising edge of ``core_clk`` after the rising edge of ``core_rst_n``
and at no other edge. The count holds with a beat waiting on the input
stream, so the first beat of a frame offered at the release is taken
then.

9.3 Crossings
-------------

The following signals cross between the domains.

====================  ==========  ================================  ===============
Signal                Direction   Scheme                            Bound
====================  ==========  ================================  ===============
commit request        ring->core  two-flop synchronizer             one core period
status clear request  ring->core  two-flop synchronizer             one core period
staging registers     ring->core  held stable while the request is  one core period
                                  high, copied by the core
commit acknowledge    core->ring  two-flop synchronizer             one core period
status clear echo     core->ring  two-flop synchronizer             one core period
status bits           core->ring  two-flop synchronizer per bit     one core period
                                  (independent sticky levels)
====================  ==========  ================================  ===============

Every crossing path is bounded by ``set_max_delay -ignore_clock_latency``
of one functional core period of the speed bin, in scan shift too, with
its hold check removed. No clock groups or full
false paths are used.

Both stages of every synchronizer are reset to 0 by the reset of the
domain that receives the level. A ring reset therefore clears the ring's
copies of the sticky bits, CONFIG_VALID and the acknowledge, and STATUS
reads the sticky bits and CONFIG_VALID as 0 until the synchronizers have
refilled (interface description, section 2.2).

The status clear is a four-phase handshake of its own. A STATUS write
raises the clear request, the core clears the sticky bits on the
synchronized rising edge and echoes the request, and the ring drops the
request on the echo. A STATUS write while a clear is in progress is
answered normally and has no further effect on the sticky bits. At the
rated clocks a status bit may therefore read its old value for up to four
ring cycles after the write. From release 1.3 every answered STATUS write
also clears bit 10, whether or not a clear is in progress (section 17.2).

10. Test
========

The design is fully scanned with 18 chains shifted at 100 MHz with
``scan_en`` high and ``scan_mode`` high. Flops are replaced by the kit's
scan flop ``SDFHx1_ASAP7_75t_R`` after the floorplan and stitched by
location after the first global placement. The five reset synchronizers
have asynchronous flops and are not scanned. Clock gates are the kit's
``ICGx1_ASAP7_75t_R`` behind the ``clock_gate`` wrapper, with their test
enable on ``scan_en``. In RTL the scan outputs are tied low and the scan
inputs are unused until the chains are stitched.

10.1 Chains
-----------

The scan flops of both domains are taken as one sequence, ``core_clk``
first, and cut into 18 chains of equal length, so that no chain is more
than 10% longer than another. The chain that holds the last ``core_clk``
flops and the first ``ring_clk`` flops passes between the domains through
a lockup latch. Each domain is ordered along x so that the two meet near
the west end, where the latch is placed. No chain ends on a
synchronizer's first stage.

The following table gives the chains of release 1.1 at four lanes (4,566
``core_clk`` and 1,040 ``ring_clk`` flops). Release 1.2 added the flops of
section 15.4 to these chains. Release 1.3 is stitched anew from its own
placement, with the clamp's flops, the flop of STATUS bit 10 and the spare
flops (section 17.5), under the same rules.

=========  =================  ==================  ===============================
Chains     ``scan_in`` clock  ``scan_out`` clock  Flops a chain
=========  =================  ==================  ===============================
0 to 13    ``core_clk``       ``core_clk``        311 or 312
14         ``core_clk``       ``ring_clk``        311 (206 ``core_clk``, then
                                                  105 ``ring_clk``)
15 to 17   ``ring_clk``       ``ring_clk``        311 or 312
=========  =================  ==================  ===============================

The lockup latch of chain 14 (``scan_lockup_14_1``, a
``DLLx1_ASAP7_75t_R``) is clocked by the clock of the last ``core_clk``
flop before it and is open while that clock is low. A bit launched at a
rising edge passes the latch at the falling edge and is taken by the first
``ring_clk`` flop at the next rising edge, so the latch adds no shift
cycle and the crossing has half a period of hold margin. The latch is the
only latch in the design.

10.2 Scan timing
----------------

In scan test both clock ports are driven from one test clock of 10 ns.
``core_clk`` and ``ring_clk`` then have the same waveform and are timed
together, which covers the lockup crossing like any other path.
``scan_mode`` is held high by case analysis. ``scan_en`` is left free and
timed as an input against the test clock with the mode's port budget of 0
to 4.5 ns, so the shift paths, the capture paths and the ``scan_en`` tree
to every scan flop's SE pin and every clock gate's test enable are all
timed at 100 MHz.

The crossings of section 9.3 keep their bound of one core period without
a hold check in scan test as well. A capture across them depends on the
skew between two separate clock trees, so test patterns must take the
first synchronizer stages and the active configuration as unknown after a
capture.

In functional mode ``scan_en`` and ``scan_mode`` are held low. The lockup
latch then feeds only a scan input that is not selected, and its path into
``ring_clk`` is bounded like the crossings of section 9.3.

10.3 Threshold voltage of the scan flops
----------------------------------------

Synthesis maps the logic to LVT and SLVT cells, but the scan flop master
is the RVT cell. Timing repair swaps a scan flop to its LVT or SLVT version
where a setup path misses its margin, and the routed engine of run 007
holds 3,623 RVT, 1,573 LVT and 410 SLVT scan flops.

The following table gives the kit's figures for the three versions of
``SDFHx1`` at 20 ps clock and data slew and 1.44 fF load, in ps.

===================  =====  =====  =====
Figure               RVT    LVT    SLVT
===================  =====  =====  =====
Clock to QN, SS      85.6   63.1   51.2
Setup of D, SS       36.1   24.1   20.7
Setup of SI, SS      28.1   19.3   17.0
Clock to QN, FF      42.2   34.3   29.6
Hold of D, FF        1.3    5.6    6.9
Hold of SI, FF       7.0    6.7    7.9
===================  =====  =====  =====

Between two LVT flops a path gains 34.5 ps of setup at SS, but loses
12.2 ps of hold at FF through D and 7.6 ps through SI. Most scan hops join
one flop's QN straight to the next flop's SI, so their hold rests on the
clock to QN and the clock skew alone. Of the 4,455 such hops in run 007,
the worst has 9.0 ps of hold slack at FF and 1,005 have less than 17.6 ps,
which an LVT master would take under the 10 ps that hold repair keeps.
Paths into D have at least 19.0 ps, and only 19 of them lie under 22.2 ps.

The following table gives the hold buffers that repair inserted in run 007,
by the pin that each chain of buffers drives.

===============  =======
Pin driven       Buffers
===============  =======
Scan input, SI   1,141
Data input, D    248
SRAM input       66
Other logic      25
Total            1,480
===============  =======

An LVT master would need hold buffers on about 1,000 more scan hops, while
run 007 meets setup at SS with 56.0 ps to spare and repair already takes
the faster flop where a path needs it. The master therefore stays RVT.

11. Floorplan and clocking
==========================

11.1 Outline
------------

The outline is four times as wide as it is tall. The core area is the
synthesized area of cells and macros divided by the starting utilization
of 54%, so the core height is the square root of a quarter of that area
and the width four times the height, both rounded up to the row and track
grid. The outline is fixed at RTL freeze (section 13), and the layout
takes it from its settings, so later netlists keep it. The floorplan check
holds the core to that outline, and the utilization of a later netlist in
it to within one point of 54%.

The following table gives the derivation at freeze.

================================  =====================================
Quantity                          Value
================================  =====================================
Cells, synthesized                3,879 um2
SRAMs (10 x 16.72 x 42.0 um)      7,022 um2
Sum at 54%                        20,187 um2
Core height, sqrt(20,187 / 4)     71.04 um, rounded up to 264 rows of
                                  0.27 um: 71.28 um
Core width, 4 x 71.28             285.12 um (a multiple of the 0.054 um
                                  site)
Core area, utilization            20,323 um2, 53.6%
Die, 1.08 um margin on each side  287.28 x 73.44 um, 21,098 um2
================================  =====================================

11.2 Placement of units
-----------------------

The ten SRAMs form a band along the north edge as five facing pairs, one
pair per row slot. The even phase is mirrored so that its pins face the odd
phase across a shared channel of about 10 um, which holds the SRAM request
and hold-buffer cells. Every wire between a channel and the south band
passes its mouth, so the placer keeps logic out of the lowest eight rows
(2.16 um) of each channel, and the vertical layers M3, M5 and M7 keep
back 15% of their tracks for the detailed router. The input pins and the ingress sit at the centre of
the north edge, and the pairs spread east and west of them. The crossbar
and window registers are sliced by lane and placed with their lanes. The
lanes fill the south band side by side, and the output buffer and the
output pins sit at the centre of the south edge. The ring node, the staging
registers and the clock, reset and scan entry sit at the west end, with
all their pins on the west edge.

As built, the SRAM pairs, the input pins and the lanes in the south band
follow this plan, and the placer chooses the lane order, which is 3, 0, 2,
1 from west to east in run 012 as in run 009. Only the ring's
port registers and reset synchronizer are held at the west end. The
staging registers sit with the active configuration among the lanes,
because the 979 staging bits are copied into active registers that drive
every lane, and holding them at the west end added 56% of wire length and
overflowed global routing. The requantizers and the output buffer are
left where the placer puts them, near the east end, and the output port
registers reach the south-centre pins over about 130 um, within the
output budget.

The plan's data flow was tried at placement and global routing (run 008).
The placer closes a region to every cell outside it, so a unit is held to
its box with the gates that feed its registers alone. The following table
compares the trials with the free placement of the same flow.

===========================  ===========  ==============  ================
Figure                       Free         Output buffer   Lanes, requanti-
                                          at centre       zers and buffer
                                                          along data flow
===========================  ===========  ==============  ================
Placed setup slack, SS       -28.2 ps     -35.1 ps        -21.2 ps
Stage spread after the tree  51.6 ps      69.6 ps         74.0 ps
Global route wire length     366,693 um   390,884 um      478,517 um
Edges overflowing            0            10              6
Die beyond routable fill     0.9%         2.6%            14.0%
===========================  ===========  ==============  ================

Holding the units along the data flow costs little timing, but every
other cell must then fit into the strips left between the boxes and the
SRAM band, and the crossbar and configuration wires that reach all four
lanes run around the boxes. Global routing then overflows, so the plan's
data flow is not adopted. The figure of 562 ps quoted for the output
buffer at the south centre in earlier versions of this document came from
a flow before routability-driven placement and is not reproduced: held
alone at the centre, the buffer costs 7 ps at placement, where the worst
path stays in a lane's first requantizer stage, and 10 overflowing edges.

11.3 Power
----------

Signals route on M1 to M7. The power grid uses M1 and M2 rails, M5 and M6
straps, M5 straps over each SRAM crossing its M4 supply pins, and M8 and
M9 straps that carry power across the block and form its supply pins.
Static IR drop is held under 2% per rail with 1.5 mW per SRAM, or 1.7 mW
in the overdrive bin. SLVT cells
are at most 25% of all cells.

12. Sizing
==========

The lane count follows from trial synthesis: four lanes as planned, two if
trial synthesis runs high (two lanes are excluded by section 5.2), eight
if it lands under half of the estimate of about 50,000 placed cells.
Trial synthesis of the four-lane engine gave 26,146 cells (run 001),
above half of the estimate, so ``LANES`` is 4. The routed engine has
31,056 placed cells (run 012).

13. RTL freeze
==============

The RTL is frozen at the commit that holds this section, with four lanes,
and the outline of section 11.1 is fixed with it. A later change of the
RTL needs a reason from a report, a review or a failing test, and is
recorded with that reason in runs/.

14. Overdrive bin
=================

14.1 Targets
------------

A later bin of the NPU raises the core clock without repipelining, which
is why section 5.1 holds every stage's setup slack within 140 ps of the
others. The overdrive bin is that clock, 833 ps (1.20 GHz) at SS, met by
the same layout, netlist and RTL as the base bin. The two bins differ only
in the figures of the following table. Everything else is common to both:
four lanes, the latency in cycles, the stride-1 rate in beats per cycle,
the stage spread, the Vt mix, the IR drop limit, the outline, the pins,
the SRAMs and the scan chains.

=======================================  ============  ==============
Figure                                   Base bin      Overdrive bin
=======================================  ============  ==============
Core clock at SS, 0.63 V, 100 C          943 ps        833 ps
Bound of every crossing and reset path   943 ps        833 ps
Power of each SRAM, for power and IR     1.5 mW        1.7 mW
Worst hold slack, any mode and corner    >= 0          >= 6 ps
Sign-off configuration                   dwc_engine    dwc_engine_od
=======================================  ============  ==============

The port budgets stay in ps as in the base bin (integration notes, section
4): 425 ps for the stream inputs, 380 ps for the stream outputs and 4.5 ns
each way on the ring. They are set by the top's registers and wires, which
do not get faster with the engine's clock, so the stream paths inside the
engine lose the full 110 ps. The SRAM power is scaled with the clock (1.5
mW x 943 / 833). The hold goal of 6 ps is the largest loss of a block's
internal hold that flat timing at a top has shown, and the die of both
bins must keep it, because the top may time the engine flat (integration
notes, section 10). Latency stays 13 cycles, 10.8 ns at 833 ps, against
the bound of 14 cycles.

14.2 Constraints
----------------

Both modes' constraints read the core period from ``CORE_PERIOD_PS``, and
every crossing and reset bound follows it, in scan shift as well. The
sign-off configuration of each bin sets the variable for both modes, and
its testbench workload for power runs ``core_clk`` at the bin's period.
Scan shift keeps its 10 ns test clock in both bins.

14.3 Implementation
-------------------

Synthesis keeps the base bin's period, so that the netlist and its
starting utilization stay those that fixed the outline (section 13). The
layout is repaired at 833 ps from global placement on, which meets the
base bin with the same margin plus 110 ps. The following settings differ
from the release that met only the base bin.

===================================  =============  ======================  =================
Setting                              Base bin only  Both bins               Reason
===================================  =============  ======================  =================
Repair period of the layout          943 ps         833 ps                  the faster bin
Shorter period of the middle stages  60 ps          0                       SLVT share (14.4)
Hold repair on the routed wires      none           shift, then functional  hold goal (14.4)
===================================  =============  ======================  =================

The middle stages are ``prod``, ``sum``, ``rq1`` and ``rq2``.

14.4 Results and reasons
------------------------

Run 011 timed the release 1.0 layout at 833 ps. No pipeline stage
failed. The 31 failing endpoints were the sequencer's SRAM selects, the
reservation count behind ``m_axis_tready`` and the ingress head register
behind ``s_axis_tvalid``, all single-cycle paths that the repair had left
at 943 ps less its 30 ps margin. Repairing the layout at 833 ps closed
them without a change of the RTL.

Repaired at 833 ps, the 60 ps shorter period of the middle stages took
the SLVT share to 30%, and so did 30 ps, against the limit of 25%. With
no shorter period the share is 21.3% and the stage spread 96.9 ps, which
the window and output stages set with their own spare slack (run 012).

The repair before routing works on estimated wires, and the extraction
of the routed design put a few ends, most of them scan inputs behind a
port, 3 to 9 ps under its 10 ps margin. The routed design is therefore
repaired for hold on its own extraction, first in scan shift, where
``scan_en`` reaches the SRAM enables, then in functional mode. Only the
ends under the margin get cells, because the shift repair cannot see what
a cell costs a functional path.

The following table gives the sign-off figures of both bins on the one
layout of run 012.

==================================  ========================  =======================
Figure                              Base bin, 943 ps          Overdrive bin, 833 ps
==================================  ========================  =======================
Setup slack, SS / TT / FF (ps)      +156.7 / +260.1 / +316.6  +46.7 / +150.1 / +206.6
Hold slack, SS / TT / FF (ps)       +18.6 / +14.9 / +9.7      +18.6 / +14.9 / +9.7
Stage spread, flow extraction (ps)  96.9                      96.9
Stage spread, sign-off RC (ps)      104.6                     104.6
Power, sustained workload at TT     63.5 mW                   72.0 mW
Static IR drop, worst rail          0.76% (5.34 mV)           0.86% (6.02 mV)
SLVT share, placed cells            21.3%, 31,056             21.3%, 31,056
==================================  ========================  =======================

15. Output activation clamp (release 1.2)
=========================================

Release 1.2 clamps every result to an engine-wide range after the
saturation, so that the NPU can fuse the activation of a depthwise layer
(ReLU, ReLU6 and their quantized forms) into the convolution. Sections 1 to
14 describe release 1.1 and hold for release 1.2 as well, except where a
passage marked as from release 1.2 says otherwise. Release 1.2 was made as
an ECO on the layout of release 1.1. From release 1.3 the clamp is part of
the sources and is synthesized with the rest of the engine (section 17).

15.1 Function
-------------

From release 1.2 each result of section 2.1 is::

    result = min(max(saturate(scaled + Z, -128, 127), ACT_MIN), ACT_MAX)

where ACT_MIN and ACT_MAX are the signed INT8 fields of the ACTIVATION
register, common to all channels. The clamp applies to every output pixel,
including those of padding rows and columns and of rows completed with
zero pixels. When ACT_MIN is above ACT_MAX, every result is ACT_MAX. The
defaults, ACT_MIN = -128 and ACT_MAX = 127, leave every saturated value as
it is, so the engine then gives the results of release 1.1 bit for bit. No
status bit records a clamp, and a result at a bound does not show whether
it was saturated or clamped.

15.2 Register
-------------

ACTIVATION is a staging register at ring address 0x2D (interface
description, section 2.3). The following table gives its fields.

=======  =======  ========  =======  ===============================
Bits     Field    Type      Default  Function
=======  =======  ========  =======  ===============================
7..0     ACT_MIN  signed 8  -128     lower bound of every result
15..8    ACT_MAX  signed 8  127      upper bound of every result
31..16   -        -         0        read as 0, writes ignored
=======  =======  ========  =======  ===============================

At its defaults the register reads 0x0000_7F80. It follows the rules of
every staging register (section 8.1). A write while a commit is pending is
refused with ERROR, a commit copies the register into the active
configuration, and the copy takes effect at the next frame start, so a
frame always runs with one pair of bounds. The unused bits of MODE keep no
function, because a host written for release 1.1 may write anything there.

IDENT's revision byte (bits 15..8) is 0x02 in release 1.2, so IDENT
reads 0xDC33_0204 at four lanes. No other address, field, packet or error
rule changes. Release 1.3 sets the revision to 0x03 (section 17.1).

15.3 Defaults and resets
------------------------

The staging registers of release 1.1 are undefined after power-up, and a
host writes them all before its first commit. A host written for release
1.1 never writes 0x2D, so ACTIVATION needs a defined value that leaves the
results unchanged. The ring reset therefore loads the defaults into
staging ACTIVATION, and into no other staging register.

The load must not change a staging bit while the core can still copy it
(section 9.3), and the core may take a commit whose request it sampled in
the two core cycles before the ring reset reached it (section 9.2). The
defaults are therefore loaded only in a ring reset cycle in which the
commit request was already low at the previous ring edge, so the load
lands at least one ring period (10 ns) after the request fell. The
internal ring reset lasts at least two ring cycles, because its
synchronizer releases on the second edge, so the defaults are always
loaded, and the first read of 0x2D that the engine answers after a ring
reset returns 0x0000_7F80. With ``scan_mode`` high the synchronizer is
bypassed, and the defaults are loaded only when ``ring_rst_n`` is low at
two rising ring edges, or at one if the commit request was already low.

A core reset leaves staging ACTIVATION unchanged. The active copy behaves
as the rest of the active configuration. A core reset leaves it in place
but not valid, and only a commit replaces it. A ring reset does not touch
the active copy either, so frames keep the bounds of the last commit. The
following table gives both copies after each event.

====================================  ======================  ========================
Event                                 Staging ACTIVATION      Active ACTIVATION
====================================  ======================  ========================
power-up                              undefined               undefined
ring reset, no commit pending         0x0000_7F80             unchanged
ring reset while a commit is pending  0x0000_7F80, at least   the written value if the
                                      one ring period after   core still takes the
                                      the request fell        commit, else unchanged
core reset                            unchanged               unchanged, unused until
                                                              the next commit
write to 0x2D, no commit pending      bits 15..0 written      unchanged
commit applied                        unchanged               the staging value
====================================  ======================  ========================

A ring reset therefore returns ACTIVATION to its defaults while every other
staging register keeps its value. A host must write 0x2D again after a ring
reset before it commits, or the commit applies the defaults and the layer
runs unclamped (reset table of section 9.2, integration notes, section 11).

15.4 Clocks and scan
--------------------

The 16 staging ACTIVATION flops are ``ring_clk`` flops. Like every other
staging word they sit behind a word clock gate of their own on
``ring_clk``, which a write to 0x2D and the default load open. The active
copy is clocked by ``core_clk`` under the existing clock gate of the active
configuration, which the commit opens. Its path from the staging flops is
one more staging crossing of section 9.3, held stable and bounded like the
others. The 28 flops of the clamp limits (section 15.5) are ``core_clk``
flops on the ungated tree.

The new ``ring_clk`` flops join scan chains among ``ring_clk`` flops, and
the new ``core_clk`` flops among ``core_clk`` flops, so the lockup latch of
chain 14 stays the only place where a chain passes between the domains. No
chain is more than 10% longer than another.

15.5 Pipeline
-------------

The clamp joins the ``out`` stage (edges 7 and 8 at four lanes), and its
result goes into the output buffer as before. Because both bounds lie
within INT8, clamping the unsaturated value to them gives the same result
as saturating first and clamping after, so the saturation becomes part of
the clamp. Each requantizer compares its nine-bit value before the zero
point with two limits, the lower and upper bound less the zero point, and
the compares run beside the zero point's add instead of after it. The
result is the upper bound where the value lies above the upper limit, the
floor value where it lies below the lower limit, and the sum of the value
and the zero point otherwise. The floor value is the upper bound where
ACT_MIN lies above ACT_MAX and ACT_MIN otherwise. A value that overflowed
nine bits lies beyond one of the limits by its sign.

The following table gives the registers that hold the clamp's operands.

=======================  ====  ==========  =====================================
Register                 Bits  Clock       Loaded
=======================  ====  ==========  =====================================
``active_activation``    16    gated       by the commit, as the other active
                                           registers
``active_lower_limit``   10    free        ACT_MIN less the zero point, every
                                           cycle
``active_upper_limit``   10    free        ACT_MAX less the zero point, every
                                           cycle
``active_floor``         8     free        the floor value, every cycle
=======================  ====  ==========  =====================================

The limit registers follow the active registers one cycle late. A new
configuration is copied only between frames, after the previous frame has
passed the requantizers, and the first result of the next frame reaches
the clamp at least nine cycles after its first beat, so the limits are
always settled when a result is clamped. No timing exception is needed for
them, and no adder of configuration bits lies on the ``out`` stage's
paths. No ``ring_clk`` flop reaches the pipeline, and no logic moves
across a register.

The latency in cycles (section 5.2), the rate (section 6) and every port
are unchanged, because the NPU aligns its skip stream by the fixed
latency. The worst SS setup slacks of the stages from ``win`` to ``out``,
the ``out`` stage with the clamp included, must still lie within 140 ps of
each other in both speed bins (section 5.1).

15.6 Implementation
-------------------

Release 1.2 was made as an ECO. The RTL, testbench, reference model,
replay cases and flow scripts of release 1.1 stayed as they were, so that
make still rebuilt the database of release 1.1. The changes of release 1.2
were patches in ``eco/`` (RTL, reference model, testbench and replay
cases, applied in that order), which make applied to a copy of the
sources, and the layout of release 1.2 was a scripted stage on the routed
database of release 1.1 (section 16). From release 1.3 these patches are
applied in the sources themselves, and ``eco/`` and the ECO's make rules
and sign-off configurations are gone. Release 1.2 is rebuilt from its
release commit.

16. Layout of release 1.2
=========================

The layout of release 1.2 is the routed database of release 1.1 changed by
a scripted ECO (``make eco-layout`` and the scripts in
``flow/function_eco`` of release 1.2's commit, both removed from release
1.3 on). Every cell of release 1.1 that the patch leaves in use keeps its
master, place and wires, and the ports, pins and outline are unchanged,
which the sign-off's frozen check held against the routed DEF of release
1.1. Release 1.3 does not build on this layout (section 17.7).

16.1 Stages
-----------

Each stage wrote its database under build/eco/layout. The following table
gives the stages in order.

=========  =========================================================================
Stage      Work
=========  =========================================================================
scan_map   Traces every scan input of the start database to its source and notes
           each flop's clock domain and place
cones      Takes the input cones of the changed registers (the output buffer's
           data registers and the ring's packet registers) and of every new
           register and clock gate from the synthesized patched netlist
target     Cuts those cones into the routed netlist of release 1.1; new flops
           become scan flops, each joining the chain of its own domain after the
           nearest flop, at most 16 to a chain, on a scan enable leaf with room
update     The layout takes on that netlist; new cells are placed next to their
           pins with every start cell locked; new clock pins hang on the leaf of
           the nearest register behind the same gate; the new word gate drives
           its registers through a leaf buffer of the tree's kind
repair     Slew, capacitance and setup repair at 833 ps on the ECO's own cells
           and nets, start cells kept and locked, at global routing
route      Detailed routing of the nets without wires, and fill
eco_shift  Hold repair of the routed layout in scan shift, ends under the margin
eco        Setup and hold repair of the routed layout in functional mode
final      The release's final stage: DEF, netlist, abstract, parasitics, reports
=========  =========================================================================

16.2 Changes
------------

The ECO of run 016 added 620 cells, removed 62 and moved none, and 1,076
nets were routed anew. The new cells are the 60 scan flops and the word
gate with its leaf buffer, the gates of the new cones and the buffers and
hold cells of the repairs. The removed cells are the gates of the old
saturation and read cones that drive nothing any more. The chains hold 311
to 328 flops (5.5% apart). The bounds on these figures were set in the
sign-off configurations from the netlist update's own figures (411 cells
brought, 62 retired, 590 nets changed).

17. Production respin (release 1.3)
===================================

Release 1.3 is a new layout of release 1.2's function, built from
synthesis on with the clamp in the sources. It records ring resets in a
status bit and carries a new revision in IDENT. Its layout can take a
late fix in metal alone, because the revision is driven by tie cells and
groups of spare cells stand across the standard-cell area. Sections 1 to
16 hold for release 1.3 except where this section says otherwise.

17.1 Function
-------------

Release 1.3 computes the results of release 1.2, the clamp of section 15
included, from the same registers, packets and error rules. Two things
change on the ring. STATUS gains bit 10, RING_RESET, which shows that the
ring was reset since the host last wrote STATUS (section 17.2). IDENT's
revision byte (bits 15..8) becomes 0x03, so IDENT reads 0xDC33_0304 at four
lanes. All other addresses, fields, defaults and rules are those of
release 1.2. A host of release 1.2 therefore gets the results of release
1.2, and sees bit 10 in its STATUS reads and the new revision in IDENT
(interface description, section 2.6).

17.2 Ring reset flag
--------------------

RING_RESET is held by one ``ring_clk`` flop in the ring node
(``ring_reset_flag``). The following table gives the new bit of STATUS.

===  ==========  ======  =============================  =====================================
Bit  Field       Access  Set by                         Cleared by
===  ==========  ======  =============================  =====================================
10   RING_RESET  R       the internal reset of the      any STATUS write that is answered,
                         ring domain                    whatever its data
===  ==========  ======  =============================  =====================================

The flop is set at every ring edge at which the ring domain's internal
reset is asserted. Writes are not carried out in that reset, so the bit
reads 1 from the first answered cycle after every ring reset until the
host writes STATUS. In functional mode every assertion of ``ring_rst_n``,
however short, holds the internal reset over at least two ring edges, so
no ring reset is missed. With ``scan_mode`` high the bit is set at each
rising ring edge at which ``ring_rst_n`` is low.

The following table gives the bit after each event.

=======================================  =================================================
Event                                    Bit 10 after it
=======================================  =================================================
ring reset                               1, from the first answered cycle
STATUS write, no clear running           0, and a clear of bits 3..0 starts (section 9.3)
STATUS write while a clear of bits 3..0  0, and bits 3..0 see no further effect
is running
core reset                               unchanged
any other read or write                  unchanged
=======================================  =================================================

The bit lives in the ring domain alone, so it adds no crossing to section
9.3, and its flop joins a ``ring_clk`` scan chain. After a ring reset,
bits 8 and 3..0 read 0 until their synchronizers have refilled, while bit
10 reads 1 (interface description, section 2.2).

17.3 Host sequence
------------------

A ring reset returns staging ACTIVATION to its defaults (section 15.3), and
no other register shows that it happened. A host finds it by clearing and
reading bit 10 at the following points of each layer.

1. Before its first staging write of the layer, the host writes STATUS,
   which clears bit 10 and the sticky bits.
2. The host writes the layer's staging registers, 0x2D included where the
   layer needs a clamp, and writes COMMIT.
3. Once the commit has been taken (COMMIT reads 0) and before the frame
   that uses it starts, the host reads STATUS.
4. If bit 10 is 1, ACTIVATION may hold its defaults. The host writes
   STATUS, writes 0x2D again, commits again and returns to step 3.

A ring reset before step 1 needs no action, because the host writes 0x2D
after it. Any ring reset after step 1 sets the bit, whether it came before
the write of 0x2D, between that write and the commit, or while the commit
was pending. A ring reset that cancels a pending commit also leaves COMMIT
reading 0 with nothing applied, and bit 10 covers that case as well. The
clear must come before the first staging write and not just before the
commit, because a clear after the write of 0x2D would erase the record of
a ring reset between the two (design review, finding P1).

A host that starts the frame before step 3 learns of lost bounds one frame
late. That frame runs with what the engine holds, which after a ring reset
is either the default bounds or, where the reset cancelled the commit, the
previous configuration, and the second commit takes effect at the frame
after it.

17.4 Revision ties
------------------

Each of the eight revision bits of IDENT is driven by a tie cell of its
own (module ``revision_tie``), a ``TIEHIx1_ASAP7_75t_R`` for a 1 and a
``TIELOx1_ASAP7_75t_R`` for a 0. Beside each such tie stands a tie of the
other polarity whose output is left open. Synthesis and the layout keep
all sixteen ties as they are, and the ties are placed at the read logic of
IDENT. A revision change then moves each changed bit's connection from its
tie to the partner beside it, which changes only metal and vias. The
following table gives the ties of release 1.3.

==========  =====  ===============  ===============
IDENT bits  Value  Tie in use       Open partner
==========  =====  ===============  ===============
9..8        1      ``TIEHIx1``      ``TIELOx1``
15..10      0      ``TIELOx1``      ``TIEHIx1``
==========  =====  ===============  ===============

17.5 Spare cells
----------------

Spare cells let a late fix be made in metal. They stand in groups, and
each group holds two scan flops, simple gates, inverters and a buffer for
late fixes, and a tie cell through which their inputs are tied. The mix
of a group and the number of groups are set by synthesizing three small
fixes of the kinds that the design reviews produced, among them the
status bit that finding C1 set aside, so that each fix finds the cells it
needs in the groups within 30 um of its loads.

The three fixes are the RING_RESET bit of STATUS on ``ring_clk``, a sticky
flag for an ``s_axis_tvalid`` that falls before its beat is taken, on
``core_clk``, and a one-cycle hold of ``s_axis_tready`` after the port
reset releases, also on ``core_clk``. Each changed module was synthesized
alone before and after its fix with the project's synthesis settings, and
the difference in cell usage was counted (``make spare-mix``, fixes in
tests/spare_fixes/). Together they add 4 flops and 12 gates. A fix must
fit in the two groups nearest its loads, so a group holds 2 flops and more
than 6 gates, of the kinds that the fixes used. The kit has no 2:1 mux, so
a mux is built from an AO22 and an inverter. Groups of 14 cells need
about 320 / 14 = 23 groups for 1% of about 32,000 placed cells, so there
are 24 groups and 336 spare cells. The following table gives the content
of one group.

=====================  =====  ==========================================
Cell                   Count  Use
=====================  =====  ==========================================
SDFHx1_ASAP7_75t_R     2      spare flops of the group's domain
NAND2x1_ASAP7_75t_L    2      AND and OR terms
NOR2x1_ASAP7_75t_L     2      AND and OR terms
AOI22x1_ASAP7_75t_L    1      read mux terms, set and clear of a flop
OAI22x1_ASAP7_75t_L    1      read mux terms, set and clear of a flop
XOR2x1_ASAP7_75t_L     1      compares
AO22x1_ASAP7_75t_L     1      2:1 mux, with one inverter on the select
INVx1_ASAP7_75t_L      2      inversions and the mux select
BUFx2_ASAP7_75t_L      1      long spare connections
TIELOx1_ASAP7_75t_R    1      tie of every spare input of the group
=====================  =====  ==========================================

The groups are placed and fixed after the scan swap and before the
standard cells are placed. Every point of the standard-cell area must lie
within 30 um, in a straight line, of the outline of a group. The grid of
the groups follows from the floorplan of section 11, whose figures the
following table gives.

=============================  ==============================================
Quantity                       Value
=============================  ==============================================
Core                           285.12 x 71.28 um
SRAM band                      ten SRAMs of 16.72 x 42.0 um from 29.26 um
                               above the core's south edge to its north edge,
                               each with a keep-out of 1.08 um
South band of standard cells   285.12 x 28.18 um, below the keep-outs
Channels                       five, one within each SRAM pair, 7.90 um wide
                               and 43.10 um tall between the keep-outs
End strips                     west and east of the band, 24.19 and 24.32 um
                               wide, 43.10 um tall
Gaps between pairs             blocked whole
=============================  ==============================================

The channels and end strips rise 43.10 um above the south band, so one row
of groups cannot serve both ends of the core's height. A group within
30 um of the top of a channel lies at least 41 um above the core's south
edge, out of reach of it, and a group in the south band lies more than
43 um below the channel tops. Reach alone would be met by two rows of
eight groups, 16 in all, each within 25.2 um of every point of its grid
cell. The mix above asks for 24 groups, so the groups stand on a grid of
eight columns and three rows, at a pitch of 285.12 / 8 = 35.64 um across
and 71.28 / 3 = 23.76 um up the core. Every point of the core then lies
within the half-diagonal of a grid cell, sqrt(17.82^2 + 11.88^2) = 21.4 um,
of a grid point, and most points have two groups within 30 um.

The south row stands 11.88 um above the core's south edge, inside the
south band. Points of the middle and north rows that fall on an SRAM or
its keep-out move to the nearest point of the standard-cell area, in a
channel, in an end strip or at the top of the south band. Every channel
then holds at least one group and the middle channel two. The placement
of the groups measures the reach from the placed groups' outlines over
the whole standard-cell area, sampled every 1.08 um along every fourth
row, and stops if any point lies beyond 30 um. In run 018 the farthest
point lay 21.5 um from a group.

A group's flops take the clock domain that holds most of the registers
placed nearest the group in a first global placement of the design
without spares, which is then undone. ``ring_clk`` spares therefore stand
where the placer puts the staging registers and the ring node, along the
lanes as well as at the west end, and a fix of a staging register finds a
flop of its own domain near it (design review, finding P5). Each spare
flop is clocked from a leaf of its domain's clock tree and is stitched
into a scan chain of its domain, so that a fix that uses it changes
neither the tree nor the chains. The 18 chains stay within 10% of each
other (section 10.1).

Every input of a spare cell is tied through its group's tie cell, and
every output is left open, except where a chain passes through a spare
flop. Spare cells are named ``spare_*``. In run 018 the sign-off's
structure check reported no constant output or unread input on them, and
it fails an allow entry that matches no finding, so the spares have no
entry in its allow list. The
spare flops match no register of the RTL. The equivalence proof of the
placed netlist leaves them unpaired and passes, as do the sign-off's
equivalence checks (run 018).

Spares make up about 1% of the placed cells. They serve late fixes only,
none is added to reach a size, and they are not counted toward the planned
size of section 12. With the clamp and the spares the cells fill about
54.1% of the outline fixed at RTL freeze.

17.6 Decap
----------

The kit's decap cells are spacers like its fillers, so the filler removal
before each routed repair would remove them too, and decap placed after
routing can break the spacing to the wires above it. Decap cells are
therefore placed only with the last fill, after the last routed repair,
and are kept only if DRC of that layout is clean. Their capacitance is
then taken from the final DEF. Otherwise the gaps keep plain fillers, and
the run that showed the DRC errors is recorded.

17.7 Implementation
-------------------

The patches of release 1.2 are applied in the sources, so the RTL, the
testbench, the reference model and the replay cases hold release 1.2's
function with the changes of section 17.1. Releases 1.1 and 1.2 stay
buildable from their release commits, and the README says how. Release
1.3 runs every stage from synthesis at 943 ps, with the layout repaired at
833 ps from global placement on (section 14.3), and places the spare
groups between the scan swap and global placement. It is signed off as
``dwc_engine`` and ``dwc_engine_od`` with the same locked limits as
release 1.2. The clamp sits in the ``out`` stage from synthesis on, and
the stage spread of section 5.1 must hold with it in both bins.

17.8 Metal-only rehearsal
-------------------------

A rehearsal change, which is never released, shows that a late fix fits
into the spare cells and the revision ties. It changes the revision to
0x04, which moves IDENT bits 8, 9 and 10 to their partner ties, and makes
a small logic change of the kinds that the design reviews produced, one
that needs at least one spare flop and several spare gates. The change is
a patch that make applies to a copy of the sources, as the patches of
release 1.2 were, and the sources stay those of release 1.3.

A scripted stage on the routed database of release 1.3 makes the change by
rewiring spare cells and tie cells only. No cell is added, removed, moved
or resized, and no layer below the first metal changes. The rehearsal is
signed off in two configurations, ``dwc_engine_metal`` at 943 ps and
``dwc_engine_od_metal`` at 833 ps. Both include the locked limits of
their bin and hold a [frozen] table whose start is the routed DEF of
release 1.3. The following table gives what they hold beyond the limits.

===================================  ==================================================
Check                                Rule
===================================  ==================================================
[frozen]                             ports, pins, pin_order, outline, placement,
                                     clock_tree and base_layers kept, with no exception
Goals on cells                       0 added, 0 removed, 0 resized, 0 moved
Goal on nets rerouted                at most a bound set before the layout is made
Equivalence                          the rehearsal's netlist against the patched RTL
Testbench                            the patched testbench on the rehearsal's netlist
===================================  ==================================================

The rehearsal's logic change is STATUS bit 11, WRITE_REFUSED, a sticky
``ring_clk`` flag set by every write that the ring answers with ERROR and
cleared by any answered STATUS write. It is read as bit 10 is, straight
from its flop, and a ring reset clears it. It takes one spare flop and six
spare gates of group 3, a ``ring_clk`` group at 125.3 um, and each of those
cells lies within 2.7 um of its loads. The refusal is decoded
once, at the packet logic 99 um from group 3, so that tap comes through the
spare buffer of group 0, 9.9 um from its driver, which drives the long
branch alone and keeps the slew of the tapped net's other loads. A flag for commit refusals alone was considered first and dropped,
since the routed netlist holds the refusal as one net for all its causes
and separating them would take a 6-bit address decode of about five more
spares. If no group within 30 um of the change's loads holds a cell that
the change needs, the mix of release 1.3 is corrected before release 1.3
is released. The rehearsal found every cell it needed in group 3, so the
mix stands (run 019).

17.9 Compatibility
------------------

The NPU takes release 1.3 as a drop-in replacement for release 1.2. The
following table gives what stays as in release 1.2.

==============================  ==================================================
Item                            Release 1.3
==============================  ==================================================
Outline                         die 287.28 x 73.44 um, core 285.12 x 71.28 um
Pins, pin order, port names     those of release 1.2
LEF                             that of release 1.2, except for obstructions
Latency                         13 cycles at most, against the bound of 14
Stride-1 rate                   LANES/8 beats per cycle, 0.5 at four lanes
Port budgets                    425 ps in, 380 ps out, 4.5 ns each way on the ring
Speed bins                      943 ps and 833 ps, with the same locked limits
Scan                            18 chains within 10%, the same scan ports
==============================  ==================================================

The testbench of the release 1.2 commit, with its patches applied as
released, runs unchanged on the RTL and the final netlist of release 1.3.
Its only expected differences are IDENT's revision byte and bit 10 in its
STATUS reads, each listed by name with that cause.

Gate-level simulation with SDF timing is not part of release 1.3 and stays
open. With its timing checks on, such a simulation goes unknown at the
first stage of every two-flop synchronizer and at the release of each
reset synchronizer, and the kit has no timed cell models to carry the SDF
(design review, finding P2).

18. Power recovery (release 1.4)
================================

Release 1.4 is a new layout of release 1.3's function that stops the
clocks that do no work. Most of release 1.3's power is spent at the SRAMs'
clock pins, which were clocked in every cycle, while the schedule of
section 4.5 accesses three SRAMs in a slot of two cycles. Release 1.4
therefore clocks each SRAM only in the cycles of its own access. Function,
registers, ports, pins, pin order, outline, abstract, latency, rate, port
budgets, both speed bins, the spare cells, the revision ties, the decap
and the metal-only rehearsal of release 1.3 stay. Sections 1 to 17 hold
for release 1.4 except where this section says otherwise.

18.1 Power of release 1.3
-------------------------

Power is judged by the sign-off's power check. It simulates the routed
netlist on the testbench's workload run, takes the activity of every pin
from that simulation, gated clocks included, and adds 1.5 mW for each SRAM
(1.7 mW in the overdrive bin) from the locked limits. That added power is a
fixed line that no measure of this section reduces. A power report that
propagates the constraints' clocks would charge a stopped SRAM clock at the
full rate, so it cannot judge clock gating (design review, finding W1).

Release 1.3 draws 62.7 mW at TT on the workload at 943 ps (run 018). The
following table splits that figure by the sign-off's own groups.

===========================================  ========  ======
Part                                         mW        Share
===========================================  ========  ======
SRAM clock pins, 1.345 pJ an edge            28.53     45.5%
SRAMs, per-macro power of the limits         15.00     23.9%
SRAMs, other pins and leakage                1.60      2.6%
Combinational cells                          9.03      14.4%
Registers                                    5.80      9.2%
Clock tree and clock gates                   2.74      4.4%
Total                                        62.70     100%
===========================================  ========  ======

Leakage, 1.38 mW, is part of each line. The SRAM clock pins are the only
large part that depends on the design, and the schedule of section 4.5
accesses each SRAM in about 15% of the workload's cycles. Measured on the
workload, the ten SRAMs are accessed in 13.4% of the cycles on average
(12.1% to 14.0%), since the run also holds the configuration before its
first frame.

The same split was made of two more activities of the testbench: idle,
a window of the ``ring_reset`` run in which a configuration is applied,
both resets are released, the clocks run and no frame is in flight, and a
stream of three frames of eight 512-pixel rows at stride 2 and dilation 2
(replay case ``power_s2_d2``). The following table gives the split of
release 1.3 and of release 1.4 (run 021) at 943 ps, in mW, from the
sign-off's power check (``make power-tables``).

==============================  ========  ========  ========  ========  ========  ========
Line                            1.3 work  1.3 idle  1.3 s2    1.4 work  1.4 idle  1.4 s2
==============================  ========  ========  ========  ========  ========  ========
SRAM clock pins                 28.52     28.52     28.52     3.83      0.00      3.73
SRAM other pins and leakage     1.60      1.29      1.60      1.47      1.29      1.46
SRAM power of the limits        15.00     15.00     15.00     15.00     15.00     15.00
Clock tree and gates            2.74      1.09      1.78      3.05      0.98      1.85
Register clock pins             3.00      0.46      1.49      2.91      0.37      1.44
Register internal               2.76      0.14      1.27      2.56      0.11      1.18
Combinational                   8.98      0.55      3.53      8.41      0.49      3.25
Standard-cell leakage           0.10      0.14      0.10      0.04      0.06      0.04
Total                           62.70     47.17     53.29     37.26     18.30     27.96
==============================  ========  ========  ========  ========  ========  ========

At 833 ps the totals of release 1.3 are 71.04, 53.25 and 60.10 mW and
those of release 1.4 are 42.20, 20.56 and 31.39 mW. The SRAM power of the
limits, 15.0 mW at 943 ps and 17.0 mW at 833 ps, is the whole of the
idle power but 3.3 mW, and no measure of this section reduces it.

18.2 SRAM clock gating
----------------------

The kit's SRAM model charges 1.345 pJ at every rising and every falling
edge of its clock pin, whether or not ``ce_in`` is high. That is 2.85 mW
for each SRAM at 943 ps and 3.23 mW at 833 ps, or 28.5 and 32.3 mW for the
ten. Each SRAM now takes its clock from a clock gate of its own in the row
memory, which is open exactly in the cycles in which the SRAM's chip
enable is high. The ``row_sram`` wrapper and its model are unchanged and
receive the gated clock.

The gate is the project's clock gate wrapper with its ``MACRO_PIN``
parameter set, which selects an ``ICGx5_ASAP7_75t_R`` instead of the
``ICGx1`` of the register gates. Into the SRAM's 25 fF clock pin the x1
cell gives about 220 ps of slew at TT and 360 ps at SS, over the
sign-off's limit of 60 ps at TT for a clock pin, and the x5 cell about 50
and 80 ps. The layout keeps every clock gate at its size. The placer put
each gate within 8 um of its SRAM's clock pin, and the tree builder added
a ``BUFx16f`` after each gate to match the registers' latency, so the
SRAM pins of run 021 see at most 25 ps of slew at SS. The clock tree
stage holds the ten gated SRAM pins to the SRAM window of 30 ps around
the mean register arrival, as for release 1.3. The gate is a variant of
the existing wrapper rather than a module of its own, because the unit
benches build the engine from a fixed list of source files.

The gate's enable is the SRAM's chip enable, ``(read_enable and read
select) or (write_enable and write select)``, held low while ``scan_en``
is high. The sequencer decides the read and write enables a cycle early
for each kind of beat that can wait in the port register (section 4), so
the enable reaches the gate from registers through the beat select and the
slot decode. The gate's clock pin leads the SRAM's pin by the gate's
delay, and the enable is timed against the gate's clock pin. At 833 ps the
worst enable had 150.7 ps of slack at the first trial placement, with
194.4 ps at the SRAM's ``ce_in``, and 129.7 ps on the first routed layout.
The threshold recovery of section 18.5 then spends slack down to its
margin, and run 021's routed layout leaves the enables 32.1 ps. A register
beside each gate, loaded with the enable decoded a cycle earlier still,
was not used. That decode would need the port's next beat, whose
``s_axis_tvalid`` arrives 425 ps into the cycle, and it would lengthen the
paths into the predicted enables, which hold 50 ps at 833 ps, by a select,
a slot decode and about 110 um of wire.

The gate's test enable is tied low, since no SRAM is in a scan chain. In
scan shift the chip enable, and with it the gate, stays closed. In
capture mode the gate follows the chip enable as in functional mode.

A stopped SRAM holds its read data, where the project's SRAM model makes
it unknown after a clock edge without an access. The rule that read data
is used only in the cycle after its read is therefore checked by an
assertion in the row memory at the window's load. A second assertion
counts the edges of each gated clock against the SRAM's accesses. Both
run in every RTL simulation of the testbench, and each fails on a planted
fault (``macro_gate_write``, ``window_load_late``).

The saving rests on the kit's model of the SRAM. A compiled SRAM draws far
less clock power while deselected, so it would save less from the same
gates.

18.3 Register clock gating
--------------------------

Most registers of the lanes, the window, the requantizers, the output
buffer and the active configuration already sit behind clock gates
(section 11.2). Registers whose clock runs in cycles where they keep
their value are gated further only where the split of section 18.1, for
the workload, idle and a stride-2 stream, shows a saving larger than the
gate's own power, about 2 uW for an ``ICGx1``. Every flop outside the
reset synchronizers resets synchronously, so a new enable is derived from
the register's own load conditions in the RTL and the register's reset
opens its gate (design review, finding W4). New gates keep the scan
behaviour of the existing ones, with the test enable on ``scan_en``. The
following table gives the candidates, their clock pin power in the split
of the first 1.4 layout at 943 ps, and the outcome.

=================================  =====  =======  ========  ========  ====================================
Registers                          Flops  Idle mW  Stride 2  Workload  Outcome
=================================  =====  =======  ========  ========  ====================================
Sequencer slot state               80     0.108    0.103     0.104     gated, saves 0.108, 0.044 and 0.010
Ingress port register (data)       64     0.084    0.076     0.076     dropped, hold buffers cost as much
Active limits and floor            28     0.037    0.037     0.037     not gated, load in every cycle
Sequencer read rows and column     19     0.025    0.023     0.023     not gated, load in every cycle
Other ungated groups               107    < 0.02   < 0.02    < 0.02    not gated, under 0.05 mW each
=================================  =====  =======  ========  ========  ====================================

The sequencer's state changes only at a reservation, or at a slot start
with a beat waiting or a frame in flight, so its gate opens for
``!rst_n || reserve || (slot_start && (head_valid || main_phase !=
MAIN_IDLE))``, and an assertion checks that the state never changes while
the gate is closed. The port register's gate, enabled by ``arrival``, let
the port's data reach the flops without the enable mux, and the hold
buffers on those paths cost 0.088 mW at idle against the 0.067 mW it
saved, so it was dropped. Savings under 0.05 mW lie within the 0.1 to 0.3
mW by which units that a measure cannot touch move from one placement to
the next.

18.4 Hold buffers
-----------------

The repair at global routing pads only the ends that miss hold on the
estimated wires, and only up to zero slack, and the routed repairs bring
every end to its margin of 10 ps on the extracted wires. The estimate
puts the long clock branch to the sequencer late, and with the margin of
10 ps at global routing it padded ends that pass hold once extracted, the
``m_axis_tready`` path to the sequencer's ``outstanding`` counter among
them. On release 1.3's netlist the repair at global routing added 714
hold buffers with the old setting and 11 with the new one. The following
table gives the hold buffers of each stage in run 021.

=======================  ===========  ===========
Stage                    Release 1.3  Release 1.4
=======================  ===========  ===========
Clock tree               885          989
Global routing           714          0
Routed, scan shift       15           71
Routed, functional       0            0
Total                    1,614        1,060
=======================  ===========  ===========

None of the four ``outstanding`` ends has a hold buffer, and they keep 14
to 25 ps of hold at FF on the flow's extraction.

18.5 Threshold voltage recovery
-------------------------------

After the last routed repair, a scripted stage swaps cells in place to
the next higher threshold voltage (SLVT to LVT, LVT to RVT) wherever every
path keeps 30 ps of setup at SS at 833 ps after the swap, the margin that
the repairs work to, and hold at FF keeps 6 ps. The flavours of a cell
share footprint and pins, so the swap changes no route. Clock tree cells,
clock gates, ties, spare cells, the scan lockup latch, cells marked
dont_touch and cells on the core clock's port paths keep their threshold.
The following table gives the figures of run 021 before and after the
stage, at 833 ps on the flow's extraction.

===============================  ==========  ==========
Figure                           Before      After
===============================  ==========  ==========
SLVT cells                       6,874       2,264
LVT cells                        8,829       9,416
RVT cells                        15,528      19,551
Setup at SS                      +44.3 ps    +30.0 ps
Hold at FF                       +10.1 ps    +9.0 ps
Cell leakage at TT / SS          0.085 /     0.036 /
                                 0.582 mW    0.290 mW
===============================  ==========  ==========

The stage made 5,080 swaps from SLVT to LVT and 5,636 from LVT to RVT and
refused 3,890 that broke a margin.

18.6 Targets
------------

The following table gives the targets of release 1.4 beside those of
release 1.3. Every other target of release 1.3 holds.

=============================  =====================  =====================
Target                         943 ps                 833 ps
=============================  =====================  =====================
Power on the workload at TT    at most 44.0 mW        at most 50.0 mW
Setup and hold                 met                    met, hold at least 6 ps
Stage spread                   at most 140 ps         at most 140 ps
SLVT share                     at most 25%            at most 25%
Static IR drop per rail        at most 2%             at most 2%
=============================  =====================  =====================

The power of idle (both resets released, a configuration applied, clocks
running, no frame) and of a stream at stride 2 and dilation 2 is reported
beside the workload's.

18.7 Revision
-------------

IDENT's revision byte becomes 0x04, so IDENT reads 0xDC33_0404 at four
lanes. Bits 10..8 of IDENT change, and their ties change polarity (section
17.4). The metal-only rehearsal of section 17.8 is made again on release
1.4's routed database, with the revision 0x05 and the same logic change,
under the same frozen table and goals. On release 1.4 the rewiring takes
the ``ring_clk`` flop of group 5, six gates of group 5 and one of group
13, and moves the partner of revision bit 0 alone. The refusal decode
lies 168.6 um from group 5, where one spare buffer at the decode left 347
ps of slew at the group, so the tap is repeated by the buffers of groups
0, 2 and 4, no span longer than 90 um, and the STATUS clear tap of 62.1
um by the buffer of group 3. The rewiring changes 23 connections on 26
nets, and the bound of rerouted nets is 26.

18.8 Spare cells
----------------

The spare groups of section 17.5 stand at the same 24 sites with the same
gates and tie, but each group now holds two scan flops of each clock
domain, so a group has 16 cells and the layout 384 spare cells. In release
1.3 a group's two flops took the domain of most of the registers nearest
it in a first placement. The registers of both domains mix along the
south edge, where the ring's staging registers meet the active
configuration, and they move by up to about 10 um between the first
placement and the placed design. On release 1.3, 230 ``ring_clk`` and 75
``core_clk`` registers therefore lay more than 30 um from a spare flop of
their own domain. With the flops of both domains in every group, every
register lies within about 22 um of a spare flop of its domain, wherever
the placer moves it. The floorplan check fails the layout if any register
lies beyond 30 um.

19. Derivative with 128x64 row memories (dwc_engine_w256, release 1.5)
======================================================================

Release 1.5 adds ``dwc_engine_w256`` for an NPU whose camera path delivers
strips of at most 256 pixels a row. It computes the base's function with
the same clocks, speed bins, ports, rate and latency. Ten
``fakeram7_128x64`` SRAMs take the place of the ten ``fakeram_256x64``, and
the block has an outline of its own of about 70% of the base's die.
Sections 1 to 18 hold for ``dwc_engine_w256`` except where this section
says otherwise. Section 19.7 says what the base keeps of release 1.4.

19.1 Names
----------

The derivative's top module, netlist, LEF, GDS and Liberty cell are named
``dwc_engine_w256``. It is signed off in two configurations, each with
locked limits of its own: ``dwc_engine_w256`` at 943 ps and
``dwc_engine_w256_od`` at 833 ps. The clocks (``core_clk``, ``ring_clk``),
the modes (``func``, ``shift``), the port names and widths, the FIGURE
names and the scan ports are those of the base.

One RTL source serves both macros, and no unit is copied. The derivative's
design file, w256/design.json, lists rtl/dwc_w256_pkg.sv in place of
rtl/dwc_pkg.sv. Both files declare the package ``dwc_pkg``, each with the
values of its own macro. The design file also defines
``DWC_ENGINE_W256``, which names the top module ``dwc_engine_w256`` and
makes ``row_sram`` instantiate the 128x64 SRAM, and ``DWC_ENGINE_NAME``,
by which the testbenches instantiate the top. Where they are not set, the
base's names stand. The names are chosen by a flag rather than given as
values, so that both names of the top and of the SRAM stand in the
source, where the sign-off command finds the top that its mutants replace
and the model of each macro that the RTL uses. The following table gives
the settings that differ between the macros.

==========================  ============================  ====================
Setting                     ``dwc_engine``                ``dwc_engine_w256``
==========================  ============================  ====================
``MAX_WIDTH``               512                           256
``COLUMN_BITS``             9                             8
``SRAM_DEPTH``              256                           128
``ADDRESS_BITS``            8                             7
``DERIVATIVE_PART_CODE``    0                             0xDC34
``DERIVATIVE_REVISION``     0                             0x01
``DWC_ENGINE_W256``         not set: ``dwc_engine``,      set: ``dwc_engine_w256``,
                            ``fakeram_256x64``            ``fakeram7_128x64``
``DWC_ENGINE_NAME``         ``dwc_engine`` (default)      ``dwc_engine_w256``
==========================  ============================  ====================

A part code of 0 leaves in place the part code 0xDC33 and the revision
0x04 that the ring node holds as literals. The base's files keep such
literals on every line that the rehearsal's patches, the planted-fault
patches and the proof patches change, so that those patches still apply
to the base (design review, finding D4).

19.2 Function
-------------

Rows are 1 to 256 pixels wide. Everything else is the base's function,
the output clamp of section 15 included. The register map and the packet
rules are the base's with the two differences that the following table
gives (interface description, section 2.7).

===========  ===========================  ==============================================
Register     ``dwc_engine``               ``dwc_engine_w256``
===========  ===========================  ==============================================
GEOMETRY     bits 8..0 hold a last        bits 8..0 hold a last column of 0 to 255. A
             column of 0 to 511, and      write of 256 or more is refused with ERROR and
             every value is taken         leaves the register as it was. Bit 8 reads 0
IDENT        0xDC33_04xx                  0xDC34_01xx
===========  ===========================  ==============================================

A refused GEOMETRY write is handled as a write to a read-only register is.
The whole word is refused, the last row included, and the staging register
keeps its value. Bits 15..9 lie outside both fields and take no part in
the refusal.

Bit 8 of the last column is not stored in the derivative. The staging
registers have no reset, so a stored bit 8 could hold 1 from power-up or
from a scan test. A refused write would leave it there, and the next
commit would make the active width larger than 256. The 7-bit row
addresses would then wrap column x + 256 onto column x, and the rows
would be read wrong with no status bit set (design review, finding D2).
Without the bit every committed width lies between 1 and 256.

IDENT reads the part code 0xDC34 in bits 31..16, where the base reads
0xDC33, the revision 0x01 in bits 15..8 and the lane count in bits 7..0.
At four lanes it reads 0xDC34_0104. As in the base, the revision is
driven by sixteen revision ties (section 17.4), so that a revision change
of the derivative is a change in metal. The following table gives the
derivative's ties.

==========  =====  ===============  ===============
IDENT bits  Value  Tie in use       Open partner
==========  =====  ===============  ===============
8           1      ``TIEHIx1``      ``TIELOx1``
15..9       0      ``TIELOx1``      ``TIEHIx1``
==========  =====  ===============  ===============

The reference model takes the maximum width and the part code as settings
of a variant. Its variant ``dwc_engine_w256`` refuses the GEOMETRY write
as the RTL does, stores no bit 8 and rejects any configuration wider than
256 pixels. The testbench's configuration run of the derivative writes
last columns of 256, of 511 and of a random value above 255, commits after
each refusal and checks that the frames that follow keep the last legal
width and rows.

19.3 SRAM and its model
-----------------------

The row memory keeps the five slots and two phases of section 3.2. Column
x of a row is stored at address x div 2, which needs 7 bits at 256
pixels. The following table compares the two SRAMs.

============================  ==================  ===================
Figure                        ``fakeram_256x64``  ``fakeram7_128x64``
============================  ==================  ===================
Size                          16.72 x 42.0 um     16.72 x 21.6 um
Words                         256 of 64 bits      128 of 64 bits
Address bits                  8                   7
Signal pins, clock included   139                 138
Pin pitch, M4, west edge      0.288 um            0.144 um
Clock pin energy              1.345 pJ an edge    1.345 pJ an edge
Area in the Liberty           688.0 um2           344.0 um2
============================  ==================  ===================

The kit's Liberty gives both SRAMs the same pins, timing arcs and
clock-pin energy, and it has only a typical view of either. The
derivative's SRAM paths therefore take the 10% derate that both modes'
constraints apply to every ``fakeram`` cell, as the base's do, and every
figure that rests on the SRAM's timing or power is an estimate.

The kit ships only an empty stub of the 128x64 for simulation. The
project's model, tb/models/fakeram7_128x64.sv, is written from the Liberty
and behaves as the model of the 256x64 does. Every pin is sampled at the
rising clock edge. A write stores its word, and the read data after an
access is the word that the address held before the edge. An edge without
chip enable leaves the read data unknown. The testbench and the sign-off
both use this model.

19.4 Outline
------------

The outline follows the rule of section 11.1, applied at the derivative's
RTL freeze to its own synthesis (run 023). The SRAM area is taken from
the LEF. The synthesis summary counts the same 10 macros at 3,439.8 um2,
their area in the Liberty. The following table gives the derivation.

================================  =====================================
Quantity                          Value
================================  =====================================
Cells, synthesized                3,946.7 um2 (26,476 cells)
SRAMs (10 x 16.72 x 21.6 um)      3,611.5 um2
Sum at 54%                        7,558.2 um2 / 0.54 = 13,996.7 um2
Core height, sqrt(13,996.7 / 4)   59.15 um, rounded up to 220 rows of
                                  0.27 um: 59.40 um
Core width, 4 x 59.40             237.60 um, rounded up to 4,401 sites
                                  of 0.054 um: 237.654 um
Core area, utilization            14,116.6 um2, 53.5%
Die, 1.08 um margin on each side  239.814 x 61.56 um, 14,762.9 um2
================================  =====================================

The width of 237.60 um is exactly 4,400 sites, and the floorplan's
rounding up in floating point takes one site more. The die is 69.97% of
the base's 21,098 um2 and lies within the locked goal of 14,200 to
15,100 um2.

19.5 Floorplan
--------------

Every pin stands on the edge that it has in the base, in the base's order
along that edge. Its position on the derivative's shorter edges is given
by a generated table, flow/pin_positions_dwc_engine_w256.tcl (make
pin-table). North and south pins keep their distance from the middle of
their edge, and west pins their distance from the nearer end of the edge.
Each shift is rounded to the 0.048 um track pitch.

The SRAMs form a band along the north edge as five facing pairs, one pair
per row slot, as in the base. The even phase is mirrored, so the pins of a
pair face each other across its channel. The base's band, pairs of
43.44 um with gaps of 4.32 um, is 234.5 um wide and would leave about 2 um
at the west end of a 237.65 um core. The derivative's pairs therefore
stand back to back. The following table gives the band, with x in die
coordinates.

=============================  =============================================
Quantity                       Value
=============================  =============================================
Pair                           16.72 + 10.064 + 16.72 = 43.504 um
Pitch of the pairs             101 steps of the 0.432 um SRAM grid, 43.632 um
Backs of neighbouring pairs    0.128 um apart, inside their shared keep-out
Band                           218.03 um, from x 19.872 to 237.904 um
East end                       0.83 um short of the core's east edge
West end                       17.7 um of rows beside the west pins
=============================  =============================================

Both SRAMs of a pair stand on the grid, which sets the channel at
10.064 um. A pitch of 101 steps is the least that keeps every SRAM on the
grid. The west end holds the ring's port registers and reset synchronizer,
47 cells in run 023. The other units are placed by the placer as in the
base (section 11.2).

Each channel takes the wires of 276 SRAM pins, two SRAMs of 138, down to
its mouth, at twice the base's pin density. With the base's routing
adjustments the first trial placement of run 023 overflowed three
vertical edges side by side at the mouth of the middle pair's channel in
global routing. The vertical
layers M3, M5 and M7 therefore keep back 15% of their tracks for the
detailed router, as the base's now do too (section 11.2). The same
placement then routed globally without overflow, and its detailed
routing, all five channels included, ended with no violation. The
derivative's channel mouths are left open to the placer, because kept
free they pushed logic into its south band, where global routing
overflowed one M4 edge (run 025).

The power grid, the spare grid of 8 x 3 groups with 384 spare cells and
the 18 scan chains are built as in the base. The chains hold 319 or 320
flops each (run 023).

19.6 Targets
------------

The derivative keeps every target of release 1.4 at both periods, under
locked limits of its own. The following table gives them.

=====================================  ========================  ========================
Target                                 943 ps                    833 ps
=====================================  ========================  ========================
Sign-off configuration                 ``dwc_engine_w256``       ``dwc_engine_w256_od``
Setup, every mode and corner           met                       met
Hold, every mode and corner            met                       at least 6 ps
Stage spread, flow extraction and      at most 140 ps            at most 140 ps
sign-off RC
SLVT share of cells                    at most 25%               at most 25%
Static IR drop per rail                at most 2%, 1.5 mW per    at most 2%, 1.7 mW per
                                       SRAM                      SRAM
Scan chains                            18, within 10%, shift     18, within 10%, shift
                                       through every chain       through every chain
Four-state reset check                 passes                    passes
Equivalence with the RTL               proved                    proved
Latency at four lanes                  13 cycles, bound 14       13 cycles, bound 14
Stride-1 rate                          at least 0.999 of         at least 0.999 of
                                       LANES/8                   LANES/8
Spare cells                            about 1%, every register  about 1%, every register
                                       within 30 um of a spare   within 30 um of a spare
                                       flop of its domain        flop of its domain
Revision ties                          16, kept by synthesis     16, kept by synthesis
                                       and layout                and layout
Decap                                  in the last fill only     in the last fill only
SRAM clock pins                        within the SRAM window    within the SRAM window
                                       and the clock-pin slew    and the clock-pin slew
                                       limit                     limit
Power on the workload at TT            at most 40.0 mW           at most 45.0 mW
Placed cells                           at most 62,000            at most 62,000
Die area                               14,200 to 15,100 um2      14,200 to 15,100 um2
=====================================  ========================  ========================

The SRAM window is that of section 18.2. The power goals are release 1.4's
37.3 and 42.2 mW plus about 7%, and each SRAM counts 1.5 mW, or 1.7 mW at
833 ps, as in the base, because the kit models both SRAMs alike.

19.7 What stays the base's
--------------------------

The base's design file is that of release 1.4, and the changes for the
derivative leave the base's elaborated design and instance names as they
were. Up to release 1.5 the base's build equalled release 1.4's byte for
byte. make check-base-build compares the base's synthesized netlist and
placed DEF with those of a build of release 1.4's commit, and make
check-base-views compares its routed DEF and hand-off views in the same
way. Both checks pass at commit 8e6d3b3, the commit of release 1.5, whose
make signoff ran them.

Both macros now carry the mended sequencer, which keeps the settings of a
tuser beat that waits at the port after its handshake (section 8.1), and
both are laid out again with it. The base's netlist and layout therefore
differ from release 1.4's, and neither CI nor make signoff runs the two
comparisons. make signoff signs off the base's four configurations and the
derivative's two, and runs the project's own checks on both layouts.
