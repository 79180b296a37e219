Barite-ME plan
==============

Barite-ME is the motion estimation engine of one encoder core. It receives
the current 16x16 block and the new strips of two reference windows on a
128-bit stream, searches both references at once with a three-level binary
pyramid, refines the block vector to half-pel on 8-bit pixels, and returns
vectors, costs and an inter or intra hint for the block and its four 8x8
quadrants on a 64-bit stream. It is one flat ASAP7 block (level and top module
``barite_me``) at 1.125 GHz with 11 SRAM macros. The thresholding, the pyramid
search and the intra cost follow "A Low Power Motion Estimation Design for
Bi-directional Search" (Chapter 3, Sections 3.1 to 3.3).

This guide is the specification of the block: its sizes, schedule, clocking,
floorplan and power grid. What you see at the ports and registers, and the
bit-exact algorithm, are in the interface guide. The RTL units and the
signals between them are in the units guide.

Targets
-------

=============================  ===============================================
item                           target
=============================  ===============================================
main clock ``clk``             1.125 GHz (888.9 ps) at SS, 0.63 V, 100 C;
                               hold also at FF
uncertainty                    25 ps setup, 8 ps hold
ring clock ``ring_clk``        100 MHz, asynchronous to ``clk``
pixel port budget              355 ps outside, both ways (abutting fetch unit)
result port budget             445 ps outside, both ways (across a channel)
ring port budget               4.5 ns outside, on ``ring_clk``
modes                          ``func``, and ``shift`` at 100 MHz
SLVT share                     at most 32% of cells
outline                        1.6:1 rectangle, 48% utilization
signal layers                  M1 to M7, with a third of M7 kept free
static IR drop                 3% per rail at 1.25 times peak-workload power
block period                   at most 256 cycles from one normal
                               bidirectional packet of a row to the next,
                               header to header and last word to last word,
                               at full rate with ``res_ready`` high
latency                        at most 780 cycles from the last word of every
                               packet, error packets included, to its last
                               result word, with ``res_ready`` high
=============================  ===============================================

Window geometry
---------------

The search range is -38 to +38 pixels in x and -24 to +24 in y. A candidate
block of vector vx covers window columns 40 + vx to 55 + vx, so the whole
range covers columns 2 to 93. The half-pel positions one half pixel further
need columns 1 to 94, and the binarizer needs one more neighbour on each side.
The window is therefore 96 columns wide, 40 to the west of the block and 40 to
the east of its last column. Vertically, rows 24 + vy to 39 + vy cover rows 0
to 63 over the range, so the window is 64 rows tall. Half-pel positions that
would need a row outside the window lie beyond the range and are excluded.

96 columns are six strips of 16. Each block brings one new strip per
reference, the one that lies 40 to 55 columns east of the block, and the
oldest strip falls out. A row-start packet brings all six.

At the coarser levels the window is 48 x 32 and 24 x 16 pixels. Level-2
candidates around a centre clamped to -17 to +17 columns and -10 to +10 rows
reach half columns 1 to 46 and half rows 0 to 31, which is the 46-bit word of
the half-resolution memory. Level-1 offsets of -9 to +9 and -6 to +6 reach
quarter columns 1 to 22 and quarter rows 0 to 15, which is the 22 x 16 LV1
window. The level-3 centre is clamped to -36 to +36 and -22 to +22, so that the
+-2 search never leaves the range.

Memory maps
-----------

========================  ====================  ==============================
memory                    macro                 use
========================  ====================  ==============================
``pixel[r][0..2]``        fakeram_256x64        96 x 64 pixels of reference r
``lv3[r]``                fakeram7_128x64       full-resolution bits of r
``lv2[r]``                fakeram_32x46         half-resolution bits of r
``current``               fakeregfile_64x64     two current blocks of pixels
========================  ====================  ==============================

A window row is 12 words of 8 pixels. Word column w of row y sits in memory
w mod 3 at address 4y + w / 3, counted from a base that moves by two words per
strip. Any three adjacent words are in three different memories, so 24
aligned pixels of a row are read in one cycle. The 12 words of 64 rows fill
the three 256-word memories exactly.

