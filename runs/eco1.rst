ECO 1: backward-reference bias (release 1.1)
=============================================

ECO 1 adds the ``BACKWARD_BIAS`` register at ring address 0x07 and weighs the
backward SAD with it in every mode hint (``doc/interface.rst``, Mode hints).
The release 1.0 RTL, bench, model and flow stay as they are. The change is
three patches in ``eco/``, which ``make eco1-sources`` applies to a copy,
the place stage ``flow/eco1_place.tcl``, which starts from the release 1.0
final database, and the route stage ``flow/eco1_route.tcl``. The routed
repair and final stage of release 1.0 (``flow/eco.tcl``, ``flow/final.tcl``)
then run unchanged on the ECO's build folder. The figures below come from
run EC4, the stages of commit afd9800 on the release 1.0 database of build
B2 (commit 321bdde from a clean checkout), and from its sign-off S18. EC4
routed, but its database holds routing violations and misses setup, so
release 1.1 is not signed off (Open, below).

Patch
-----

``eco/rtl.patch`` touches four files: the register file gets the register,
its decode, its read-back and its own clock gate, the result formatter adds
the bias to the block and quadrant backward SADs at 17 bits, the hint
comparator takes the biased backward sum, and ``ID`` reads 0x4D450101. The
register is not registered again beside the adders, as ``INTRA_BIAS`` is,
because the ECO places it beside them. ``eco/tb.patch`` adds the bench run
``backward`` and moves the unused-address probe of ``ring`` from 0x07 to
0x09, and ``eco/model.patch`` adds the bias to the model, 60 checks to its
self-check and the ``carry`` case to the case generator. The bench passes all
twelve runs in about 4.4 s of simulation, and ``backward`` fails on the
release 1.0 RTL at its first check:

.. code-block:: text

   BENCH FAIL: register 0x00 reads 4d450100, expected 4d450101

Carry case
----------

Review row E2 asks for a block of zeros against windows of 255 at the ports.
The ``carry`` case holds a bidirectional row and a backward-only row, each a
row start and one normal packet of such blocks. Every block SAD is then
0xFF00, every quadrant SAD 0x3FC0 and every intra cost 0. ``backward`` streams
the case with ``INTRA_BIAS`` 0xFFFF twice, at ``BACKWARD_BIAS`` 0x00FF, where
the backward block sum ties the intra sum at 0xFFFF, and at 0x0100, where it
carries into bit 16. The mode-hint rule of the interface guide and the
patched model give these hints:

.. list-table::
   :header-rows: 1

   * - packet
     - ``BACKWARD_BIAS`` 0x00FF
     - ``BACKWARD_BIAS`` 0x0100
   * - both directions
     - block 0, quadrants 0
     - block 0, quadrants 0
   * - backward only
     - block 1, quadrants 1
     - block 2, quadrants 1

Row E2 had given hint 2 for the backward-only packet without naming the
quadrants. Their backward sums are 0x40C0, far below the intra sum, so they
stay backward, and the row now says so. The bench compares every carry
result with this table, beside its usual check of the hints against the
result's own costs.

The loader of the bench marked the end of ``packets.hex`` with an all-ones
word, which the last word of a carry packet (255s with ``pix_last``) equals.
It now reads the file behind ones and again behind zeros. Copies of
``carry`` with its last line removed, and with that line repeated, both stop
the run at loading:

.. code-block:: text

   BENCH FAIL: case carry: packets.hex does not hold 1412 words

The eleven release 1.0 cases come out of the patched generator byte for byte
as committed. The logs of the eleven release 1.0 runs of the ECO bench are
the same as before the change, apart from the line number of ``$finish``.
With the case in, the ECO bench passes all twelve runs and coverage stays
full:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 108 s
   figures: bench_cycles_per_block=247 bench_latency_max_cycles=189 bench_steady_start_ns=1103.7 bench_steady_end_ns=9384.7
   PASS  coverage     5 of 5 items passed, 129 s
   pass lines 100 % (at least 90), 1492 of 1492 covered
   pass branches 100 % (at least 90), 605 of 605 covered

.. list-table::
   :header-rows: 1

   * - run ``backward``
     - before
     - with ``carry``
   * - results checked
     - 154
     - 162
   * - clk cycles
     - 86,449
     - 91,399

The new checks were seen to fail on scratch copies that were not kept: the
fixed table with hint 2 in every part of the backward-only packet at 0x0100,
then the release 1.0 RTL under a run that streams ``carry`` alone and takes
0x0100 as the bias without writing it, since release 1.0 has no such
register, and last the patched RTL with a 16-bit backward block sum:

