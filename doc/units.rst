Barite-ME units
===============

The engine is one clock domain (``clk``) around a small ring node in
``ring_clk``. This guide gives each RTL unit, its file, and the signals between
units, so that every unit can be built and tested on its own. Behaviour at the
ports is in the interface guide, and the bit-exact algorithm is in its
Algorithm section.

Conventions
-----------

* One module per file in ``rtl/``, named as the module. SystemVerilog, with
  ``always_ff`` and ``always_comb``, one statement per line.
* Every unit in the main domain has ``clk``, ``rst_n`` and ``test_mode``.
  ``rst_n`` here is the output of the main reset synchronizer: it falls
  asynchronously and rises on a clock edge. Units use it as a synchronous reset
  of control registers (``if (!rst_n) state <= IDLE;``). Datapath registers
  have no reset.
* A register bank of 16 or more flops that shares an enable is clocked
  through ``me_clock_gate``, whose enable is ``enable | ~rst_n`` so that gated
  registers see the reset.
* Memory ports of units are plain: ``ce``, ``we``, ``addr``, ``wd`` out and
  ``rd`` in. Read data is valid in the cycle after a read with ``ce`` high and
  ``we`` low, and is undefined in any other cycle. The top level places the
  wrappers, which hold the BIST multiplexers.
* Vectors are signed, two's complement: integer x in 7 bits, integer y in 6
  bits, half-pel x and y in 8 bits.
* ``COLUMNS`` is a parameter of ``barite_me`` (default 32, from 25 to 40),
  passed down to the search.

Files
-----

=====================  =======================================================
module                 function
=====================  =======================================================
``barite_me``          top: ports, reset synchronizers, units, memory wrappers
``me_parser``          header and length checks, word steering, ``pix_ready``
``me_binarizer``       bit planes of strips and of the current block
``me_intra``           row-mean intra costs of the block and quadrants
``me_pixel_store``     pixel memory addressing, strip writes, sub-pel reads,
                       the fence
``me_sequencer``       block order, descriptor queue, window-valid flag,
                       start of search, sub-pel and result
``me_search``          LV1, LV2 and LV3 search control and bit memories
``me_lv1_window``      LV1 window shift registers of both references
``me_column_array``    ``COLUMNS`` columns with forward and backward lanes
``me_column``          one column: shift mux, XOR, popcount, accumulators
``me_argmin``          best candidate of a level, block and quadrants
``me_subpel``          half-pel sweep of both references in lockstep
``me_result``          mode hints, result packing, result stream
``me_ring_node``       ring protocol in ``ring_clk``
``me_ring_cdc``        four-phase request and acknowledge with held data
``me_regs``            register file in ``clk``
``me_bist``            March C- controller for all 11 macros
``me_sram_256x64``     wrapper of ``fakeram_256x64`` with BIST multiplexer
``me_sram_128x64``     wrapper of ``fakeram7_128x64``
``me_sram_32x46``      wrapper of ``fakeram_32x46``
``me_regfile_64x64``   wrapper of ``fakeregfile_64x64``
``me_clock_gate``      wrapper of ``ICGx1_ASAP7_75t_R``
``me_sync2``           two-flop synchronizer
``me_reset_sync``      reset synchronizer
=====================  =======================================================

Project models of ``fakeram7_128x64`` and ``fakeregfile_64x64``, written from
their Liberty pins, are in ``rtl/macros/``.

Block flow
----------

Packet k goes through these steps. The sequencer enforces every "after".

1. Header and current block, when current buffer k mod 2 is free (the search
   and the sub-pel sweep of block k - 2 are done), the descriptor queue has
   room and no BIST is pending. The parser stalls one cycle per current row,
   because the current memory takes one 64-bit word per cycle.
2. Strip, after the search of block k - 1 is done. Strip bits go to the search
   memories, and strip pixels to the pixel memories behind the fence.
3. Search of block k, after every bit of its strip is written, when the packet
   has no error.
4. Sub-pel sweep of block k, after its search is done and after the result
   unit has taken block k - 1.