A 16-column strip of full-resolution bits is 16 words of four 16-bit rows.
Six strips hold the window and two slots are spare, which fills the 128 words
of ``lv3[r]``. The half-resolution window is 32 rows of 46 bits, one word
each. The current memory holds two blocks, 16 rows of two 8-pixel words each,
so that one block is written while the other is swept.

The LV1 window (22 x 16 bits per reference) and the current block's bits at
all three levels, for two blocks, are flip-flops (about 1,350 flops).

Schedule
--------

A block passes two overlapped stages. At 32 columns:

==================================  ===========  ============================
phase of block n                    cycles       runs in parallel
==================================  ===========  ============================
LV1, LV2 and LV3 search             about 70     header and current block of
                                                 packet n + 1 (33 cycles with
                                                 the current-memory stalls)
sub-pel sweep, then result          54, then 12  strip of packet n + 1
strip of packet n + 1               128 + fence
==================================  ===========  ============================

A bidirectional strip is 128 words, one per cycle. The strip is accepted only
once the previous search has ended, because it rewrites the bit memories that
the search reads. Its pixels overwrite the two oldest word columns of the
window, which the previous block's sweep still reads when its vector is below
-23, so a strip row waits until the sweep has read that window row. The block
period is the search plus the strip, about 200 cycles, and the fence adds at
most about 36 cycles in the worst case (a sweep that starts low in the window
and needs two reads per row), for a worst case near 240 cycles against the
limit of 256. The RTL spends about 12 more cycles in registered interfaces
and argmin stages, and a strip row also waits while the sweep reads its
reference, so the workload run measures 247 cycles at 25 columns. At 1.125 GHz, 256 cycles give 4.39 million blocks per second,
which covers 3840 x 2160 at 120 frames per second (3.89 million blocks per
second).

The latency from a block's last input word to its last result word is the
search, the sweep and the 12 result words, about 150 cycles in the plan and
189 measured, against the limit of 780.

The testbench holds the RTL to its measured figures as well as to the limits,
because a slower schedule is a regression even inside them. The ``workload``
run fails on a block period over 247 cycles or a latency over 189, and
``edges`` on a period over 249. These recorded figures are set in the
testbench, next to the limits. When a change makes the block faster, lower
them with it.

Column count
------------

``COLUMNS`` sets the size. Level 2 and level 3 have 25 candidates, one per
column, so they run in one pass when ``COLUMNS`` is 25 or more. Level 1 has
247 candidates in 13 rows of 19, spread over all columns, so its time falls
as columns are added (about 10 cycles at 32). At 24 columns, levels 2 and 3
would need two passes and the worst block would take about 262 cycles, so
``COLUMNS`` is accepted from 25 to 40. The first synthesis counts cells at
32, and ``COLUMNS`` is then set to the value whose placed cell count is
nearest 50,000. The run record of synthesis keeps the count for each value
tried.

Size budget
~~~~~~~~~~~

The estimate before synthesis was about 50,000 cells at 32 columns. The
design synthesizes to 90,582 cells at 25 columns, the smallest accepted
count, and each column adds only about 300 cells, so no column count comes
near the estimate (run record "Cell count per column count"). The budget
below is therefore the measured size. The function is the one specified,
and no logic is added to reach a size or removed to meet one. The
floorplan is sized from the measured cell area (Floorplan), and the cell
count stays under the 100,000 planned cells of the locked limits.

