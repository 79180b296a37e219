Barite-ME interface
===================

Barite-ME takes one 16x16 current block and its reference strips as a packet
on the 128-bit pixel stream, and returns one fixed-length result packet on the
64-bit result stream. This guide describes everything that you see at the
ports and through the register ring in release 1.2. The algorithm follows "A
Low Power Motion Estimation Design for Bi-directional Search" (Chapter 3,
Sections 3.1 to 3.3).
Where this guide and that document differ, this guide is the reference for the
RTL, the reference model and the testbench.

Ports
-----

===================  =====  ======  ===========================================
port                 dir    width   function
===================  =====  ======  ===========================================
``clk``              in     1       main clock, 1.125 GHz
``rst_n``            in     1       main reset, active low, asynchronous assert
``ring_clk``         in     1       register ring clock, 100 MHz, asynchronous
``ring_rst_n``       in     1       ring reset, active low, asynchronous assert
``pix_valid``        in     1       pixel word offered
``pix_ready``        out    1       pixel word accepted when both are high
``pix_data``         in     128     pixel word
``pix_last``         in     1       last word of a packet
``res_valid``        out    1       result word offered
``res_ready``        in     1       result word taken when both are high
``res_data``         out    64      result word
``res_last``         out    1       last word of a result packet
``ring_in_valid``    in     1       ring message present (``ring_clk``)
``ring_in_data``     in     48      ring message
``ring_in_node``     in     3       node number, tied by the chip
``ring_out_valid``   out    1       ring message present (``ring_clk``)
``ring_out_data``    out    48      ring message
``test_mode``        in     1       test mode, opens every clock gate
``scan_en``          in     1       scan shift enable
``scan_in``          in     16      scan chain inputs
``scan_out``         out    16      scan chain outputs
===================  =====  ======  ===========================================

All stream ports are sampled on the rising edge of ``clk``, and the ring ports
on the rising edge of ``ring_clk``. A word moves on a stream when valid and
ready are both high at a rising edge. ``pix_ready`` does not depend on
``pix_valid``, and ``res_valid`` does not depend on ``res_ready``. Once
``res_valid`` is high, ``res_data`` and ``res_last`` hold until the word is
taken, unless ``rst_n`` is asserted.

Pin placement
-------------

The pixel pins meet the fetch unit, which abuts the west edge, and the result
pins meet the channel to the core on the east, so every pin has a fixed place
that you can build the neighbouring blocks against. Each group of pins starts
at an offset from a die corner and runs along its edge at a fixed pitch, with
bus bits in ascending order. The handshake pins of each stream sit between the
two halves of its data bus.

======  =====  ==========  =======  =====  ====================================
edge    layer  corner      first    pitch  pins in order
======  =====  ==========  =======  =====  ====================================
west    M4     south-west  24.012   0.960  ``pix_data[0:63]``, ``pix_valid``,
                                           ``pix_ready``, ``pix_last``,
                                           ``pix_data[64:127]``
east    M4     south-east  54.732   0.960  ``res_data[0:31]``, ``res_valid``,
                                           ``res_ready``, ``res_last``,
                                           ``res_data[32:63]``
south   M5     south-west  92.412   0.576  ``test_mode``, ``scan_en``,
                                           ``scan_in[0:15]``,
                                           ``ring_in_valid``,
                                           ``ring_in_node[0:2]``,
                                           ``ring_in_data[0:47]``
south   M5     south-west  134.076  1.920  ``clk``, ``rst_n``, ``ring_clk``,
                                           ``ring_rst_n``
south   M5     south-west  141.756  0.576  ``ring_out_valid``,
                                           ``ring_out_data[0:47]``,
                                           ``scan_out[0:15]``
======  =====  ==========  =======  =====  ====================================

Offsets and pitches are in um, measured along the edge to the centre of the
pin, on a die of 273.888 x 172.800 um. A pitch of 0.960 um is 20 M4 tracks,
0.576 um is 12 M5 tracks and 1.920 um is 40 M5 tracks. Every pin lies on a
track of its layer, is 0.024 um wide and reaches 0.084 um into the die, which
meets the minimum area of both layers.

