Routing
=======

Global routing (``flow/groute.tcl``) and detailed routing (``flow/route.tcl``)
run on M2 to M7 with the M7 corridors held as obstructions, on the database of
run R2 (``clock_tree.rst``), RTL 321abc9.

Global route
------------

Run G2 routed every net with no overflow on any layer (GRT-0096). The
routed estimate then read -76.1 ps of setup and -5.7 ps of hold. Design repair
added 61 buffers and setup repair 247 more (WNS -96.5 ps after design repair,
+0.05 ps after), and hold repair without margin added 31::

    M2              952893        331823           34.82%             0 /  0 /  0
    M7              457980          1767            0.39%             0 /  0 /  0
    Total          5522494       1070490           19.38%             0 /  0 /  0
    worst slack max -0.55
    worst slack min 0.24

The first global-route run (G1) repaired hold with a 10 ps margin. It found
1,567 hold endpoints on the routed estimate, and ``repair_timing`` had not
finished after 25 minutes, because each buffer costs an incremental route at
this stage, so the run was stopped.

Detailed route
--------------

Run D1 stopped at once: this OpenROAD takes the routing layers from
``set_routing_layers`` and refuses ``-bottom_routing_layer``
(DRT-0509). Run D2 finished pin access (14 minutes, no pin without an access
point) and stopped in the first iteration, at 20% of the die, on six nets::

    [ERROR DRT-0255] Maze Route cannot find path of net u_pixel_1_1.rd\[61\] in worker of routeBox ( 215460 23940 ) ( 219450 27930 ).
    Failed to find a path between pin u_pixel_1_1.u_macro/rd_out[61] and source aps:
    ( 616 577 5 ) (Idx) / ( 219450 26256 ) (coords)

All six lie in the column of route boxes over the west edge of
``u_pixel_1_1`` (x = 217.92 um), where the memory has its pins on M4. Four
are that memory's read-data and clock nets and two are its input nets. The
macro grid (``flow/grid.tcl``) puts a VSS and a VDD strap on M5 at 218.16 and
218.35 um, 0.24 um inside the pin edge, with M6 straps across the macro above
them. The guides of these nets left the pins eastward over the macro, so the
first diagnosis was that the router had to reach M5 or M6 between the pin
edge and the first strap.

Run G3 kept signals off M5 and M6 over every macro in global routing
(``set_global_routing_region_adjustment`` of 1.0), so that the guides would
not leave the pins eastward over the macro. It routed with no overflow and
read +0.3 ps of setup and +0.1 ps of hold on the routed estimate, but its
detailed route (D3) stopped in the same six route boxes, on the same
memory. This time the guides came from the west on M4, and the router found
no path over the last 2.5 um of M4 from the box edge at x = 215.46 um to the
pins at 217.92 um::

    Failed to find a path between pin u_pixel_1_1.u_macro/wd_in[18] and source aps:
    ( 308 735 3 ) (Idx) / ( 215460 19884 ) (coords)
    [ERROR DRT-0255] Maze Route cannot find path of net _025254_ in worker of routeBox ( 215460 7980 ) ( 219450 11970 ).

The M5 and M6 guides were therefore not the cause, and the change is taken
out again. Every memory has its macro grid's first M5 straps 0.24 um inside
its pin edge, so the straps alone do not explain the failure either.

Cause
-----

The memory pins are 0.024 um squares on M4, whose tracks lie at
y = 0.012 + 0.048 k um. A count of the pin centres of the R2 database against
that grid shows that every pin of the five memories mirrored in y lies
exactly half a track off it, and every pin of the six others on it:

==================  ===========  ========  ==============  ===============
macro               orientation  y (um)    pins on track   pins off track
==================  ===========  ========  ==============  ===============
``u_pixel_0_*``     R0           122.160   139 each        0
``u_current``       R0           69.168    208             0
``u_lv2_0``         MY           131.328   100             0
``u_lv3_0``         MY           142.560   138             0
``u_pixel_1_*``     MX           2.160     0               139 each
``u_lv2_1``         R180         23.760    0               100
``u_lv3_1``         R180         2.160     0               138
==================  ===========  ========  ==============  ===============

So a wire on an M4 track cannot end on these pins, which is what the router
reported at ``u_pixel_1_1``; the two failed runs stopped at the first failing
band of route boxes, before the other mirrored memories were reached.

``flow/floorplan.tcl`` now moves each macro whose pins lie off the M4 tracks
up by the rest of a track, and by whole tracks more while it would overlap
another macro. The four memories on the south edge move up 0.024 um and
``u_lv2_1``, stacked on ``u_lv3_1``, 0.056 um. The new floorplan has been run
through placement and the project's checks, not yet through routing.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - G1
     - global route, hold repaired with 10 ps margin
     - stopped after 25 minutes in hold repair
   * - G2
     - hold repaired without margin
     - no overflow, setup -0.6 ps, hold +0.2 ps on the routed estimate
   * - D1
     - detailed route on G2
     - DRT-0509 at the first command
   * - D2
     - routing layers from ``set_routing_layers``
     - DRT-0255 on six nets at the west edge of ``u_pixel_1_1``, 28 minutes in
   * - G3, D3
     - no signal guides on M5 and M6 over the macros
     - no overflow, setup +0.3 ps, hold +0.1 ps; DRT-0255 again in the same boxes, on M4 from the west, 23 minutes in; cause found afterwards: pins of y-mirrored macros half an M4 track off the grid

   * - D4
     - detailed route of G4, the G2 netlist on the corrected floorplan
     - past the boxes of D2 and D3; first pass ended with 33,829 violations after 52 minutes (33 GB), then stopped for the new netlist

   * - D5
     - detailed route of G5, the ``-nordff`` netlist of commit ac732c5
     - 33,174 violations after pass 0 (54 minutes), 3,776 after pass 1 (78), 2,395 after pass 2 (56); stopped at the start of pass 3, 37 GB at peak

   * - D6
     - detailed route of G5 again, on 10 threads, with the antenna rounds of the route stage
     - 0 violations after 7 passes and 3 hours 29 minutes, 37 GB at peak; no antenna violation, every net routed