The planned column is the estimate at 32 columns, and the measured column
counts each unit's cells in the final netlist of R13 at 25 columns, the
database that sign-off run S14 signed off.
Synthesis keeps hierarchical names on most registers and on some nets only,
so ``scripts/unit_power.py`` gives every other cell the unit of the
registers that it feeds. The cells that synthesis made add up to 87,465 in
that netlist, 3,117 fewer than synthesis gave, because the floorplan stage
removes the synthesis buffers before placement. The cells that the flow adds
are counted by the names that its commands give them.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 56

   * - unit
     - planned
     - measured
     - reason for the difference
   * - column array and argmin trees
     - 20,000
     - 25,223
     - Every lane keeps five accumulators (the block and four quadrants)
       behind its popcount, with their pipeline registers: 16,202 cells, of
       which 3,555 are flops and 4,506 are XOR, XNOR and majority cells.
       Every lane also has a block tree, two quadrant trees (each shared by
       an upper and a lower quadrant), the level-1 best search and the
       centre clamps (9,021 cells).
   * - sub-pel unit
     - 12,000
     - 22,705
     - Each reference interpolates three positions a cycle and accumulates
       the four quadrant SADs at nine positions (504 flops per reference).
       The unit holds 5,618 flops and 6,978 adder cells.
   * - binarizer
     - 4,000
     - 13,721
     - Forward and backward strip rows interleave, so the row history of
       all three levels is kept for both references, behind a queue of
       incoming beats (812 flops). The unit holds 2,774 flops and compares
       16 pixels a cycle with the mean of their neighbours at three levels.
   * - window store and feed
     - 4,000
     - 13,413
     - The level-1 window and its taps take 5,006 cells (1,509 flops, about
       twice the 704 window bits), the feed registers and current-block
       delay lines 4,954, the pixel store 1,792 and the bit writers and
       search control 1,661.
   * - parser, intra cost, sequencer, result, ring, crossing and BIST
     - 8,000
     - 12,403
     - The intra-cost unit (3,632 cells, 1,916 of them adder cells) and the
       result buffer with the mode hint (3,689) are larger than planned, and
       the estimate left out the BIST multiplexers in front of the 11
       macros (1,118).
   * - scan, clock tree and buffering
     - about 2,000, the rest of 50,000
     - 10,070
     - Hold buffers (3,902) serve the SRAM inputs and the scan paths, and
       slew and timing repair adds 3,737 buffers. The clock tree has 1,034
       buffers, the scan-enable and test-mode trees 1,064 and the ports 333.
   * - all
     - about 50,000
     - 97,535 placed
     - 90,582 synthesized, of which 85,825 are logic cells (buffers and ties
       aside) against the 150,000 that sign-off allows for synthesis.

The column array and the argmin trees are the only units whose size follows
``COLUMNS``. R11, the routed database before R13, had 97,087 cells. The
units differ from R13 by at most eight cells, and the flow's groups hold 441
fewer cells, most of them repair buffers. To count the cells of another run,
give ``scripts/unit_power.py`` its sign-off folder, which holds the final
netlist (``layout/final.v``).

Clocks, resets and modes
------------------------

``clk`` clocks everything except the ring node, which runs on ``ring_clk``.
Each domain has its own active-low reset, asserted asynchronously and released
by a two-flop synchronizer. The synchronizers are the only flops with an
asynchronous reset, because no ASAP7 scan flop has one. Control registers
reset synchronously from the synchronizer output, and datapath registers have
no reset. The register crossing resets from a copy of each reset that two
plain flops sample from the reset input, so it falls only at a clock edge, the
second after the input falls, and rises with the synchronizer output. ``pix_ready``, ``res_valid`` and ``ring_out_valid`` are ANDed with
the synchronizer output, so no port moves a transfer from the edge where its
reset is asserted. Clock-gate enables are forced on during reset, so that
gated registers reset too.

The only path between the domains is the register crossing: a request level
and held address and data into ``clk``, and an acknowledge level with held
read data back. Each level passes a two-flop synchronizer, and the held buses
are sampled only while the synchronized level says they are stable.

Two timing modes are signed off. ``func`` times ``clk`` at 888.9 ps and
``ring_clk`` at 10 ns with ``test_mode`` and ``scan_en`` held at 0. ``shift``
times both clocks at 10 ns with only ``scan_en`` held at 1: ``test_mode`` is
left free, because OpenSTA passes no clock edge through an ICG whose test
enable is held at 1, and holding it would leave every gated register's scan
path untimed. The flow's own constraints leave both pins free, so that hold on
the shift paths is repaired during implementation. Scan chains never mix
domains, so no lockup latch is needed.

Clock gates are the ASAP7 ICG behind the ``me_clock_gate`` wrapper, with the
test enable on ``test_mode``, so every gate is open in test. Gates that
synthesis adds get the same connection in the scan stage.

Floorplan
---------