5. Result of block k, after its sweep is done (at once, in order, for a
   packet with an error).

Memories
--------

Pixel memories ``pixel[r][m]``, m = 0 to 2, are fakeram_256x64. The window's
word column w (8 pixels, columns 8w to 8w + 7) of row y is at physical column
p = (base + w) mod 12, in memory p mod 3 at address 4y + p / 3. Pixel k of
the word is bits 8k + 7 to 8k. ``base`` advances by 2 at the end of each strip,
so a strip is written at physical columns base and base + 1 (its window
columns 10 and 11 once base has moved), and the west neighbours of its first
column come from physical column base + 11 (window column 9 then), in the
third memory.

Full-resolution bits ``lv3[r]`` are fakeram7_128x64: eight slots of 16 words,
slot s at addresses 16s to 16s + 15, word k holding rows 4k to 4k + 3 of the
slot's 16 bit columns, row 4k + n in bits 16n + 15 to 16n. Bit i of a row is
the slot's i-th column, west first. Each strip fills the next slot.

Half-resolution bits ``lv2[r]`` are fakeram_32x46: word hr holds half row hr,
bit k is window half column k + 1 (1 to 46). Each strip shifts every word
down by 8 bits and fills bits 38 to 45.

The LV1 window is flip-flops: per reference 16 rows of 22 bits, bit k being
quarter column k + 1. Each strip shifts every row down by 4 bits and fills
bits 18 to 21.

``current`` is fakeregfile_64x64. Block buffer b uses addresses 32b to
32b + 31, row j at 32b + 2j (pixels 0 to 7) and 32b + 2j + 1 (pixels 8 to 15).

Signals between units
---------------------

Binarizer to search
~~~~~~~~~~~~~~~~~~~

=================  ===  =====  ===============================================
signal             dir  width  meaning
=================  ===  =====  ===============================================
``bits_valid``     in   1      one beat offered
``bits_ready``     out  1      beat taken when both are high
``bits_ref``       in   1      reference of every row in the beat
``bits_end``       in   1      this beat only closes the strip of
                               ``bits_ref`` and carries no row
``bits_l3_valid``  in   1      the beat carries a full-resolution row
``bits_l3_row``    in   6      row of the level-3 plane, 0 to 63
``bits_l3_data``   in   16     completed columns of that row, west first
``bits_l2_valid``  in   1      the beat carries a half-resolution row
``bits_l2_row``    in   5      row of the level-2 plane, 0 to 31
``bits_l2_data``   in   8      completed columns of that row, west first
``bits_l1_valid``  in   1      the beat carries a quarter-resolution row
``bits_l1_row``    in   4      row of the level-1 plane, 0 to 15
``bits_l1_data``   in   4      completed columns of that row, west first
``cur_valid``      in   1      current block bits, one cycle
``cur_buf``        in   1      buffer written
``cur_bits3``      in   256    bit 16j + i is row j, column i
``cur_bits2``      in   64     bit 8j + i
``cur_bits1``      in   16     bit 4j + i
=================  ===  =====  ===============================================

A beat carries at most one row of each level, all of reference ``bits_ref``.
For each strip of a reference, the search unit receives level-3 rows 0 to 63,
level-2 rows 0 to 31 and level-1 rows 0 to 15, each level in increasing
order, then one ``bits_end`` beat. Levels and references may interleave, and
a beat may carry any one or two of the levels alone. An offered beat is held
until it is taken. The completed columns of a strip are window columns 79 to
94, 39 to 46 and 19 to 22 of the next block's window. A row-start packet
sends six such strips per reference, and the window is then complete.

The binarizer sends one beat per strip row slot. The beat of strip row r (1
to 63) carries level-3 row r - 1, level-2 row r / 2 - 1 when r is odd and at
least 3, and level-1 row r / 4 - 1 when r is 3 modulo 4 and at least 7
(integer division). The flush slot after row 63 gives a beat with level-3 row
63, level-2 row 31 and level-1 row 15, followed by the end beat. A strip of
one reference is therefore 65 beats, and a bidirectional strip 130.

