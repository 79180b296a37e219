Power and static drop at the workload
=====================================

Sign-off run S14 analysed the final database of R13, which was built by the
flow of commit c701e02 with grid K of the run record "Power grid and static
IR drop". Its power check ran the bench's ``workload`` run on the final
netlist at 888.9 ps, with parasitics extracted from the routed wires, and
gave 93.99 mW at the typical corner (0.7 V). Its ``ir`` check fed each net at
the 60 points of ``[power] sources`` and solved the static drop at that power.
Every figure below comes from the ``power/`` and ``ir/`` folders of S14,
except the S11 column of the grid comparison, which comes from R11 and says
so, and the comparisons of bench runs, which come from scratch runs of the
power check on R13 (release 1.0) and on build B5 (release 1.2, run S33).

Power by unit
-------------

.. include:: power_units.rst

The macros draw 66.6 mW, 71% of the block. Of that, 28.5 mW is the
specification's estimate (3 mW for each 256x64 and 128x64 memory and 1.5 mW
for each of the others), which sign-off adds to each macro, and 38.1 mW is
the Liberty power of the macro models. Their Liberty power hardly depends on
the accesses, as the BIST window of the bench-run comparison below shows.
Among the standard cells the clock tree draws most (8.8 mW), then the
binarizer (5.6 mW), which takes 16 pixels in every cycle of a strip.

The standard cells draw 27.36 mW, against 27.40 mW in S11 on R11. R13 holds
403 more repair buffers and 56 more hold buffers than R11, which add 0.14 mW
between them, and its clock tree draws 0.08 mW less.

Static drop
-----------

``ir`` passed on both nets:

.. code-block:: text

   pass drop/VSS: 1.5259 % (at most 2.4), 10.7 mV at macro_clock_buffer_6 (216.81, 170.64)
   pass drop/VDD: 1.8026 % (at most 2.4), 12.6 mV at u_lv2_1.u_macro (58.448, 29.592)

Static drop is linear in the current, so the drop at 1.25 times the
workload's power is the solved drop scaled by 1.25. It was not solved
separately.

====  ==================================  ===============  ====================  =====
net   worst node                          workload         1.25 times, scaled    limit
====  ==================================  ===============  ====================  =====
VDD   ``u_lv2_1`` (58.4, 29.6)            12.62 mV, 1.80%  15.77 mV, 2.25%       3%
VSS   ``macro_clock_buffer_6`` (216.8,    10.68 mV, 1.53%  13.35 mV, 1.91%       3%
      170.6)
====  ==================================  ===============  ====================  =====

The worst VDD cell drops 11.13 mV (``clkbuf_leaf_259_clk`` at 230.7, 126.6,
just south of ``pixel[0][1]``), and the mean cell 3.67 mV on VDD and
3.45 mV on VSS.

S11 measured grid A on R11, and S14 grid K on R13, at nearly the same power.
``scripts/ir_report.py`` gives both:

==================================  =======================  ==========================
figure                              S11 (R11, grid A)        S14 (R13, grid K)
==================================  =======================  ==========================
power                               94.04 mW                 93.99 mW
worst VDD node                      13.84 mV (1.98%),        12.62 mV (1.80%),
                                    ``u_lv2_1``              ``u_lv2_1``
``u_lv2_1`` above nearby cells      7.94 mV                  6.70 mV
cells within 25 um of ``u_lv2_1``   5.91 mV                  5.92 mV
worst VSS node                      12.39 mV (1.77%),        10.68 mV (1.53%),
                                    ``clkbuf_leaf_257_clk``  ``macro_clock_buffer_6``
VDD and VSS at 1.25 times           2.47%, 2.21%             2.25%, 1.91%
mean cell, VDD and VSS              3.67 mV, 3.76 mV         3.67 mV, 3.45 mV
==================================  =======================  ==========================

Grid K halves the pitch of the macros' M5 straps, which doubles the V4 pairs
on the M4 bars, so the connection of ``lv2[1]`` to the grid drops 1.2 mV less
while the grid around it is unchanged. Its M9 fill between the bump columns
holds VSS straps as well as VDD straps, where grid A held VDD straps only.
The worst VSS path of S11 climbed 40 um of a landing strap to its bump, and
that of S14 runs 7 um. Grid K gave 1.89% and 1.55% at 102.7 mW in run I7,
on a global-route database without wire capacitance.

.. figure:: ir_s14_vdd.png

   VDD drop of S14 at the workload, worst node per 2 um tile, blue at 0 and
   red at 16.8 mV (2.4%). Macros are white except the tile of their supply
   node, and the black squares are the feed points on the VDD bumps.

.. figure:: ir_s14_vss.png

   VSS rise of S14 at the workload, drawn the same way.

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