Data flows west to east, from the pixel pins through the binarizer and the bit
memories into the column array, and from the pixel memories through the
sub-pel unit to the result pins.

* West band: the pixel pins on the west edge, the parser, the binarizer and
  the intra-cost unit.
* West of the array: ``lv3[0]`` and ``lv2[0]`` on the north edge and
  ``lv3[1]`` and ``lv2[1]`` on the south edge, pins facing east toward the
  feed registers.
* Centre: the column array. Forward lanes fill the north half and backward
  lanes the south half, with the current-block delay lines along the middle.
  The argmin trees sit at its east end.
* East: ``pixel[0][*]`` along the north edge and ``pixel[1][*]`` along the
  south edge, with 19 um channels between the macros for their pins. The sub-pel
  unit, ``current`` and the result formatter fill the band between them, and
  the result pins are on the east edge.
* South: ring, clock, reset and test pins, and the ring node, crossing,
  registers, reset synchronizers and BIST controller.

Macros sit flush with the core edge, because rows shorter than 14 um beside a
macro get no tap cells. A macro mirrored in y sits up to one M4 track above
that place, so that its pins lie on the M4 tracks. Soft blockages keep logic out of the channels between
macros and out of a 5 um strip beyond the halo in front of the bit-memory pins.

The macros take 5,305 um2. With about 8,000 um2 of standard cells after scan
and the clock tree, 48% utilization would need a core of 27,700 um2, which at
1.6:1 is about 210 x 132 um. Synthesis gives about 13,300 um2 of cells, and
the floorplan first sized the core from that area with 15% for growth, which
gave 259.2 x 162.0 um and 52% after the clock tree and repair. The outline is
fixed from the cell area measured at RTL freeze: after scan, the clock tree and
repair the standard cells take 16,474 um2, 27% over the 13,028 um2 of
synthesis, so the core is now sized with 27% for growth. With the macros'
5,306 um2 that gives a core of 269.568 x 168.480 um (45,417 um2) and a die of
273.888 x 172.800 um.

Power grid
----------

The peak workload is sustained bidirectional search of random textured blocks
with random high-motion vectors. The macros count 3 mW for each 256x64 and
128x64 memory and 1.5 mW for each of the others, 28.5 mW in all, on top of
their Liberty power and the cells' own power from the workload's activity. The
drop limit of 3% per rail at 1.25 times that power is checked as 2.4% at the
workload's own power, because static drop is linear in current. Sign-off
analyses the typical corner at 0.7 V, so the limit is 16.8 mV on each net.

VDD and VSS bumps alternate column by column on a 50 um pitch, with a bump
every 50 um along each column, and the array is centred on the die, so the
worst corner is as close to a bump as the outline allows. On the
273.888 x 172.800 um die that gives six columns of four bumps, 12 for each
net, as the bump map below lists them. Each bump lands on five
parallel M9 straps of 1.6 um at a 3.2 um pitch under its 15 um footprint, with
the supply pin on them, inside the deck's 2 um limit for M9. These pins are
the block's only supply pins, and sign-off feeds each net at one point on each
landing strap (``[power] sources``, written by ``scripts/power_sources.tcl``).

Where the current is drawn
~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros draw two thirds of the current, and they sit where the bumps are
farthest. ``lv3[*]`` and ``lv2[*]`` and the east pixel memories lie at the VSS
columns of 61.9 and 261.9 um, 40 to 50 um from the nearest VDD bumps.
The table gives the power of each region in run I4 (``runs/ir_grid.rst``,
102.3 mW, global-route database, no wire capacitance).

=========================  ========  ==========  ====================
region                     mW        W/mm2       current per net (mA)
=========================  ========  ==========  ====================
column array               22.4      1.1, 3.1    32.0
                                     in 10 um
                                     tiles
sub-pel band               6.2       0.8         8.8
west band                  4.8       0.7         6.9
each ``pixel`` (6)         6.2       8.8         8.8
each ``lv3`` (2)           6.2       17          8.8
each ``lv2`` (2)           4.7       69          6.7
``current``                7.7       33          11.0
all                        102.3     2.2         146
=========================  ========  ==========  ====================