Both ends of the interface are registered. Every ``bits_*`` signal leaves a
flop at the binarizer's output, and ``bits_ready`` leaves a flop in the search
unit, which holds taken beats in a two-entry register (one beat and one spare)
and lowers ``bits_ready`` only when the spare is full or a search runs. A held
beat keeps ``busy`` high, so a search never starts on a half-written strip.
The sequencer counts end beats at this handshake for the packet whose strip
it is, until that packet's result is taken.

The search unit shifts each level-2 row by a read-modify-write on the
single-port memory. It reads the row that it expects next whenever the memory
is free, and compares the row hits a cycle ahead, so that with the
binarizer's order every beat moves on in the cycle after it is taken.
Level-3 rows are collected four to a memory word and level-1 rows are shifted
into flip-flops through registers, so neither ever waits.

Sequencer and search
~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  ===============================================
signal             dir  width  meaning
=================  ===  =====  ===============================================
``start``          in   1      one-cycle start, only when ``busy`` is low
``start_buf``      in   1      current bits buffer to use
``start_mask``     in   2      bit 0 forward, bit 1 backward
``busy``           out  1      search running or bit writes not yet settled
``done``           out  1      one cycle; results valid until the next start
``mv_x``           out  2x7    block integer vector x per reference
``mv_y``           out  2x6    block integer vector y
``cost``           out  2x9    block binary cost
``q_mv_x``         out  2x4x7  quadrant integer vector x
``q_mv_y``         out  2x4x6  quadrant integer vector y
``q_cost``         out  2x4x7  quadrant binary cost
=================  ===  =====  ===============================================

``bits_ready`` is low while a search runs. Packed arrays are indexed
``[reference][quadrant]``, reference 0 forward.

Sub-pel unit
~~~~~~~~~~~~

``me_subpel`` runs both references in lockstep on a fixed schedule of three
cycles per reference row, so that one read of each current row serves both.

=================  ===  =======  =============================================
signal             dir  width    meaning
=================  ===  =======  =============================================
``start``          in   1        one cycle; latches the search results below
``start_mask``     in   2        searched references
``start_buf``      in   1        current buffer
``in_*``           in            the search unit's ``mv_x`` to ``q_cost``
``busy``           out  1
``done``           out  1        one cycle; outputs valid until next start
``rd_req``         out  2        per reference: read three words
``rd_row``         out  2x6      window row
``rd_col``         out  2x4      first window word column, 0 to 9
``rd_data``        in   2x192    words rd_col to rd_col + 2, the cycle after
``fence_row``      out  2x7      rows below it may be overwritten; 64 when
                                 idle or when every read of the sweep is made
``cur_ce``         out  1        current memory read
``cur_addr``       out  6
``cur_rd``         in   64
``hp_x``,          out  2x8      block half-pel vector
``hp_y``
``sad``            out  2x16     block SAD
``q_hp_x``,        out  2x4x8    quadrant half-pel vectors
``q_hp_y``
``q_sad``          out  2x4x16   quadrant SADs
``int_*``          out           the latched search results, passed on
=================  ===  =======  =============================================

Sub-pel reads have priority in the pixel store and are never refused. A row
whose 18 pixels span four words (integer vector x a multiple of 8) is read as
two requests. The forward reference makes both in the row's own three cycles,
in its first and second cycle. The backward reference makes its second request
in the last cycle of the row before (for the first row, in its own second
cycle), so that when both references are split, each leaves its memories free
for strip rows in one cycle of every three.

Pixel store
~~~~~~~~~~~

``me_pixel_store`` owns ``base`` and the addressing of the six pixel memories.

=================  ======  =======  =============================================
signal             dir     width    meaning
=================  ======  =======  =============================================
``strip_valid``    in      1        strip row offered by the parser
``strip_ready``    out     1        taken when both are high
``strip_ref``      in      1
``strip_row``      in      6        window row
``strip_data``     in      128      16 strip pixels
``nb_valid``       out     1        a neighbour word and its strip row, to the
                                    binarizer, the cycle after