The pixel pins run from 24.012 to 148.812 um, centred on the west edge. The
result pins run from 54.732 to 118.092 um, between the forward and backward
pixel memories that are flush with the east edge. On the south edge the pins
lie between the backward bit memories and the first backward pixel memory.
The clock and reset pins are within 3 um of the middle of that edge, 1.920 um
from each other and from their neighbours, with the ring inputs west of them
and the ring outputs east. No pin is on M7, so none falls in an M7 corridor,
and the M9 bump landings lie above the pins.

The place of every pin, with its x and y, is listed in the Barite-ME pin
order (``doc/pin_order.rst``). That table and the floorplan's pin script
``flow/pins.tcl`` are both generated by ``python3 scripts/pin_order.py``
from the order held in the script, so you change the order there and
regenerate both. The floorplan check fails on any signal pin whose side,
layer or centre differs from the table.

Coordinates and the search window
---------------------------------

A vector (vx, vy) points from the current block at frame position (x, y) to
the reference block at (x + vx, y + vy). x grows to the east and y to the
south. The search range is -38 to +38 in x and -24 to +24 in y, at every level.

For the block at pixel column x, the window of each reference holds columns
x - 40 to x + 55 and rows y - 24 to y + 39, which is 96 by 64 pixels. Window
coordinates (c, r) count from the window's north-west pixel, so the current
block sits at window columns 40 to 55 and rows 24 to 39, and the reference
block of vector (vx, vy) starts at window column 40 + vx and row 24 + vy. The
fetch unit pads pixels that lie outside the frame. Blocks of one block row
arrive west to east, 16 columns apart, so each block's window is the last
one moved east by 16 columns.

Reference r is 0 for the forward reference and 1 for the backward one.

Pixel packets
-------------

A packet is a header word, the current block, and reference strips. Its last
word has ``pix_last`` high, and no other word has.

Header word
~~~~~~~~~~~

=========  =============  ====================================================
bits       field          meaning
=========  =============  ====================================================
15:0       ``tag``        returned in the result
16         ``row_start``  1 for the first block of a block row
17         ``fwd``        forward reference is searched
18         ``bwd``        backward reference is searched
127:19     reserved       must be 0
=========  =============  ====================================================

The direction mask (``fwd``, ``bwd``) is set by the row-start packet and must
be repeated unchanged by every normal packet of that row.

Current block
~~~~~~~~~~~~~

Words 1 to 16 carry current rows 0 to 15. Pixel i of a row (column x + i) is
``pix_data[8*i+7 : 8*i]``, unsigned.

Strips
~~~~~~

A strip is 16 columns by 64 window rows of one reference. Its rows are carried
in the same byte order as current rows. Strip rows are interleaved by
reference: forward row 0, backward row 0, forward row 1, and so on, with the
rows of a reference that is not searched left out.

* A normal packet carries one strip per searched reference, window columns 80
  to 95 (frame columns x + 40 to x + 55).
* A row-start packet carries six strips per searched reference, window columns
  0 to 15 first and 80 to 95 last. Each strip is sent whole (all its rows of
  both references) before the next one.

With D searched references (1 or 2), a normal packet has 17 + 64 D words and a
row-start packet has 17 + 384 D words.

Packet errors
~~~~~~~~~~~~~

Every packet is consumed up to and including its ``pix_last`` word, and every
packet gets exactly one result, in packet order, offered only after its
``pix_last`` word has been taken. A packet has:

* a header error when the mask is 0, a reserved bit is 1, or a normal
  packet's mask differs from the row mask. Every row-start packet sets the row
  mask, even one with an error, and only ``rst_n`` removes it. After
  ``rst_n`` no normal packet is compared with a mask until a row-start packet
  arrives;
* a length error when ``pix_last`` comes on any word but the last expected one
  (a short packet), or does not come on it (a long packet, whose remaining
  words are discarded up to ``pix_last``). A packet with a header error is
  never also flagged for length;
* a window error when it is a normal packet and the window-valid flag is
  clear, whatever its other errors. Its strips are discarded.