The static analysis spreads a macro's current over the pins of its own
supply, which are horizontal M4 bars across the whole macro (0.096 um wide,
one net every 1.536 um). A macro's current must therefore be taken up at many
points on its bars and brought to M8 within its own outline.

Drop budget
~~~~~~~~~~~

The 16.8 mV of each net is shared out along the path from the farthest
current to its bump. Resistances are sign-off's: 0.38 to 0.46 ohm per square
on M4 to M9 (0.40 on M7 to M9), 0.83 on M2 and 1.27 on M1, and 17.2, 11.8,
8.2 and 6.3 ohm per cut on V1 to V3, V4 and V5, V6 and V7, and V8. A strap of
r ohm per um that collects i per um between feeds L apart drops i r L²/8, and
a via array carries the current of the area between its neighbours.

====================================  ======  ========  ===============
share (mV on VDD)                     budget  estimate  measured in I6
====================================  ======  ========  ===============
M1 and M2 rails, V1                   0.4     0.24      3.5 at the
V2 to V4 stack to M5                  0.4     0.26      busiest bump
M5 and V5                             1.2     1.1
M6 and V6                             0.8     0.72
M7 and V7                             0.3     0.15
bump landings and M9 columns          1.5
M8 and M9 across to the columns       5.0               3.1
macro, M4 bars to M7                  2.5     2.1       6.8 at
macro, spreading into M8 and M9       4.0     3         ``lv2[1]``
margin                                0.7
total                                 16.8              13.4
====================================  ======  ========  ===============

VDD is the worse net. The cells' estimates use the array's peak tile
(4.4 uA/um2 per net), and the macro's use ``lv2[*]`` (98 uA/um2). The
spreading estimate takes the 6.7 mA of ``lv2[1]`` out on the two VDD M8 straps
that cross it, 5 to 10 um to the nearest VDD M9 strap. The measured shares
come from the node voltages of run I6: the cells within 8 um of the busiest
VDD bump (211.9, 111.4 um) carry the cells' own stack and the landing, the
cells within 25 um of ``lv2[1]`` add the drop across M8 and M9, and the
macro's node adds its connection and the spreading around it. The spreading
is the largest share, because a bit memory of 68 um2 draws as much current as
1,500 um2 of the array at its peak.

Straps
~~~~~~

Each layer is sized from its share. The table gives the straps of each net,
the layer's sheet resistance for one net, and the signal tracks that the
core's straps cover.

=====  ===  ===============================  =======  ==================
layer  dir  straps of each net               ohm/sq   signal tracks
                                             per net  covered
=====  ===  ===============================  =======  ==================
M1     H    0.018 um rails on every row      38       rails only
M2     H    0.018 um rails on every row      25       rails only
M5     V    0.12 um every 5.4 um             21       7%
M6     H    0.288 um every 5.4 um            7.1      13%
M7     V    0.544 um every 12.288 um,        9.1      10% (15% of those
            between the corridors                     outside corridors)
M8     H    1.6 um every 5.2 um              1.3      power only
M9     V    five 1.6 um straps under each    1.4      power only
            of its bump columns, 1.6 um
            every 5.44 um between columns
=====  ===  ===============================  =======  ==================

Over each macro and its 2 um halo a macro grid adds M5 straps of 0.12 um every
0.672 um, M6 straps of 0.288 um every 1.536 um and M7 straps of 0.544 um every
2.048 um for each net, the M7 straps cut at the corridors. They cover most of
the M5 to M7 tracks over the macros (12% of the core), where little signal
wiring runs, and take 1 to 5% of the global router's M5 to M7 capacity more
than the grid of 1e309cf did (run I4).

* The rails and the V2 to V4 stacks (3, 2 and 2 cuts at every M5 crossing)
  take 0.5 mV at the array's peak, so the core's M5 pitch stays at 5.4 um.
* V5, two cuts at each crossing of a 0.12 um M5 and a 0.288 um M6 strap, is
  the largest local share. M6 is spaced 5.4 um, which puts 130 uA on a
  crossing at the peak. Wider M6 straps (0.544 um at 2.7 or 5.4 um) moved the
  worst drop by less than 0.03 points.