``nb_ref``,        out
``nb_row``
``nb_data``        out     192      window column 9's word in bits 63:0 and the
                                    strip row in bits 191:64
``strip_end``      in      1        with a strip row: the last row of its
                                    strip, after which ``base`` advances by 2
``sp_*``           in/out           the sub-pel read ports and ``fence_row``
``mem_*``          out/in           six memory ports, index 3r + m
=================  ======  =======  =============================================

Strip rows pass a two-entry buffer, so ``strip_ready`` comes from a flop and
a row is written one or two cycles after the parser hands it over. A strip row
of reference r and window row y is written only when y is below
``fence_row[r]``, and when no sub-pel read uses the same memory in that cycle.
The parser hands over current rows only while the store is empty, so strip
and current rows never meet in the binarizer.

Result unit
~~~~~~~~~~~

``me_result`` takes one block at a time into a 12-word buffer and sends it.

=================  ======  =====  ===============================================
signal             dir     width  meaning
=================  ======  =====  ===============================================
``fmt_valid``      in      1      block offered by the sequencer
``fmt_ready``      out     1      taken when both are high; buffer free
``fmt_tag``        in      16
``fmt_mask``       in      2
``fmt_row_start``  in      1
``fmt_errors``     in      3      bit 0 window, 1 length, 2 header error
``fmt_intra``      in      16     block intra cost
``fmt_q_intra``    in      4x16   quadrant intra costs
``bias``           in      16     ``INTRA_BIAS``
``sp_*``           in             the sub-pel unit's outputs
``res_*``          out/in         the result stream ports
``sent``           out     1      one cycle per result packet sent
``sent_error``     out     1      with ``sent``, the packet had an error flag
=================  ======  =====  ===============================================

``res_valid`` is the buffer's valid bit AND ``rst_n``.

Ring, registers and BIST
~~~~~~~~~~~~~~~~~~~~~~~~

``me_regs`` serves one access per rising request from ``me_ring_cdc`` and
drives ``bias`` and ``bist_request``. It reads ``window_valid`` and ``idle``
from the sequencer, counts ``sent`` and ``sent_error``, and holds the BIST
status. ``me_bist`` starts when ``bist_request`` is pending and the sequencer
reports ``idle``, raises ``bist_active`` (the sequencer accepts no header while
``bist_pending`` is high), drives every wrapper's BIST port, and ends with a
one-cycle ``bist_done`` and an 11-bit fail map.

Wrappers
~~~~~~~~

Each wrapper has the functional port, a BIST port (``bist_en``, ``bist_ce``,
``bist_we``, ``bist_addr``, ``bist_wd``) and one read data output. With
``bist_en`` high the BIST port drives the macro. The wrapper registers the
BIST port beside its macro, so a BIST access reaches the macro one cycle after
the controller issues it, and the controller compares one cycle later to
match.

Resets
~~~~~~

``me_reset_sync`` gives three outputs. ``rst_n`` is the synchronous reset of the
domain's control registers, and ``port_rst_n``, one flop further down the
same chain, gates ``pix_ready``, ``res_valid`` and ``ring_out_valid``. Both
fall asynchronously with the reset input. ``port_rst_n`` rises one edge after
``rst_n``, which no port sees, because every handshake register leaves reset
one edge after ``rst_n``. The separate flop keeps the reset tree off the port
paths. ``sync_rst_n`` resets the register crossing and the ring node's
``take``. Two flops without asynchronous clear sample the reset input for it,
so it falls at the second clock edge after the reset input and rises with
``rst_n``. The crossing then never sees a reset fall between two edges, where
its request flop and held-bus gate, or the bits of its reply, could resolve it
apart. ``ring_out_data`` and ``ring_out_valid`` load only while the ring's
``rst_n`` is high, so the data holds from the moment ``ring_rst_n`` falls.