==========================================  ==========  ===========
part of the path                            VDD mV      VSS mV
==========================================  ==========  ===========
worst node up to M8                         6.45 (51%)  3.42 (32%)
M8 across to the bump column                4.00 (32%)  5.55 (52%)
M9 along the landing strap to the feed      1.24 (10%)  -0.55 (-5%)
rails and stack of the cells at the feed    0.93 (7%)   2.26 (21%)
solved drop                                 12.62       10.68
==========================================  ==========  ===========

On VDD the worst node is the supply node of ``lv2[1]`` at the south edge,
under the VSS column at 61.9 um. Its first share is the macro's own
connection: the M4 bars, the V4 pairs, the macro grid's M5 to M7 straps and
their arrays up to M8. The current then crosses 51 um of M8 to the VDD column
at 111.9 um and runs 14 um down the landing strap to the bump at
(111.9, 11.4). On VSS the worst node is the clock buffer of ``pixel[0][1]``,
in the channel west of that memory at the north edge. Its current runs 13 um
west on its M1 rail and an M6 strap before it climbs to M8, then crosses
42 um of M8 to the VSS column at 161.9 um and runs 7 um down the landing
strap to the bump at (161.9, 161.4).

The negative M9 share on VSS is the uncertainty of the split, not a rise.
The path reaches M9 at the north end of the landing strap, where the nearest
cells read 1.71 mV, and the cells at the feed 7 um south read 2.26 mV on
their own rails. On VSS only the sum of the last two rows (1.71 mV, 16%) is
meaningful.

The trace also sums current times resistance on each segment, from the
layer's sheet resistance and the strap widths and cut counts of the grid.
That sum is 13.30 mV on VDD and 11.38 mV on VSS, 5% and 7% above the solved
drop. It puts 9.05 mV on the traced M8 strap where the solved levels give
4.00 mV, so it is used here only to rank the parts of the macro's
connection. The M4 bars come first (1.49 mV), then the V5 (0.37 mV) and V4
(0.24 mV) arrays, which led in S11 with grid A at 1.9 and 1.0 mV.

Peak workload
-------------

The power check takes its activity from the bench run that ``[power]
workload`` names, and by default from the run whose name contains
``workload``. The configuration names none, so S14 simulated
``test=workload`` on the final netlist over the whole run (0 to 10,123 ns,
including the reset and the first blocks) and wrote the activity of that run
alone (``activity/activity.tcl``). The other bench runs of ``design.json``
ran on the RTL in the ``bench`` check, which writes no activity, so their
power cannot be read from a sign-off run.

Release 1.2 on B5
~~~~~~~~~~~~~~~~~

S33 is fourteen scratch runs of the power check alone on the final database
of build B5, one for each row below. Each ran in a clone of commit 3d7bd28
(the two whole runs of ``workload`` and ``edges``) or a3d4d80 (the others),
which differ in documents and ``scripts/views_compare.py`` alone, with the
build linked to B5, whose ``[power]`` section named the bench run
(``workload = "test=NAME"``) and for a window ``from_ns`` and ``to_ns``:
``signoff run signoff/barite_me.toml --only power -j 2 --out
build/signoff/pw_LABEL``, two or three side by side, 10 to 18 minutes each.
The windows are those of the R13 comparison below: the workload's steady
window by its ``steady_start_ns`` and ``steady_end_ns`` figures (1,103.7 to
9,384.7 ns, the same as in release 1.0), the same margins from the start and
from the end of ``edges``, and the last BIST of ``bist``, the one without a
fault. ``scripts/power_windows.py`` reads each run's report and the log of
its bench run, and checks that the power check read the whole run or the
given window:

.. include:: power_windows_b5.rst

The whole ``workload`` run gave 93.91 mW, the figure of S29 and S30 on the
same database, so the scratch configuration changed nothing else. Its steady
window is again the highest figure, 94.87 mW, 1.03% above the whole run that
sign-off judges; ``edges`` over the same margins draws 94.66 mW. The macros
draw 66.4 to 67.1 mW in every run, so the runs differ in their standard
cells. ``headers`` now also streams the ``boundaries`` case, and ``errors``
the ``framing`` and ``cut_starts`` cases, so both are longer than in release
1.0. ``backward``, new in release 1.1, takes 162 results in 91,399 ``clk``
cycles, at half the workload's access rate, and draws 85.09 mW.

Scaled from S29's solved drop (1.7976% on VDD and 1.5226% on VSS at
93.91 mW) by the measured ratio of 1.0103, the steady window drops 1.82% on
VDD and 1.54% on VSS, and 2.27% and 1.92% at 1.25 times that power, against
3%. The drop is scaled, not solved, at both powers.

Release 1.0 on R13
~~~~~~~~~~~~~~~~~~