D4 confirms the cause: with every macro pin on an M4 track, the router
passed the west edge of ``u_pixel_1_1`` without a DRT-0255. The violations
after its first pass lie mostly on M2:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    438      0    255      0     37      0      2      0
   EOL                  0   1494      0    256      0    201      0     30      0      1      0      0
   Metal Spacing      103    833      0   1823      0    709      0    117      0     31      0      0
   Recheck             16   6660      0   4149      0    974      0    123      0     16      0      1
   Short                0   3386    115    769     18    549     20    101      8     35      0      0
   eolKeepOut           0   8412      0   1063      0    949      0    132      0      3      0      0

D5 ran on 8 threads and took 14 minutes for pin access before its first
pass. Its passes were still long when the runs of the session had to end, so
it was stopped after 3 hours 23 minutes and wrote no database. Its first pass
has the same mix of violations as D4's, mostly on M2 (eolKeepOut, Recheck,
Short), while the global route uses only 35% of M2. The local density left by
the 6,040 hold buffers next to their flops may be the reason, which has not
been traced. Two such routes do not fit side by side in the machine's 47 GB.

D6 is the same route to the end. Its first three passes gave the counts of
D5 exactly, on 10 threads in place of 8, and the first pass took as long
(57 minutes), so more threads do not shorten it. Memory did not grow with
the threads (23 GB at 20% of the first pass in both). From pass 3 on, the
router reroutes only around the violations left:

.. code-block:: text

   [INFO DRT-0195] Start 3rd optimization iteration.
   [INFO DRT-0199]   Number of violations = 82.
   [INFO DRT-0267] cpu time = 03:37:44, elapsed time = 00:23:30, memory = 33157.78 (MB), peak = 36893.74 (MB)
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 32:40:56, elapsed time = 03:28:31, memory = 33157.89 (MB), peak = 36893.74 (MB)
   [INFO ANT-0002] Found 0 net violations.

The routed block has 633,521 um of wire, none on M1 and 471 um on M7, and no
antenna round was needed.

Timing on the routed wires
--------------------------

The routed database was extracted (``extract_parasitics`` with the
platform's rules, both corners reading the same SPEF). The flow's own report
of it reads +2.3 ps of setup and -14.7 ps of hold, the worst hold path being
a scan input straight into a scan flop with no delay outside the block:

.. code-block:: text

   Startpoint: scan_in[11] (input port clocked by clk)
   Endpoint: u_front.intra_quadrant[15]$_SDFF_PP0_
     1   22.0  112.3   43.0  457.1 v input292/Y (BUFx2_ASAP7_75t_L)
                157.6   37.4  494.5 v u_front.intra_quadrant[15]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)
                             -14.7   slack (VIOLATED)

The first run of the ECO stage (E1) repaired that on the extracted wires:
setup needed one resize, and hold with a 5 ps margin found 308 endpoints
and inserted 272 buffers. After the incremental global route, the ECO's
detailed route read the guides of all 99,380 nets (922,242 guides) and
assigned tracks for all of them on top of the existing wires, where only 628
nets had changed:

.. code-block:: text

   eco: 316 cells new, resized or moved; 628 nets to route again
   [INFO DRT-0157] Number of guides:     922242
       Completing 30% with 1280436 violations.
       elapsed time = 00:11:14, memory = 43595.25 (MB).

E1 was stopped there, close to the machine's memory. A second try (E2, in
a scratch folder, on 6 threads beside the sign-off run) cleared the guides of
every net outside those 628 before the detailed route. The router then read
5,224 guides, and at 10% of its first pass the existing wires stood with no
violation, but that 10% took 13 minutes and 20 GB, because the first pass
still walks every route box of the die. It was stopped, since it could not
end inside the session.

.. code-block:: text

   eco: guides cleared on 99053 nets
   [INFO DRT-0157] Number of guides:     5224
       Completing 10% with 0 violations.
       elapsed time = 00:12:54, memory = 20562.11 (MB).

The ECO stage (``flow/eco.tcl``) now extracts and reports the routed timing and hands the
routed database on unchanged, so the final database F1 carries the hold
misses above into sign-off.

The route stage repairs antennas after detailed routing, up to three
rounds of ``repair_antennas`` and an incremental detailed route, and fails
if any remain. The ECO stage (``flow/eco.tcl``, ``make eco``) follows it, and
the final stage (fill, netlists, DEF and extraction) and the GDS stream start
from its database. On D6 all three ran, and the sign-off run on the result is
recorded in ``signoff_routed.rst``.