.. code-block:: text

   fail run/test=backward: BENCH FAIL: carry result 2 at BACKWARD_BIAS 0x0100: block 2, quadrants 1 1 1 1, expected block 2, quadrants 2 2 2 2
   fail run/test=carry: BENCH FAIL: mismatch in case carry, result 2, word 0: expected 0_000001560006c002, got 0_000001550006c002
   fail run/test=carry: BENCH FAIL: mismatch in case carry, result 0, word 0: expected 0_000000000007c000, got 0_000000010007c000

With the 16-bit sum, the full ``backward`` run already fails earlier, in
``headers`` at ``BACKWARD_BIAS`` 0xFFFF. The case therefore adds the largest
SADs with a small bias and a fixed table of hints, not a fault that the run
missed before.

Cones
-----

The patched RTL is synthesized with the release 1.0 settings.
``scripts/eco_cones.py`` simulates both netlists on 16,384 random patterns
from matching register states and compares every register's next state, the
enable of every clock gate, every macro input and every output port. Inferred
clock gates are matched by the first register that they clock, and registers
by their names without the flop kind that synthesis appends. Twenty-seven
endpoints changed and seventeen are new:

.. code-block:: text

   eco cones: 90593 / 90299 / 97546 instances in the old synthesis, the new synthesis and the final netlist
   eco cones: 27 endpoints changed, 17 added, 0 removed
   eco cones: 1552 cells, 1569 nets, 456 existing nets tapped, 17 new registers or gates

The changed endpoints are the 16 bits of the register read-back
(``response_data``), bit 1 of its status, and the ten hint flops. A cone is
cut at a release 1.0 net of the same function where that net is no deeper
than the new one. Without the depth bound, the first run cut the hint cones
inside the old intra-bias adders and ended 122 ps short on the placed
estimate, because the new comparators then followed the whole old carry
chain.

Place stage
-----------

``flow/eco1_place.tcl`` frees the changed register inputs, builds the new
cones under new names, and sweeps the old cone cells that no longer drive
anything. The 16 new flops are scan flops like the others, and their clock
gate is an ICGx4, as the tree stage makes every gate of more than five
registers. Run EC4 gave:

.. code-block:: text

   eco1: 123 tapped nets with four or more new loads buffered
   eco1: 1692 cells added, 995 removed
   eco1: u_regs.u_backward_bias_gate.u_icg clocked from clknet_leaf_399_clk, 5.254 um from its buffer
   eco1: u_regs.u_backward_bias_gate.u_icg test enable from test_mode_leaf_12
   eco1: scan u_result.dir_word\[474\]$_DFF_P_ -> 16 new flops -> u_result.dir_word\[472\]$_DFF_P_/SI
   eco1: 1698 new cells legalized, 0 cells of release 1.0 moved, 1571 fill cells replaced
   eco1: 2152 fill cells added in the gaps
   eco1: 2250 nets changed of 98776

``ec4.png`` is EC4's final layout, drawn by ``scripts/layout_image.py``
from its final DEF. It does not mark the new cells apart from the others.

The new cells go to the centre of what they connect to, a new register to the
centre of its loads, and are sized on the placed estimate with every cell and
net of release 1.0 held. The fill is taken out, every release 1.0 cell is
fixed, and the new cells are legalized with a site of padding on each side.
The fill goes back wherever no new cell landed, and the gaps get new fill of
the replaced cell's flavour. The new flops follow the nearest clk scan flop,
``u_result.dir_word[474]``, and a buffer of their own on the chain's entry
net lets the hold repair pad that step, because the new gate's clock arrives
later than the anchor's. The scan-shift check on the ECO netlist gives the
chain and its new length (Checks, below).

In EC3 the worst new path started at ``u_result.bias_q[0]``, a release 1.0
flop whose output the new cones load 26 times. The sizing holds every release
1.0 net, so it could not buffer that net, and freeing the tapped nets alone
does not serve either: ``repair_design`` then stops, since a buffer in front
of a held load is refused.

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin '_138228_/B' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net _004478_

The stage therefore puts a buffer of its own between each tap with four or
more new loads and those loads (123 of the 456 taps). The release 1.0 driver
then sees one load in their place, and the buffer's output net is new, so
the sizing may work on it. Setup on the placed estimate now ends positive,
against -44.3 ps after sizing in EC3:

.. code-block:: text

   worst slack max -71.02
   [INFO RSZ-0040] Inserted 5 buffers.
   [INFO RSZ-0051] Resized 107 instances: 5 up, 0 up match, 0 down, 102 VT
   worst slack max 7.92
   worst slack min 6.24

Routing
-------

The ECO is meant to route only the nets whose pins changed. Runs EC1 and EC2
routed the 2,123 changed nets of that time with the router's incremental
mode, and both stopped on a pin of an unchanged flop once the router began
to rip up nets that were already routed. EC3 then routed every net again,
which reached no violation in 55 minutes at a peak of 45.5 GB.

