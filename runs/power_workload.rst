Power and static drop at the workload
=====================================

Sign-off run S11 analysed the final database of R11, which was built by the
flow of commit 94294fb with grid A of the run record "Power grid and static
IR drop". Its power check ran the bench's ``workload`` run on the final
netlist at 888.9 ps, with parasitics extracted from the routed wires, and
gave 94.04 mW at the typical corner (0.7 V). Its ``ir`` check fed each net at
the 60 points of ``[power] sources`` and solved the static drop at that power.
Every figure below comes from the ``power/`` and ``ir/`` folders of S11,
except the comparison of bench runs, which names its own runs.

Power by unit
-------------

.. include:: power_units.rst

The macros draw 66.6 mW, 71% of the block. Of that, 28.5 mW is the
specification's estimate (3 mW for each 256x64 and 128x64 memory and 1.5 mW
for each of the others), which sign-off adds to each macro, and 38.1 mW is
the Liberty power of the macro models. Their Liberty power hardly depends on
the accesses: in the BIST window below, which accesses every macro in nearly
every cycle, the macros draw 67.1 mW. Among the standard cells the clock tree
draws most (8.9 mW), then the binarizer (5.7 mW), which takes 16 pixels in
every cycle of a strip.

Static drop
-----------

``ir`` passed on both nets:

.. code-block:: text

   pass drop/VSS: 1.7697 % (at most 2.4), 12.4 mV at clkbuf_leaf_257_clk (202.77, 140.94)
   pass drop/VDD: 1.9777 % (at most 2.4), 13.8 mV at u_lv2_1.u_macro (58.448, 29.592)

Static drop is linear in the current, so the drop at 1.25 times the
workload's power is the solved drop scaled by 1.25. It was not solved
separately.

====  ==================================  ===============  ====================  =====
net   worst node                          workload         1.25 times, scaled    limit
====  ==================================  ===============  ====================  =====
VDD   ``u_lv2_1`` (58.4, 29.6)            13.84 mV, 1.98%  17.30 mV, 2.47%       3%
VSS   ``clkbuf_leaf_257_clk`` (202.8,     12.39 mV, 1.77%  15.48 mV, 2.21%       3%
      140.9)
====  ==================================  ===============  ====================  =====

The worst VDD cell drops 10.06 mV, at the south-east corner (252.6, 2.4),
and the mean cell 3.67 mV on VDD and 3.76 mV on VSS.

.. figure:: ir_s11_vdd.png

   VDD drop of S11 at the workload, worst node per 2 um tile, blue at 0 and
   red at 16.8 mV (2.4%). Macros are white except the tile of their supply
   node, and the black squares are the feed points on the VDD bumps.

.. figure:: ir_s11_vss.png

   VSS rise of S11 at the workload, drawn the same way.

Share of each layer
~~~~~~~~~~~~~~~~~~~

``ir/NET.voltage.csv`` holds the solved voltage of every cell and macro
supply node, and ``ir/NET.current.csv`` the current of every segment of the
grid, without its sign or resistance. ``scripts/ir_report.py --trace`` climbs
from the worst node to a feed point along the largest current, never down a
layer, and then reads the solved drop of the cells nearest the points where
the path reaches M8 and M9 and where it ends. The differences between these
levels split the solved drop exactly. Each level includes the drop in the
nearest cells' own rails, which is the uncertainty of the split.

==========================================  ==========  ==========
part of the path                            VDD mV      VSS mV
==========================================  ==========  ==========
worst node up to M8                         7.92 (57%)  4.47 (36%)
M8 across to the bump column                3.58 (26%)  1.89 (15%)
M9 along the landing strap to the feed      1.40 (10%)  2.88 (23%)
rails and stack of the cells at the feed    0.94 (7%)   3.15 (25%)
solved drop                                 13.84       12.39
==========================================  ==========  ==========

On VDD the worst node is the supply node of ``lv2[1]`` at the south edge,
under the VSS column at 61.9 um and about 50 um from the VDD columns on
either side. Its first share is the macro's own connection: the M4 bars, the
V4 pairs, the macro grid's M5 to M7 straps and their arrays up to M8. The current then crosses
56 um of M8 to the VDD column and runs 20 um down the landing strap. On VSS
the worst node is a clock leaf buffer, whose current leaves on the M2 rail
and the M5 and M7 straps for 18 um to reach M8, crosses 35 um of M8 and then
climbs 40 um of M9 to the bump at (161.9, 161.4).