The comparison below was measured on R13, the database that S14 signed
off. The power check alone (``signoff run signoff/barite_me.toml --only
power``) was run on the final database of R13 in a scratch clone of the
repository whose configuration named another run, and for some runs a
window, in ``[power]``, one run at a time. The windows are the workload's own
steady window (its ``steady_start_ns`` and ``steady_end_ns`` figures), the
same margins from the start and from the last result of ``edges``, and the
last BIST of the ``bist`` run, which marches through all 11 macros without a
fault. The same clone with the workload over its whole run gave 93.99 mW, as
S14 did. The access rate is the macro reads and writes that the bench counts
in its log, per ``clk`` cycle of the whole run (for BIST, of its window).
Each of the 13 scratch runs took 5 to 7 minutes.

===============  ================  ========  ======  ======  =====
bench run on     window (ns)       accesses  total   macros  cells
R13                                a cycle   mW      mW      mW
===============  ================  ========  ======  ======  =====
``workload``     0 to 10,123       3.03      93.99   66.64   27.36
``workload``     1,104 to 9,385              94.96   66.65   28.30
``edges``        0 to 12,833       3.33      94.01   66.64   27.37
``edges``        1,104 to 12,095             94.75   66.66   28.09
``reset_ring``   0 to 4,733        2.85      92.67   66.61   26.07
``strips``       0 to 4,013        2.86      91.32   66.60   24.71
``reset_main``   0 to 3,293        0.94      90.59   66.47   24.13
``rows``         0 to 5,273        2.47      88.94   66.47   22.47
``ring``         0 to 10,943       2.38      88.06   66.44   21.62
``errors``       0 to 5,583        2.50      87.31   66.36   20.95
``headers``      0 to 4,553        1.95      85.69   66.35   19.33
``protocol``     0 to 13,553       1.92      82.30   66.53   15.76
``bist``         16,293 to 18,753  6.94      82.00   67.08   14.92
===============  ================  ========  ======  ======  =====

The macros draw 66.4 to 67.1 mW in every run, whatever their access rate, so
the runs differ in the power of their standard cells. The workload's steady
window is the highest figure of all 13, 94.96 mW, 1.0% above the whole run
that sign-off judged, so the workload is the peak. ``edges`` streams blocks
at the same rate with edge-case vectors and split reads. Over its whole run
it draws as much as the workload (94.01 against 93.99 mW), because its start
takes a smaller share of a longer run, and over the same steady window it
draws 94.75 mW, 0.2% below the workload. ``reset_ring`` streams blocks while
the ring's reset comes and goes and stays 1.4% under the workload's whole
run; ``strips``, ``reset_main`` and ``rows`` draw less, partly because their
reset and first block take a larger share of a shorter run. ``ring``,
``errors``, ``headers`` and ``protocol`` spend much of their time on
register accesses, bad packets and stalls, with the array idle. BIST
accesses the macros at more than twice the workload's rate but draws 12 mW
less, because the rest of the engine is idle.

Scaled from the whole run of S14 by the measured ratio (94.96 against
93.99 mW), the steady window drops about 1.82% on VDD, or 2.28% at 1.25
times that power, against 3%. The drop is scaled, not solved, at both
powers.

Regenerating the figures
------------------------

Each script takes the folder of a sign-off run, which ``signoff run`` writes
to ``build/signoff/barite_me``. The tables and maps above were made from the
folder of S14 with:

.. code-block:: sh

   python3 scripts/unit_power.py build/signoff/barite_me --name S14 --rst runs/power_units.rst
   python3 scripts/ir_map.py build/signoff/barite_me runs/ir_s14_vdd.png --net VDD --full-scale 16.8
   python3 scripts/ir_map.py build/signoff/barite_me runs/ir_s14_vss.png --net VSS --full-scale 16.8
   python3 scripts/ir_report.py build/signoff/barite_me --trace

The S11 column of the grid comparison comes from ``scripts/ir_report.py`` on
the folder of S11.

The table of S33 was made in the clone with the build linked to B5, from the
folders of its fourteen runs:

.. code-block:: sh

   python3 scripts/power_windows.py build/signoff/pw_workload_whole \
       build/signoff/pw_workload_steady:1103.7:9384.7 build/signoff/pw_edges_whole \
       build/signoff/pw_edges_steady:1103.7:12094.7 build/signoff/pw_reset_ring \
       build/signoff/pw_strips build/signoff/pw_reset_main build/signoff/pw_rows \
       build/signoff/pw_ring build/signoff/pw_headers build/signoff/pw_errors \
       build/signoff/pw_backward build/signoff/pw_protocol \
       build/signoff/pw_bist_window:16293.4:18753.4 --rst runs/power_windows_b5.rst

Not checked
-----------

The drop at the steady window's power and at 1.25 times it is scaled from
the solved drop of the whole run, not solved.

The macro power is the specification's estimate plus the Liberty power of
the fakeram models, so the power and the drop are estimates. The activity
comes from a simulation without cell delays, so glitch power is left out.
The scratch runs of the other bench runs are not part of the configuration.