``flow/eco1_route.tcl`` (EC4) rips up the 2,250 changed nets, computes pin
access for every cell again, and routes. On DRT-1231 it rips up the nets of
the named cell too and routes again, and after a second stop it rips up
every net, as EC3 did. The first two runs stopped in the router's third
pass, each on a different unchanged flop of the sub-pel unit, so the
ripped-up nets of the first cell did not help the second run:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3629.
   [INFO DRT-0199]   Number of violations = 705.
   [ERROR DRT-1231] Pin u_subpel.g_ref\[1\].a3_quad\[19\]$_DFF_P_/D does not have access point
   [INFO DRT-0199]   Number of violations = 4551.
   [INFO DRT-0199]   Number of violations = 1366.
   [ERROR DRT-1231] Pin u_subpel.g_ref\[0\].acc\[197\]$_DFF_P_/SE does not have access point
   eco1: DRT-1231 again in attempt 2; every net is ripped up

The first pin is the one on which EC1 and EC2 stopped. The route of every
net, in the same session after the two stopped runs, did not converge. It
held 1,317 violations from its sixth pass to its last:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 25461.
   [INFO DRT-0199]   Number of violations = 3750.
   [INFO DRT-0199]   Number of violations = 2782.
   [INFO DRT-0199]   Number of violations = 1364.
   [INFO DRT-0199]   Number of violations = 1318.
   [INFO DRT-0199]   Number of violations = 1317.
   [INFO DRT-0267] cpu time = 05:43:57, elapsed time = 00:47:30, memory = 40764.57 (MB), peak = 44101.25 (MB)
   eco1: 98774 nets routed again of 98776 in 3 detailed route runs

Of the 1,317 violations, 902 name a net of the ECO, mostly
end-of-line keep-outs, shorts and spacing beside the new cells and against
the rails. The stage checked only for open nets and saved the database
regardless; it now fails on any violation left in ``route/drc.rpt``. The
whole route stage took 7,827 s (2 h 10 min). Whether the route of every net
fails to converge because of the new placement (1,698 cells against 1,571
in EC3) or because it ran in the session of the two stopped runs has not
been separated.

Timing
------

``flow/eco.tcl``, the routed repair of release 1.0, ran unchanged on the
ECO's route database. On the extracted wires it found -129.9 ps of setup and
-10.2 ps of hold, and its 104 threshold-voltage swaps (89 to SLVT, 15 to
RVT, no outline changed) left:

.. code-block:: text

   worst slack max -101.09
   worst slack min -1.39
   tns max -505.84
   eco: setup endpoints under 0: 10, hold endpoints under 0: 1, pins over the slew limit: 0

The hold miss is ``u_front.u_parser.spare_data[125]`` (-1.4 ps), a release
1.0 path that moved only because every net was routed again. The worst setup
path runs from the new ``backward_bias[2]`` through 18 cells of the new sums
to ``u_result.q_hint[5]``:

