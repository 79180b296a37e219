Barite-ME design review
=======================

The plan was reviewed before design work by working concrete cases through it:
area and pins against the floorplan, budgets across boundaries and corners,
the clock and power plans, and the design's own hazards. Each row gives the
failing case, its severity, the fix now in the specification, and the test or
run that covers it. Rows D1 to D11 came from the first review of the plan,
rows R1 to R4 from a second one, rows L1 to L4 from the runs on the 48%
outline, where they changed the layout plan, and row P1 from driving release
1.1 at its ports.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A block whose integer vector x is a multiple of 8 needs 18 pixels that
       span four words, and the first and last word are in the same pixel
       memory, so one read returns only 24 of them.
     - serious
     - Such a row is read in two cycles. The backward reference makes its
       second read in the last cycle of the row before, so that strip rows are
       held back no longer than for other vectors.
     - bench run ``edges`` (every multiple of 8, both references, then the
       ``split_reads`` case, whose north-east quadrants need the backward
       reference's second read of the first row)
   * - D2
     - At 24 columns, level 2 and level 3 need two passes and the worst block
       takes about 262 cycles, over the 256-cycle limit.
     - serious
     - ``COLUMNS`` is accepted from 25 to 40, and level 1 spreads its
       candidates over all columns.
     - bench run ``workload`` (``cycles_per_block``); cell counts per
       ``COLUMNS`` in the synthesis run record
   * - D3
     - The last column of a strip needs the first pixel of the next strip.
       Binarized with a replicated edge it can get the wrong bit, and the bit
       memories have no write mask to patch it later.
     - serious
     - Each strip completes the bit columns one step behind it, with west
       neighbours from the word before the strip.
     - bench run ``strips`` (edges at every strip boundary at all three
       levels)
   * - D4
     - Clamping level-2 and level-3 centres to the stored window lets level 3
       report +40, outside the range, and the sweep read a column that the
       next strip is writing.
     - serious
     - Centres are clamped to the search range (level 2 to +-17 and +-10,
       level 3 to +-36 and +-22), and half-pel positions outside the range are
       excluded.
     - bench run ``edges`` (every edge of the range, both references)
   * - D5
     - With toggle signalling, a one-sided reset returns a toggle to 0 and the
       other side repeats the last register write from held data.
     - serious
     - A four-phase level handshake (see R2). BIST starts only when the engine
       is idle.
     - bench runs ``reset_main`` and ``reset_ring``
   * - D6
     - Window pointers do not survive a reset, a BIST run or a short packet,
       so a later normal packet is searched in a misordered window.
     - serious
     - A window-valid flag, cleared by reset, BIST and any packet error and
       set by a complete row-start packet. A normal packet while it is clear
       is answered with a window error.
     - bench runs ``errors``, ``reset_main`` and ``bist``
   * - D7
     - The next packet's header and current block arrive during the search, so
       its tag and intra costs would replace those of the block being
       finished.
     - moderate
     - A two-entry descriptor queue.
     - every result word is compared in every bench run
   * - D8
     - A word offered at the edge where a reset is asserted is taken and lost,
       and gated registers keep their state through reset.
     - moderate
     - Port handshakes are ANDed with the asynchronously asserted reset, and
       clock-gate enables are forced on during reset.
     - bench runs ``reset_main`` and ``reset_ring``; four-state reset
       simulation
   * - D9
     - With every ICG test enable held at 1, OpenSTA times no gated register,
       so the flow repairs no hold on their scan paths.
     - moderate
     - The flow's constraints leave ``test_mode`` and ``scan_en`` free.
     - sign-off timing in mode ``shift`` at the fast corner
   * - D10
     - A 15 um bump pin on M9 breaks the 2 um width limit, and a checkerboard
       of bumps would join VDD and VSS on one M9 strap.
     - serious
     - Bump columns alternate rails, and each landing is parallel M9 straps of
       at most 2 um with the pin on them.
     - sign-off drc and routing; the project's floorplan check
   * - D11
     - A bump grid started at the west edge leaves the east corners, which
       hold three pixel memories each, far from any bump.
     - moderate
     - The bump array is centred on the die, and straps are sized by the drop
       at the worst corner.
     - sign-off ir at the peak workload, with the IR map in the run record
   * - R1
     - The shift mode holds ``test_mode`` at 1, so no clock passes an ICG and
       no gated register's scan path is timed in any mode. A hold miss between
       two gated branches would then sign off clean.
     - serious
     - The shift constraints hold only ``scan_en`` at 1 and leave
       ``test_mode`` free, so clocks pass the gates.
     - sign-off timing in mode ``shift`` (no unclocked register)
   * - R2
     - Toggle signalling in the crossing loops while one side is in reset and
       repeats a write every few ring cycles, and at power-up the two toggles
       are undefined.
     - serious
     - A four-phase handshake: the request resets to 0, the acknowledge
       follows the synchronized request while the main side is in reset, and
       the ring side starts an access only with the acknowledge low.
     - bench runs ``reset_main`` and ``reset_ring``
   * - R3
     - The ring has no back-pressure, but the node holds one access, so a
       second request or a passing message can meet a pending response.
     - moderate
     - The ring carries one access at a time, and its master sends the next
       request only after the last response has returned.
     - interface guide, "Register ring"; bench run ``ring``
   * - R4
     - A main reset in mid-packet leaves the parser and the fetch unit, and
       the result unit and the receiver, without an agreed packet boundary.
     - moderate
     - On ``rst_n`` both sides abandon their packets, and the first packet
       after reset must be a row-start packet.
     - bench run ``reset_main``
   * - L1
     - Each clock gate is balanced against the free registers, so its clock
       pin is clocked earlier by its own subtree (208 ps for the 151 registers
       of ``u_front.u_pixel_store.u_gate_head``), and its enable path misses
       setup.
     - serious
     - The registers of each gate are split into groups of at most 16 within
       30 um, each group gets its own copy of the gate at its centre, gates
       with more than five registers are ICGx4, and the clock tree ends at
       the gates' clock pins.
     - runs G7 to G10 (``runs/closure_groute.rst``), ``make clock-slew``
   * - L2
     - The scan enable reaches 20,554 scan flops and the test mode 2,000 gate
       test enables through the generic repair buffering, which left 404 ps
       of slew at gate test enables.
     - moderate
     - Both enables get a placed two-level tree by region, whose worst slew
       the global-route stage reports at each corner.
     - global-route reports of G9 and G10; sign-off ``electrical``
   * - L3
     - Chains stitched by location before the tree step between clock nets
       of different arrival, and each such step needs hold buffers.
     - moderate
     - After the tree each chain is reordered leaf by leaf, in segments of 40
       leaves, from the latest clock arrival to the earliest.
     - ``make hold-buffers`` on G8 to G9; ``make scan-shift``
   * - L4
     - The order of the pixel and result pins is part of the interface to the
       fetch unit and the core, but the pin placer chose it.
     - moderate
     - Every pin is placed from the pin table of ``scripts/pin_order.py``,
       which the floorplan check holds.
     - floorplan check, bad copies ``pin_order`` and ``pin_shifted``
   * - P1
     - A request for this node is on ``ring_in`` at a ``ring_clk`` edge, and
       ``ring_rst_n`` falls just before that edge. The request flop and the
       enable of the held-bus gate resolve the falling reset apart, and with
       the request at 1 and the gate closed the main side repeats the previous
       access from held data (a BIST start after a write of 1 to
       ``CONTROL``). When ``rst_n`` falls just before the edge that loads the
       reply, its 35 bits can mix old data with status 1 and data 0.
     - serious
     - Each reset synchronizer has two more flops without asynchronous clear,
       which sample the reset input, so their copy falls only at a clock
       edge and rises with the synchronizer output. The node's take and the crossing's
       request, held-bus gate and reply load take their reset from it. The
       asynchronously asserted copies still gate the port handshakes and the
       ring output register.
     - assertions in the crossing and the ring node that these resets fall
       only at a rising edge of their clocks, with bench runs ``reset_main``
       (``rst_n`` 150 ps before the edge that captures a read) and
       ``reset_ring`` (``ring_rst_n`` 1 ns before an edge with a request
       offered)

Review of ECO 1
---------------

The backward-reference bias of release 1.1 was reviewed before the patch was
written, against the interface guide, the plan and the change request, by
working the cases below through them. Rows E1 to E18 give each case, the
resolution now in the interface guide or the plan, and the check that covers
it. A block SAD is at most 0xFF00, a quadrant SAD 0x3FC0 and a block intra
cost 0x7F80, so the largest biased sums are 0x1FEFF and 0x17F7F, and 17 bits
always suffice.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 25

   * - id
     - case
     - severity
     - resolution
     - covered by
   * - E1
     - Tie order with both biases, for the block and for a quadrant: forward
       equal to backward plus bias, backward plus bias equal to intra plus
       bias, one below and one above each.
     - confirmation
     - The guide states that the block and the quadrants add the same
       unscaled bias values. The comparator follows the tie order.
     - bench run ``backward`` (tie counts); ``check_model.py`` tie checks
   * - E2
     - A biased backward SAD of 0x10000 or more, which a 16-bit adder wraps.
       0xFFFF plus 1 cannot come from a packet.
     - serious
     - The guide gives the operand ranges and 17-bit unsigned sums. The
       0xFFFF plus 1 case is a model check. At the ports a block of zeros
       against windows of 255, with ``INTRA_BIAS`` 0xFFFF and
       ``BACKWARD_BIAS`` 0x0100, gives hint 0 for the block and every
       quadrant when both directions are searched. When only backward is,
       the block hint is 2 and the quadrant hints stay 1, because a
       quadrant's backward sum is only 0x40C0.
     - bench run ``backward`` (sums that carry into bit 16, on the release
       1.0 cases at biases 0xFFFF and 0xFFFE, and the ``carry`` case, a
       block of zeros against windows of 255, at ``BACKWARD_BIAS`` 0x00FF
       and 0x0100 against fixed hints); ``check_model.py`` bit-16 checks
   * - E3
     - Backward plus bias equal to intra plus bias with a carry into bit 16
       (0x101DF on both sides).
     - confirmation
     - Backward wins the tie, one more bias gives intra.
     - bench run ``backward``; ``check_model.py``
   * - E4
     - In a backward-only row the bias weighs backward against intra, which
       release 1.0 never did.
     - moderate
     - The guide says so in the mode-hint section.
     - bench run ``backward`` (backward-only rows); ``check_model.py``
   * - E5
     - In a forward-only row the backward SAD registers hold a stale value.
     - serious
     - A direction that is not searched never wins, whatever the bias.
     - bench run ``backward`` (forward-only rows with ``BACKWARD_BIAS`` at
       0xFFFF); ``make reset-x``
   * - E6
     - Error packets: the comparators alone would give hint 2 or 1.
     - serious
     - The hints of an error result are zero whatever either bias holds, as
       in release 1.0.
     - bench runs ``errors`` and ``backward``
   * - E7
     - "Results formatted after the write" cannot be seen at the ports.
     - moderate
     - The guide bounds the effect of a write in port terms: results offered
       before the request use the old value, results accepted after the
       response the new one, and each result between uses one value for all
       five hints, never returning to the old one.
     - bench run ``backward`` (writes during traffic)
   * - E8
     - ``BACKWARD_BIAS`` reaches the hints one clk cycle before an
       ``INTRA_BIAS`` write would, and both biases changed during traffic can
       mix an old and a new value in one result.
     - confirmation
     - The guide says to write both while the engine is idle for a known
       boundary.
     - bench run ``backward`` (``INTRA_BIAS`` then ``BACKWARD_BIAS`` written
       while word 0 is held). The ``INTRA_BIAS`` half changes no hint on
       these cases, whose intra costs lie far above their SADs.
   * - E9
     - A bias write while word 0 is held under back-pressure.
     - serious
     - The hint register loads once a block, the cycle after capture, so an
       offered word never changes.
     - bench run ``backward``; the bench's stream-stability assertion
   * - E10
     - ``rst_n`` alone: ``BACKWARD_BIAS`` reads 0 after it, and an access
       near its release completes with status 1 (no effect) or 0 (done).
     - confirmation
     - The guide states the status rule for accesses near the release.
     - bench run ``backward`` (``rst_n`` alone, access in the first cycle
       after it)
   * - E11
     - ``ring_rst_n`` alone must not clear the register.
     - serious
     - The gate enable is the write or the synchronized ``rst_n``, and the
       guide says that ``ring_rst_n`` changes no register.
     - bench run ``backward`` (``ring_rst_n`` alone, access in the first
       ring cycle after it). A write cut off by the ring reset is accepted
       with its old or new value until the next ``rst_n``.
   * - E12
     - A BIST run and ``BACKWARD_BIAS``.
     - moderate
     - The guide says that BIST changes no register other than ``STATUS`` and
       ``BIST_FAIL``.
     - bench run ``backward``; ``make bist-netlist``
   * - E13
     - The register row, the reset list and bits 31:16.
     - minor
     - The guide lists the registers that ``rst_n`` clears, and unused bits
       read 0.
     - bench run ``backward`` (all-ones write reads back 0x0000FFFF)
   * - E14
     - Address 0x07 answers status 2 in release 1.0 and 0 in 1.1, and a
       partial decode could alias 0x47 or 0x87.
     - moderate
     - The guide gives the revisions' answers, and an unknown address reads
       back 0.
     - bench runs ``ring`` (its unused-address probe moves from 0x07 to
       0x09) and ``backward`` (0x08, 0x0F, 0x17, 0x47, 0x87 and 0xFF). The
       data of a status-2 answer is not checked.
   * - E15
     - ``ID`` has no field layout.
     - minor
     - Software compares the whole value, 0x4D450101 for release 1.1.
     - bench run ``backward``
   * - E16
     - At a bias of 0 every result must equal that of release 1.0.
     - confirmation
     - The comparison at 17 bits with a zero bias is the 16-bit comparison of
       release 1.0.
     - every release 1.0 bench run, unchanged; ``check_model.py`` replay of
       the release 1.0 cases
   * - E17
     - The change must add no pipeline stage.
     - serious
     - The hints stay one register after capture.
     - bench runs ``workload`` and ``edges`` (``cycles_per_block`` and
       ``latency_max_cycles`` as in release 1.0)
   * - E18
     - The new register is placed beside the hint adders, so its write data
       and its read path cross the die, and it must join a clk scan chain.
     - moderate
     - The ECO places the new cells by their connections, clocks the gate
       from a clk leaf and joins the flops to a clk chain.
     - ECO 1 sign-off (``slack``, ``clocks``); ``make scan-shift`` and
       ``make reset-x`` on the ECO netlist