The window-valid flag is cleared by ``rst_n``, by a BIST run and by any packet
error, and is set at the end of a row-start packet without errors. A packet
with any error is not searched. Its result keeps the tag and the ``fwd``,
``bwd`` and ``row_start`` bits of word 0 next to the error flags, and every
other field, the hints included, is zero whatever the bias registers hold.

Result packets
--------------

Every result packet is 12 words. Word 11 has ``res_last`` high. Signed fields
are two's complement. Vectors in half-pel units are twice the pixel vector
plus the half-pel offset.

Word 0, header
~~~~~~~~~~~~~~

=========  ====================================================================
bits       field
=========  ====================================================================
15:0       tag of the packet
16         ``fwd`` of the packet's header
17         ``bwd`` of the packet's header
18         ``row_start`` of the packet's header
19         window error
20         length error
21         header error
31:22      0
33:32      block hint
35:34      quadrant 0 hint
37:36      quadrant 1 hint
39:38      quadrant 2 hint
41:40      quadrant 3 hint
47:42      0
63:48      block intra cost
=========  ====================================================================

A hint is 0 for forward, 1 for backward and 2 for intra.

Word 1, quadrant intra costs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Quadrant q's intra cost is in bits 16q+15 to 16q. Quadrant 0 is the
north-west 8x8 quadrant (rows 0 to 7, columns 0 to 7), 1 the north-east,
2 the south-west and 3 the south-east.

Words 2 to 6 (forward) and 7 to 11 (backward)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A direction that is not searched has its five words all zero.

======  ========  ============================================================
word    bits      field
======  ========  ============================================================
d+0     7:0       block vector x, half-pel units, signed
d+0     15:8      block vector y, half-pel units, signed
d+0     31:16     block SAD at that vector
d+0     39:32     block integer vector x, signed
d+0     47:40     block integer vector y, signed
d+0     56:48     block binary cost (full-resolution SOD, 0 to 256)
d+0     63:57     0
d+1     31:0      quadrant 0 half-pel entry
d+1     63:32     quadrant 1 half-pel entry
d+2     31:0      quadrant 2 half-pel entry
d+2     63:32     quadrant 3 half-pel entry
d+3     31:0      quadrant 0 integer entry
d+3     63:32     quadrant 1 integer entry
d+4     31:0      quadrant 2 integer entry
d+4     63:32     quadrant 3 integer entry
======  ========  ============================================================

A half-pel entry has the quadrant's vector x in bits 7:0 and y in bits 15:8
(half-pel units, signed) and its SAD in bits 31:16. An integer entry has the
quadrant's integer vector x in bits 7:0 and y in bits 15:8 (signed), its
binary cost (0 to 64) in bits 22:16, and 0 in bits 31:23.

Algorithm
---------

Each result is a function of the packet and of the window that earlier
packets built. The reference model in ``model/`` computes it bit for bit.

Binary planes
~~~~~~~~~~~~~

Level 3 is the pixel plane p3. Level 2 is p2(c, r) = (p3(2c, 2r) +
p3(2c+1, 2r) + p3(2c, 2r+1) + p3(2c+1, 2r+1) + 2) >> 2, and level 1 is made
from level 2 in the same way. A plane is 96 x 64, 48 x 32 or 24 x 16 pixels
of the window, and 16 x 16, 8 x 8 or 4 x 4 pixels of the current block.

The bit of pixel A with neighbours B, C, D and E (west, east, north and
south) is 1 when 4A >= B + C + D + E (thesis, Section 3.1.2, equations 3 and
4). Inside a window plane, a north or south neighbour outside the plane is
replaced by the plane's nearest row, the same row. Bits are defined for
window columns 1 to 94, 1 to 46 and 1 to 22 of levels 3, 2 and 1. Inside a
current-block plane, every neighbour outside the plane is replaced by the
nearest pixel of that plane.

Because the window moves east by 16 pixels per block, a window bit in the
last column of a strip needs the first pixel of the next strip. The engine
therefore completes each column when its east neighbour arrives, and the
bits are exactly those of the rule above, taken over the window of the block
being searched.

Binary cost
~~~~~~~~~~~

The binary cost (SOD) of a candidate is the number of differing bits between
the current block's plane and the window plane at the candidate's offset
(thesis, Section 3.1.3, equation 5). At level L the block is 4, 8 or 16 bits
square and sits at window column 10, 20 or 40 and row 6, 12 or 24.