* M7 carries the cells' current at most 2.6 um to an M8 strap, so one pair of
  straps between corridors is enough.
* M8 carries the current across to the bump columns, so it is as dense as the
  deck allows. Straps longer than 1 um need 1 um of space, and wider straps
  buy little: 1.6 um straps at 5.2 um give each net 31% of the layer, against
  33% at the deck's 2 um maximum.
* M9 straps between the bump columns carry a macro's current north and south,
  so that it crosses to the columns on all the M8 straps of the core instead
  of those over the macro alone. They alternate VDD and VSS with 1.12 um of
  space.
* Over the macros, a V4 pair on every bar each 0.672 um takes about 100 uA
  in ``lv2[*]``. The M4 bars (0.096 um) allow no more than two cuts.
* V6 uses a 0.08 um cut pitch (21 cuts at a core crossing) and V8 a 0.114 um
  pitch (196 cuts), the pitches that the deck's spacing rules need. V7 has
  147 cuts at each crossing.

Run I7, placed and globally routed with this grid, gives 13.2 mV (1.89%) on
VDD at ``lv2[1]`` and 10.9 mV (1.55%) on VSS at 102.7 mW, without wire
capacitance. The IR maps of that run are ``runs/ir_grid_vdd.png`` and
``runs/ir_grid_vss.png``.

Sign-off run S14 analysed the routed and filled block of R13, which has this
grid, with the routed wires' capacitance at the workload's 94.0 mW. It gives
12.6 mV (1.80%) on VDD at ``lv2[1]`` and 10.7 mV (1.53%) on VSS at the clock
buffer of ``pixel[0][1]``, against 16.8 mV (2.4%). At 1.25 times that power
the drop is 2.25% on VDD and 1.91% on VSS, against the 3% limit. The power of
each unit and macro, the IR maps of S14 and the share of each layer in the
worst drop are in the run record "Power and static drop at the workload".
The same record compares the power of all eleven bench runs on R13: the
workload's steady window draws most (94.96 mW, 1.0% above its whole run),
so the workload is the peak, and scaled to that power the drop is about
2.28% on VDD at 1.25 times it. On build B5 of release 1.2 the same
comparison, run S33, gives 94.87 mW for the steady window, 1.03% above the
whole run, and 2.27% on VDD at 1.25 times it.

Grid as built
~~~~~~~~~~~~~

The tables below are read from the special wires of a database by
``scripts/grid_table.tcl``, so they show exactly what ``flow/grid.tcl`` and
pdngen built, strap by strap and array by array. Note that pdngen puts the
VSS strap of each pair at the offset that the script gives and the VDD strap
one spacing beyond it. They come from the routed and filled database of run
R13, which sign-off run S14 signed off, with the grid of the present flow
(grid K in the run record "Power grid and static IR drop"). The same tables
read from the global-route database of run G12 are identical, so routing,
repair and fill change no strap or array. You can regenerate them from any
database with a grid, for example after a new route::

   GRID_DB=build/flow/final/barite_me.odb GRID_RUN="run R13 (routed, grid K)" \
     openroad -exit scripts/grid_table.tcl

.. include:: grid_table.rst

The cuts of an array are given as rows by columns. The M1 to M2 arrays run
along the rails, and the smaller arrays of a layer pair sit where two straps
overlap only in part.

Bumps
~~~~~

The bump map is read from the supply pins of a database by
``scripts/bump_map.tcl`` (``BUMP_DB``, ``BUMP_RUN`` and ``BUMP_MAP`` as
above). The map below comes from the final database of R13, whose pins are
those of G12. ``scripts/power_sources.tcl`` writes the sign-off feed points
from the same pins, and S14 fed each net at the 60 points on its 12 bumps.

.. include:: bump_map.rst

Routing layers
--------------

Signals use M1 to M7. A third of the M7 tracks is kept for the top's encoder
buses: vertical corridors of 64 tracks (4.096 um) every 192 tracks
(12.288 um), from the core's west edge, as M7 routing blockages that appear in
the LEF abstract. Neither signals nor power straps use them, and the global
router's M7 capacity is reduced to match. On the 269.6 um core that is 22
corridors.