.. code-block:: text

                      340.4  340.4   clock network delay (propagated)
     8   12.5  126.3  126.8  467.2 v backward_bias[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                            1229.1   data arrival time
                      275.3 1164.2   clock network delay (propagated)
                            -101.1   slack (VIOLATED)

Two causes stand out. The new flops are clocked 65 ps later than the hint
flops, because their gate hangs below a leaf of the tree and no branch was
balanced for it. And the sizing ran on positions from before legalization,
with the new gate's clock net not yet routed, so its estimate (+7.9 ps)
was 138 ps better than the routed result. Taking the gate's clock from the
level above the leaves and sizing again after legalization are the next
steps; neither has run.

Power and static drop of the ECO database come from its sign-off run
(below).

Sign-off
--------

S18 is ``signoff run signoff/barite_me_eco1.toml -j 8`` on EC4's final
database, run in the build folder of B2 beside the release 1.0 sign-off of
B2. It ends ``SIGNOFF FAIL`` with 26 checks passing:

.. code-block:: text

   FAIL  frozen       5 of 7 items passed, 334 s
   FAIL  slack        39 of 42 items passed, 429 s
           fail setup/func/SS: -0.10109 ns (at least 0), backward_bias[2]$_DFF_P_/QN to u_result.q_hint[5]$_SDFF_PP0_/D; 10 of 43871 endpoints miss, by 0.5058 ns in all
           fail hold/func/FF: -0.001336 ns (at least 0), pix_data[125] to u_front.u_parser.spare_data[125]$_DFF_P_/D; 1 of 43869 endpoints miss, by 0.001336 ns in all
   PASS  mutants      2 of 2 items passed, 1879 s
   FAIL  goals        6 of 7 items passed, 0 s
           fail nets_rerouted: 71097 (at most 2500)
   SIGNOFF FAIL barite_me_eco1 (not signed off): 26 passed; failed: frozen, slack, goals; not applicable: antenna, rebuilt, levels, faults, record

The ``frozen`` failure was the table's: it listed the replaced fill, which
the check does not count as placement, and left out the 16 new flops, which
``clock_tree`` counts as added sinks. ``scripts/eco_frozen.py`` now lists the
removed cone cells, the gate and the 16 flops by the names that the check
prints, and ``signoff run signoff/barite_me_eco1.toml --only frozen`` on the
same database then passes all seven items. ``equiv``, ``rtl``, ``gatesim``,
``bench``, ``coverage``, ``crossings``, ``routing``, ``drc`` (101 of 504
windows), ``lvs``, ``power`` and ``ir`` pass. The mutants stand at 27 of 30
and 15 of 20 caught, as for release 1.0. The sign-off's ``routing`` and
sampled ``drc`` pass although the router reported 1,317 violations, which
stay open on the router's own report.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (S17)
     - ECO 1 (S18)
   * - setup slack at SS
     - +6.3 ps
     - -101.1 ps
   * - hold slack
     - +2.3 ps
     - -1.3 ps
   * - power at the workload
     - 93.99 mW
     - 94.02 mW
   * - static drop
     - 1.80%
     - 1.80%
   * - cell area
     - 16,183 um2
     - 16,269 um2
   * - cells added, removed, resized, moved
     - n/a
     - 1,698, 995, 41, 0
   * - nets routed again
     - n/a
     - 71,097

The run wrote its figures to ``runs/signoff.csv`` with ``--record``. They are
not committed, since a failing run is no reference for the release.

Checks on the ECO netlist
-------------------------

The project's own checks ran on EC4's final database and netlist
(``make eco1-signoff`` runs them with ``ECO1_CHECKS``):

.. code-block:: text

   check-layout:  48 passed, 0 failed (floorplan); 4 passed, 0 failed (routed wiring)
   scan_shift: scan chain 11 traced:  1380 flops on clk, output direct
   scan chain 11: 1380 flops, direct output, 256 bits checked, 0 mismatches, PASS
   SCAN SHIFT PASS
   reset_x: rtl      PASS
   reset_x: netlist  PASS
   bist_netlist: PASS

Every chain flushes, and chain 11 grows from 1,364 to 1,380 flops. The
first BIST run failed on every case at its first read, because the bench
of release 1.0 expects the ``ID`` of release 1.0:

.. code-block:: text

   bist_netlist_tb: 143.4 ns: ID reads 4d450101, expected 4d450100

``eco/tb.patch`` now gives the patched copy of that bench the new ``ID``,
and ``scripts/bist_netlist.py`` takes the bench from ``CHECK_TB``, which the
ECO's checks point at the patched copy. All twelve cases then pass.

Final stage
-----------

``flow/final.tcl`` read the tree constraints before the extracted wires, so
its own report took the port budgets from unloaded clock nets. It now reads
them after the SPEF, with the scan inputs at their budget, as the routed
repair does. Run again on the release 1.0 ECO database of B1, the final
database, DEF and netlist are byte for byte those of B1, and the report
agrees with sign-off S17 within 0.9 ps at every corner:

.. list-table::
   :header-rows: 1

   * - worst slack (ps)
     - final stage before
     - final stage now
     - sign-off S17
   * - setup SS
     - +6.31
     - +6.31
     - +6.31
   * - setup TT
     - +93.06
     - +100.59
     - +100.48
   * - setup FF
     - +139.71
     - +146.05
     - +146.92
   * - hold SS
     - -4.18
     - +2.47
     - +2.33
   * - hold TT
     - -4.84
     - +6.16
     - +6.02
   * - hold FF
     - -7.48
     - +1.81
     - +2.72

Open
----

Release 1.1 is not signed off. ``signoff/pending`` lists the misses of S18
(``slack``, ``goals``) and the router's violations (``eco1_route``). What is
left, in order:

- Take the new gate's clock from the level above the tree leaves, so that
  the new flops launch with the hint flops, and size the new cells again
  after legalization on the legal positions.
- Route the changed nets alone. Three runs of the router's incremental mode
  stopped on DRT-1231 at unchanged flops, each on a cell that the router had
  ripped up itself, and ripping up the named cell's nets moved the stop to
  another cell. The route of every net that followed in the same session did
  not converge, while EC3's, in a session of its own, did.
- ``make signoff`` from a clean checkout of release 1.1 has not run. Build
  B2 ran the release 1.0 flow from a clean checkout of 321bdde, and the ECO
  stages of later commits were added to its build folder.
- The hand-off views of 1.1 were not built.