The trace also sums current times resistance on each segment, from the
layer's sheet resistance and the strap widths and cut counts of the grid.
That sum is 15.82 mV on VDD and 14.41 mV on VSS, 14% and 16% above the
solved drop. It matches the solver on the M1 rails, where the solved voltage
is known at both ends of a segment, but it puts 9.7 mV on the traced M8
strap where the solved levels give 3.6 mV, so it is used here only to rank
the vias inside the macro's connection: V5 (1.9 mV) and V4 (1.0 mV), the
two-cut arrays of the macro grid's M5 straps, come first. Grid K has twice
as many of both over the macros as grid A.

Peak workload
-------------

The power check takes its activity from the bench run that ``[power]
workload`` names, and by default from the run whose name contains
``workload``. The
configuration names none, so S11 simulated ``test=workload`` on the final
netlist over the whole run (0 to 10,123 ns, including the reset and the
first blocks) and wrote the activity of that run alone
(``activity/activity.tcl``). The other ten bench runs of ``design.json`` ran
on the RTL in the ``bench`` check, which writes no activity, so their power
cannot be read from S11.

To compare them, the power check alone (``signoff run
signoff/barite_me.toml --only power``) was run on the same R11 database in a
scratch clone of the repository whose configuration named another run, and
for some runs a window, in ``[power]``. The windows are the workload's own
steady window (its ``steady_start_ns`` and ``steady_end_ns`` figures), the
same margins from the start and from the last result of ``edges``, and the
last BIST of the ``bist`` run, which marches through all 11 macros without a
fault. The same clone with the workload over its whole run gave 94.04 mW, as
S11 did. The access rate is the macro reads and writes that the bench counts
in its log, per ``clk`` cycle of the whole run (for BIST, of its window).

===============  ================  ========  ======  ======  =====
bench run        window (ns)       accesses  total   macros  cells
                                   a cycle   mW      mW      mW
===============  ================  ========  ======  ======  =====
``workload``     0 to 10,123       3.03      94.04   66.64   27.40
``workload``     1,104 to 9,385              95.00   66.65   28.35
``edges``        0 to 12,833       3.33      94.06   66.64   27.42
``edges``        1,104 to 12,095             94.80   66.66   28.14
``strips``       0 to 4,013        2.86      91.37   66.60   24.77
``rows``         0 to 5,273        2.47      88.99   66.47   22.53
``bist``         16,293 to 18,753  6.94      82.06   67.08   14.98
``reset_ring``   not measured      2.85
``errors``       not measured      2.50
``ring``         not measured      2.38
``headers``      not measured      1.95
``protocol``     not measured      1.92
``reset_main``   not measured      0.94
===============  ================  ========  ======  ======  =====

The macros draw 66.5 to 67.1 mW in every run measured, whatever their access
rate, so the runs differ in the power of their standard cells. The
workload's steady window is the highest figure measured, 95.00 mW, 1% above
the whole run that sign-off judged. ``edges`` streams blocks at the same
rate with edge-case vectors and split reads. Over its whole run it draws as
much as the workload (94.06 against 94.04 mW), because its start takes a
smaller share of a longer run, and over the same steady window it draws
94.80 mW, 0.2% below the workload. ``strips`` and ``rows`` draw less, and part of the
difference is that their reset and first block take a larger share of a
shorter run. BIST accesses the macros at more than twice the workload's rate
but draws 13 mW less, because the rest of the engine is idle. The six runs
not measured make fewer macro accesses per cycle than the workload and test
errors, headers, resets and the ring, and their power was not measured.

Regenerating the figures
------------------------

Each script takes the folder of a sign-off run, which ``signoff run`` writes
to ``build/signoff/barite_me``. The tables and maps above were made from the
folder of S11 with:

.. code-block:: sh

   python3 scripts/unit_power.py build/signoff/barite_me --name S11 --rst runs/power_units.rst
   python3 scripts/ir_map.py build/signoff/barite_me runs/ir_s11_vdd.png --net VDD --full-scale 16.8
   python3 scripts/ir_map.py build/signoff/barite_me runs/ir_s11_vss.png --net VSS --full-scale 16.8
   python3 scripts/ir_report.py build/signoff/barite_me --trace

Not checked
-----------

S11's database has grid A. The flow now builds grid K, whose macro grid has
M5 straps at 0.672 um instead of 1.344 um and whose M9 between the columns
holds VSS straps as well as VDD straps (Barite-ME plan, Grid as built). Grid K
gave 1.89% and 1.55% on a global-route database without wire capacitance
(I7), but it has not been routed or signed off, so its drop at the routed
block's power is not known. The unit and macro power, the maps and the
layer shares must be taken again from the next routed sign-off run.

The macro power is the specification's estimate plus the Liberty power of
the fakeram models, and the activity comes from a simulation without cell
delays, so glitch power is left out. The scratch runs of the other bench
runs are not part of the configuration, and only the runs in the table were
measured.