Search
~~~~~~

Each searched reference is searched alone. Candidates are compared by cost,
and equal costs are broken by the candidate's index, smallest first.

1. Level 1 is a full search of offsets u = -9 to 9 and v = -6 to 6, index
   (v + 6) * 19 + (u + 9). Its best offset is (u1, v1).
2. Level 2 searches centre (cx, cy) = (clamp(2 u1, -17, 17), clamp(2 v1, -10,
   10)) with offsets cx + du and cy + dv, du and dv from -2 to 2, index
   (dv + 2) * 5 + (du + 2). Its best offset is (u2, v2).
3. Level 3 searches centre (clamp(2 u2, -36, 36), clamp(2 v2, -22, 22)) in
   the same way. The block's costs and each quadrant's costs come from the same
   25 candidates, and the block and each quadrant choose their best candidate
   alone. These are the integer vectors and binary costs of the result.

Sub-pel refinement
~~~~~~~~~~~~~~~~~~

Around the block's integer vector (vx, vy), nine positions (hx, hy), with hx
and hy from -1 to 1, are scored on pixels. The reference pixel of current
pixel (i, j) at position (hx, hy) uses window pixels a = p3(X, Y), b = p3(X +
1, Y), c = p3(X, Y + 1) and d = p3(X + 1, Y + 1), where X = 40 + vx + i +
floor(hx / 2), Y = 24 + vy + j + floor(hy / 2), and is

* a when hx = hy = 0,
* (a + b + 1) >> 1 when only hx is not 0,
* (a + c + 1) >> 1 when only hy is not 0,
* (a + b + c + d + 2) >> 2 when both are not 0.

A position is left out when 2 vx + hx lies outside -76 to 76 or 2 vy + hy
outside -48 to 48. The SAD of each remaining position is summed over the block
and over each quadrant. The block and each quadrant choose the position with
the smallest SAD, and equal SADs are broken by rank: (0, 0) first, then
(-1, -1), (0, -1), (1, -1), (-1, 0), (1, 0), (-1, 1), (0, 1), (1, 1). A
quadrant's half-pel vector is (2 vx + hx, 2 vy + hy) with the block's integer
vector, not the quadrant's own.

Intra cost
~~~~~~~~~~

The block's intra cost is the row-mean cost of the thesis (Section 3.3 D,
equation 7). For each of the 16 rows, m = (sum of its 16 pixels + 8) >> 4, and
the cost adds ``|p - m|`` over the row. A quadrant's cost is the same over its
8 rows of 8 pixels, with m = (sum of the 8 pixels + 4) >> 3.

Mode hints
~~~~~~~~~~

For the block and for each quadrant, the hint is the smallest of three sums,
taken over the searched directions:

* forward, the forward SAD,
* backward, the backward SAD plus ``BACKWARD_BIAS``,
* intra, the intra cost plus ``INTRA_BIAS``.

The SADs are those at the chosen half-pel positions. The block and every
quadrant add the same register values, which are not scaled for the smaller
quadrant. Every sum is an unsigned 17-bit value that never saturates or wraps.
A block SAD is at most 0xFF00, a quadrant SAD at most 0x3FC0 and a block
intra cost at most 0x7F80, so the largest sum is 0xFF00 + 0xFFFF = 0x1FEFF.
Equal sums go to forward first, then backward, then intra.

A direction that is not searched takes no part, so ``BACKWARD_BIAS`` has no
effect on a forward-only packet. In a backward-only packet it is still added,
and then weighs backward against intra. The biases change only the hints. The
SAD fields of the result packet always carry the unbiased SADs.

With ``BACKWARD_BIAS`` at 0, every result packet is bit for bit the one that
release 1.0 gives for the same traffic and ``INTRA_BIAS``, except where release
1.2 repairs the framing of a short packet after a long or cut packet.

Register ring
-------------

The ring is a chain of nodes, one per core, clocked by ``ring_clk``. A
message is 48 bits.

