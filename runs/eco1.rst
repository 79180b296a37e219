ECO 1: backward-reference bias (release 1.1)
=============================================

ECO 1 adds the ``BACKWARD_BIAS`` register at ring address 0x07 and weighs the
backward SAD with it in every mode hint (``doc/interface.rst``, Mode hints).
The release 1.0 RTL, bench, model and flow stay as they are. The change is
three patches in ``eco/``, which ``make eco1-sources`` applies to a copy, and
the stage ``flow/eco1.tcl``, which starts from the release 1.0 final
database. The figures below come from run EC3 of the ECO stage as committed in
9cf7500, started from the release 1.0 final database of R13 (byte for byte
that of B1). EC3 routed, but its database is not closed and has not been
through sign-off, so release 1.1 is not signed off (Open, below).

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

ECO stage
---------

The stage frees the changed register inputs, builds the new cones under new
names, and sweeps the old cone cells that no longer drive anything. The 16
new flops are scan flops like the others, and their clock gate is an ICGx4,
as the tree stage makes every gate of more than five registers.

.. code-block:: text

   eco1: 1569 cells added, 995 removed
   eco1: u_regs.u_backward_bias_gate.u_icg clocked from clknet_leaf_401_clk, 6.314 um from its buffer
   eco1: u_regs.u_backward_bias_gate.u_icg test enable from test_mode_leaf_12
   eco1: scan u_result.dir_word\[472\]$_DFF_P_ -> 16 new flops -> u_result.dir_word\[473\]$_DFF_P_/SI
   eco1: 1571 new cells legalized, 0 cells of release 1.0 moved, 1467 fill cells replaced
   eco1: 2060 fill cells added in the gaps
   eco1: 2123 nets changed of 98649, all routed again

The new cells go to the centre of what they connect to, a new register to the
centre of its loads, and are sized on the placed estimate with every cell and
net of release 1.0 held. The fill is taken out, every release 1.0 cell is
fixed, and the new cells are legalized with a site of padding on each side.
The fill goes back wherever no new cell landed, and the gaps get new fill
of the replaced cell's flavour. The new flops follow the nearest clk scan
flop, ``u_result.dir_word[472]``, at position 207 of chain 11, which grows from 1,364 to 1,380 flops and keeps
a direct output (an even number of inverting stages). A buffer of their own on the chain's
entry net lets the hold repair pad that step, because the new gate's clock
arrives about 100 ps after the anchor's.

On the placed estimate the new hint cones start 81.6 ps short at SS, and
sizing the new cells alone (125 threshold-voltage swaps and upsizes, one
buffer) brings that to 44.3 ps:

.. code-block:: text

   worst slack max -81.56
   [INFO RSZ-0051] Resized 125 instances: 3 up, 0 up match, 0 down, 122 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -44.30
   worst slack min 6.24

Routing
-------

The ECO was meant to route only the 2,123 changed nets (2.15%). Two runs did
that with the router's incremental mode. Both failed in the third pass, the
first pass in which the router rips up nets that were already routed, on a
pin of an unchanged flop, with and without padding round the new cells:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3200.
   [INFO DRT-0199]   Number of violations = 627.
   [ERROR DRT-1231] Pin u_subpel.g_ref\[1\].a3_quad\[19\]$_DFF_P_/D does not have access point

That flop's neighbours are all release 1.0 cells, and the nearest new cell
lies 1.7 um and two rows away. The stage therefore routes every net again
from new guides, as the route stage of release 1.0 does:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 23620.
   [INFO DRT-0199]   Number of violations = 20.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:49:57, elapsed time = 00:55:23, memory = 42516.94 (MB), peak = 45540.75 (MB)
   [INFO ANT-0002] Found 0 net violations.

The whole route took 55 minutes on 8 threads and peaked at 45.5 GB, against
47 minutes and 40.7 GB for the release 1.0 route, so nothing else can run
beside it on this 47 GB machine.

This misses the ECO's aim of routing only the changed nets, and the
sign-off's ``nets_rerouted`` figure counts every net.

Timing, power and drop
----------------------

On the extracted wires the routed ECO database is 117.7 ps short of setup
at SS and 9.2 ps short of hold. Every net was routed again, so hold moved on
paths that ECO 1 did not touch, for example the pixel parser's
``spare_data`` inputs (-4.4 ps at FF). The stage's repair then swapped 188
cells, which left -7.35 ps of setup and -9.17 ps of hold:

.. code-block:: text

   worst slack max -117.73
   worst slack min -9.17
   [INFO RSZ-0051] Resized 201 instances: 12 up, 0 up match, 0 down, 189 VT
   [INFO RSZ-0043] Swapped pins on 2 instances.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   eco1: 188 cells swapped on the routed database
   worst slack max -7.35
   worst slack min -9.17

The repair was meant to swap threshold voltages alone, but the resizer also
made 12 upsizes, one buffer and two pin swaps in the loaded database. Eight
of the upsizes reached the written copy (for example ``eco1_83``, BUFx2 to
BUFx4f), and they change the cell's outline, so the written ECO database
has overlapping cells and pins off their routes. The worst setup path runs
from ``u_result.bias_q[0]``, whose output now drives 26 loads with 245 ps
of slew (177.6 ps), through 16 levels of the new intra and backward sums to
``u_result.q_hint[2]``, with a clock 38 ps later at the launch than at the
capture. That net is a release 1.0 net tapped by the new cones, which the
sizing step holds, so it could not be buffered.

Power and static drop were not measured on the ECO database.

Frozen figures
--------------

The stage's own record gives 1,571 cells added (1,569 from the cones, the
scan entry buffer and one sizing buffer), 995 removed, 0 cells of release 1.0
moved and 1,467 fill cells replaced by 2,060 new ones. The pins of 2,123 of
the 98,649 nets changed (2.15%), but every net was routed again. The
``[frozen]`` table (``signoff/barite_me_eco1.frozen.toml``) names the 995
removed cone cells, the 1,467 replaced fill cells and the new clock gate.
The sign-off's ``frozen`` check has not run on it.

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

Release 1.1 is not signed off, and ``signoff/pending`` lists the whole ECO 1
configuration. What is left, in order:

- The sizing step holds every release 1.0 net, the tapped ones too, so the
  fan-out of ``u_result.bias_q`` could not be buffered. The nets that the
  ECO changes anyway must be released to it, and threshold-voltage swaps of
  release 1.0 cells, which move nothing, allowed before routing.
- The routed repair must keep every footprint. The release 1.0 stage
  ``flow/eco.tcl`` does that, with hold as well as setup, and can be run on
  the ECO's routed database if the ECO stage writes it as a route stage.
- Incremental routing of the changed nets alone stopped twice on DRT-1231
  in its third pass. Until that is understood every net is routed again,
  which misses the ECO's own aim and takes 55 minutes and 45.5 GB.
- The final stage, the GDS, the sign-off of ``signoff/barite_me_eco1.toml``
  and the project's checks on the ECO netlist (scan shift, reset, BIST,
  layout) have not run. ``make signoff`` from a clean checkout of release
  1.1 has not run.
- E5's four-state forward-only row rests on ``make reset-x``, which has not
  run on an ECO netlist.