=========  ============  ======================================================
bits       field         meaning
=========  ============  ======================================================
47         ``response``  0 for a request, 1 for a response
46         ``write``     1 for a write, 0 for a read
45:43      ``node``      node number
42:40      ``status``    response only: 0 done, 1 not ready, 2 no such register
39:32      ``address``   register address
31:0       ``data``      write data, or read data in a response
=========  ============  ======================================================

A request whose ``node`` equals ``ring_in_node`` is taken by this node, and
the node later sends one response with ``response`` set, the request's
``write``, ``node`` and ``address``, the status, and the read data (for a
write, the request's 32 data bits, whatever the register keeps). Every other message is passed to ``ring_out`` one
``ring_clk`` cycle after it arrives, unchanged. The ring carries one access at
a time: its master sends the next request only after the response to the
last one has returned. A response therefore never meets a passing message.

A response comes at most 16 ``ring_clk`` cycles after its request. A
request for this node that arrives while the node still holds an access breaks
the one-access rule, and is dropped without a response. ``ring_out_data``
keeps its last value while ``ring_out_valid`` is low. While the
main clock domain is in reset, a request completes with status 1 and data 0,
and a write has no effect (see Resets for the edges of ``rst_n``). A write of a read-write or write-only register
that completes with status 0 has taken effect before its response leaves on
``ring_out`` (for ``CONTROL``, the BIST request is then pending).

Registers
~~~~~~~~~

=======  =================  ====  =======================================================================
address  name               type  contents
=======  =================  ====  =======================================================================
0x00     ``ID``             RO    0x4D450101
0x01     ``CONTROL``        WO    bit 0: write 1 to request a BIST run
0x02     ``STATUS``         RO    see below
0x03     ``BIST_FAIL``      RO    bit n set when macro n failed the last run
0x04     ``INTRA_BIAS``     RW    bits 15:0, added to intra costs for hints
0x05     ``RESULTS``        RO    result packets whose last word was taken since reset
0x06     ``ERRORS``         RO    result packets with an error flag whose last word was taken since reset
0x07     ``BACKWARD_BIAS``  RW    bits 15:0, added to backward SADs for hints
=======  =================  ====  =======================================================================

Unused bits read 0. ``RESULTS`` and ``ERRORS`` wrap at 2^32. A BIST request
written while a run is pending or running joins that run. Reading
``CONTROL`` returns 0, and writing a read-only register has no effect but
completes with status 0. Any other address completes with status 2 and has
no effect, and a read of it returns data 0. Both biases are unsigned.

``rst_n`` clears ``INTRA_BIAS``, ``BACKWARD_BIAS``, ``RESULTS``, ``ERRORS``,
``BIST_FAIL`` and bits 0, 2, 3 and 4 of ``STATUS``. ``ring_rst_n`` changes no
register.

``STATUS`` has the window-valid flag in bit 0, idle in bit 1 (no packet in
progress, no block in flight and no result pending), BIST pending or running
in bit 2, BIST done in bit 3 and BIST passed in bit 4. Bits 3 and 4 refer to
the last completed run since reset, and bit 2 stays set until they show the
run.

Macro numbers for ``BIST_FAIL``: 0 to 2 are the forward pixel memories, 3 to 5
the backward pixel memories, 6 and 7 the full-resolution bit memories of the
forward and backward reference, 8 and 9 their half-resolution bit memories,
and 10 the current-block memory.

Revisions
~~~~~~~~~

``ID`` tells release 1.0 from the later releases. It has no fields, so
compare the whole value.

=======  ==============  ======================================================
release  ``ID``          differences
=======  ==============  ======================================================
1.0      0x4D450100      no ``BACKWARD_BIAS``. Every access to address 0x07
                         completes with status 2 and has no effect.
1.1      0x4D450101      ``BACKWARD_BIAS`` at address 0x07
1.2      0x4D450101      same registers as 1.1; ``ID`` does not tell them apart
=======  ==============  ======================================================

Release 1.1 differs from release 1.0 only in ``ID``, ``BACKWARD_BIAS`` and the
hints that it changes. Every stream keeps the cycle timing of release 1.0.

Memory BIST
~~~~~~~~~~~

A BIST request is held pending. From then on the engine accepts no new
packet header, and ``pix_ready`` stays low at the packet boundary. Once the
engine is idle, a March C- test (up write 0; up read 0 write 1; up read 1
write 0; down read 0 write 1; down read 1 write 0; up read 0; with all-zero
and all-one words) runs on all 11 macros at ``clk`` speed. It then clears the
window-valid flag, records ``BIST_FAIL`` and the status bits, and the engine
accepts packets again. The next packet must be a row-start packet. A run
changes no register other than ``STATUS`` and ``BIST_FAIL``, and ring
accesses during a run are served as at any other time.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
through a two-flop synchronizer, so its logic leaves reset on the second
rising edge of its clock after the reset input rises. Hold each reset low for
at least four cycles of its own clock.

``rst_n`` alone
~~~~~~~~~~~~~~~

From the moment ``rst_n`` falls, ``pix_ready`` and ``res_valid`` are low. No
word is taken or offered at the edge where ``rst_n`` falls. The packet in
progress on each stream is abandoned: the fetch unit must drop the rest of
its packet, and the result receiver must drop the partial result packet.
All blocks in flight and pending results are lost, the window-valid flag and
the registers are cleared as listed under Registers, and a pending BIST
request is dropped. The first packet after reset must be a row-start packet,
otherwise it is answered with a window error. The SRAM contents survive but are not used until a row-start
packet has rebuilt the window. Ring requests that arrive during the reset
complete with status 1, but one that arrives within two ``ring_clk`` cycles
of the rise of ``rst_n`` may complete either way. An access that the crossing
performs at the first two ``clk`` edges after ``rst_n`` falls still completes
with status 0, and a write in it is cleared by the reset. ``pix_ready`` rises after the third rising edge of ``clk``
that follows the rise of ``rst_n``, so a word offered from the start is taken
at the fourth edge.

``ring_rst_n`` alone
~~~~~~~~~~~~~~~~~~~~

From the moment ``ring_rst_n`` falls, ``ring_out_valid`` is low. A request
that the node had taken is abandoned without a response: a write in it takes
effect once or not at all, never twice. The ring master must drop that access
and repeat it after the reset if needed. A request for this node that arrives
at the first two ``ring_clk`` edges after ``ring_rst_n`` falls may still be
taken, and is then abandoned in the same way. Messages on ``ring_in`` are
taken and passed from the third rising edge of ``ring_clk`` after
``ring_rst_n`` rises, and dropped before it. The engine keeps processing packets with its last
register values.

Crossing between the domains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request crosses from ``ring_clk`` to ``clk`` by a four-phase handshake with
held address and data. The ring side raises its request level only while it
sees the acknowledge low, and the main side performs the access once for each
rising request. Both sides take their reset from a copy that is asserted at
the second rising edge of their clock after the reset input falls, and
released with the rest of their domain. From that
edge until the main side leaves reset, its acknowledge follows the
synchronized request and reports status 1, and from that edge on, while the
ring side is in reset, its request is low. Neither reset therefore repeats a write or starts one from
stale data.

Where requests meet
-------------------

* A ring access during packet traffic is served at once and does not stall
  the streams.
* A write of ``INTRA_BIAS`` or ``BACKWARD_BIAS`` during traffic applies to
  results formatted after it, and which block is the first to use it is free
  within these bounds:

  * A result packet whose word 0 was offered before the request arrived on
    ``ring_in`` uses the old value, so the hints of an offered word never
    change.
  * Every result of a packet whose last pixel word is taken after the
    response has left on ``ring_out`` uses the new value.
  * The five hints of one result packet use the same value, and once a
    result uses the new value, no later result uses the old one.

  Write the biases while ``STATUS`` shows idle to get a known boundary. They
  are written by separate accesses, so while you change both during traffic,
  a result can use the new value of one and the old value of the other.
* A BIST request during traffic waits for the packet boundary and for the
  engine to drain, as described above. Packets are never dropped for BIST.
* The strip of a packet overwrites window memory that the previous block's
  sub-pel refinement may still read. The engine orders these itself: a strip
  row is written only after the refinement has read that window row, so the
  order of the two is fixed and invisible at the ports, apart from
  ``pix_ready`` being low for the wait.
