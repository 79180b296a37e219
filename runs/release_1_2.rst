Release 1.2: RTL repairs, builds B4 and B5, and sign-off runs S27 to S32
========================================================================

Release 1.2 is the RTL of release 1.0 with the backward-reference bias of
ECO 1 merged into it and five repairs found by driving release 1.1 at its
ports, laid out by a new run of the whole flow. Release 1.1 placed ECO 1 on
the release 1.0 database and was never signed off (``runs/eco1.rst``,
``runs/release_1_1.rst``). Its stages, patches and configuration stay in the
tree and run at commit 3d69d6c.

RTL repairs
-----------

Each repair has a test that failed on the release 1.1 RTL and passes now.
The commit of each repair gives its input, symptom and cause in full.

.. list-table::
   :header-rows: 1
   :widths: 22 30 28 20

   * - defect
     - cause
     - repair
     - test, failure before
   * - A one-word packet after a long packet skips its length check; a
       one-word row start then hangs the engine until ``rst_n``
     - ``over`` in ``me_parser`` was set at the last expected word of a
       long packet and cleared only by a header popped without ``pix_last``
     - ``over`` is cleared with the pop of every ``pix_last`` word
     - ``framing`` sequences 0x00 to 0x03 (run by ``errors``):
       ``expected 0_00000000001b0002, got 0_00000000000b0002``, and a
       30,000-cycle watchdog stop
   * - After a long or cut packet and a short one, the next row start is
       answered before its last word and searched on a wrong window
     - ``me_sequencer`` counted every end beat of the binarizer for the
       entry in ``strip_entry``, against the target of the packet that held
       the entry now, after an error result had released it
     - end beats count only while the strip's packet holds its entry
       (``strip_owned``)
     - ``framing`` sequences 0x04 to 0x0E: ``result 3 offered before the
       pix_last word of its packet was taken``
   * - ``STATUS`` shows neither pending nor done for one cycle at the end of
       a BIST run
     - the controller's pending falls at the edge of ``done``, and
       ``me_regs`` records the run one edge later
     - bit 2 is pending or done
     - ``bist``, a read at every cycle of 16 run ends: ``STATUS 0x1a at
       request cycle +2571, expected 0x0a``
   * - ``ring_out_data`` changes while ``ring_out_valid`` is low in a ring
       reset
     - the output gate was forced open in reset, and loaded the response or
       the passing message
     - the gate opens only for a passing message or a qualified response,
       out of reset
     - every run checks the hold; ``reset_ring``: ``ring_out_data changed
       from e80400000111 to 100000000000 while ring_out_valid is low``
   * - The register crossing samples an asynchronously asserted reset in
       separate elements (design review P1)
     - ``take``, the request flop and the held-bus gate, and the 35 reply
       bits, read the synchronizer output, which falls between edges
     - two flops without asynchronous clear sample the reset input, and
       their copy resets the crossing and ``take``
     - assertions in ``me_ring_cdc`` and ``me_ring_node``; ``reset_main``
       and ``reset_ring`` failed with ``main_reset_at_edge`` and
       ``take_reset_at_edge``

The bench figures stay at 247 cycles in ``workload``, 249 in ``edges`` and a
latency of 189 cycles, and coverage at 100% of lines and branches. The
mutants pass 27 of 30 and 15 of 20, as before. The ``framing`` case runs
inside ``errors``, because the sign-off's design check allows twelve bench
runs and twelve are taken.

Cut row starts
~~~~~~~~~~~~~~

The last eight sequences of ``framing`` cover 8 of the 48 pairs of cut word
(401 to 406) and short packet (1 to 8 words) after a cut bidirectional row
start. The cases ``cut_starts_1`` to ``cut_starts_3`` hold the other 40 as
sequences 0x0F to 0x36 (``tests/cases/README.rst``), and ``errors`` streams
them after ``framing``. They pass on the release 1.2 RTL, also with
``+verilator+rand+reset`` at 0, 1 and 2 and seeds 1 to 3.

To see them fail, the testbench was built against a scratch copy of the RTL
in which ``me_sequencer`` counts every end beat (``if (end_taken)`` in place
of ``if (end_taken && strip_owned)``). ``errors`` then stops in ``framing``
sequence 0x02, so each sequence was also streamed alone, from a case folder
of its own. 29 of the 40 new sequences fail at the row start after the short
packet:

.. code-block:: text

   BENCH FAIL: result 2 offered before the pix_last word of its packet was taken (test framing, 693.0 ns, cycle 779)

==============  ============  ========================================  ========
case            sequences     fail without ``strip_owned``              failed
==============  ============  ========================================  ========
framing         0x00 to 0x0E  0x02 to 0x0A, 0x0D, 0x0E                  11 of 15
cut_starts_1    0x0F to 0x1A  all                                       12 of 12
cut_starts_2    0x1B to 0x28  0x1B to 0x20, 0x22 to 0x25                10 of 14
cut_starts_3    0x29 to 0x36  0x29 to 0x2C, 0x30 to 0x32                7 of 14
==============  ============  ========================================  ========

Every new sequence that passes there pairs a cut on word 403 or later with a
short packet of 4 words or more, but not every such pair passes. The table of
repairs gives ``framing`` sequences 0x04 to 0x0E as failing on the release
1.1 RTL, which also lacked the repair of ``over``. Without ``strip_owned``
alone, sequences 0x02 and 0x03 fail as well, and 0x0B and 0x0C pass.

The new sequences triple the simulated time of ``errors``:

==========================  ===========  =========  =============
``errors``                  clk cycles   time (us)  run time
==========================  ===========  =========  =============
before (S29)                37,777       33.6       0.63 s
with ``cut_starts``         117,957      104.9      1.94 s
==========================  ===========  =========  =============

All 12 bench runs then take 6.1 s in the sign-off instead of 4.7 s.

Trial run R14
-------------

R14 ran ``make`` down to the routed repair on the merged RTL of commit
8568563, before the repairs, to see whether the flow of release 1.0 closes
the block with the bias logic of ECO 1 placed with everything else. It did:

.. code-block:: text

   groute:  worst slack max -1.10, worst slack min 10.28, overflow 0
   route:   [INFO DRT-0199]   Number of violations = 0.   (46 min 33 s, peak 40.7 GB)
   eco:     worst slack max 10.06, worst slack min -1.34 before the swaps
            eco: 19 cells swapped (R:8, SL:11); 0 nets routed again; 233 s
            eco: setup endpoints under 0: 0, hold endpoints under 0: 0, pins over the slew limit: 0

The final stage was stopped, since the repairs changed the RTL. The summary
that ``flow/eco.tcl`` prints after its swaps reads ``worst slack max
-1067.52``, which is the stale worst slack of an incremental update after
cell swaps (``runs/eco1.rst``, Timing); the stage's own count of endpoints
under 0 is the figure to read. The stage was not changed in this release.

Build B4
--------

B4 is ``make signoff`` in a fresh clone of commit 59222e5 with an empty build
folder, beside the locked limits, on 8 threads. It started at 07:10:36 and
reached the GDS in 5,638 s (1 h 34 min), with the mutant run and the CI check
beside it for part of the time.

.. code-block:: text

   synth:   90765 cells
   groute:  worst slack max 0.07, worst slack min 10.01, overflow 0
   route:   [INFO DRT-0199]   Number of violations = 22812.   (first pass)
            [INFO DRT-0199]   Number of violations = 0.       (45 min 12 s, peak 40.3 GB)
   eco:     worst slack max -1.32, worst slack min -4.04 before the swaps
            eco: 23 cells swapped (SL:16, R:7); 0 nets routed again; 207 s
            hold u_pixel_0_2.u_macro/addr_in[7]: -0.0 ps
            eco: setup endpoints under 0: 0, hold endpoints under 0: 1, pins over the slew limit: 0
   check_stream: PASS, the GDS holds exactly the DEF's wires and vias

The project's checks on the final database and netlist:

.. code-block:: text

   check-layout:    48 passed, 0 failed (floorplan); 4 passed, 0 failed (routed wiring)
   check-negative:  PASS all 13 bad copies failed their check
   scan-shift:      16 chains, 0 mismatches, SCAN SHIFT PASS
   reset-x:         rtl PASS, netlist PASS
   bist-netlist:    BIST NETLIST PASS (clean run and each of the 11 injected faults)
   views:           netlist linked, 97816 instances, 337 ports

The one hold endpoint that the routed repair leaves at -0.0 ps in its own
timing is a pixel-memory address pin at the fast corner. A sign-off run of
``slack`` alone on the same database (``--only slack``) passes all 42 items
with hold at 0.0 ps at FF (``hold_slack_func_FF_ns=-0``), +3.8 ps at SS and
+5.7 ps at TT, and setup at +7.7 ps at SS.

Sign-off run S28 on B4 and the reset copy
-----------------------------------------

S28 is ``signoff run signoff/barite_me.toml -j 6 --record --out
build/signoff/s28`` on B4's database. It failed ``crossings``:

.. code-block:: text

   FAIL  crossings    4 of 5 items passed, 548 s
           fail reset/rst_n: ring_rst_n to u_ring_reset.stage: stage 1 of 2 (u_ring_reset.stage) must feed one flip-flop of its own clock and nothing else, and feeds ring_reset_n, ring_sync_reset_n

and the same for ``u_main_reset.stage``. The copy of the reset that the
repair of the crossing added sampled the synchronizer's first stage, so that
it would rise with ``rst_n``, and so the first stage fed two flops. Commit
95e0c89 took the copy from ``rst_n`` instead. That left the crossing and
``take`` in reset one edge longer than the rest of their domain, and every
bench run then failed at its first ring access, which the testbench makes at
the third ``ring_clk`` edge after ``ring_rst_n`` rises, as the interface guide
allows:

.. code-block:: text

   BENCH FAIL: no ring response within 16 ring cycles (write of 0x04) (test workload, 213.4 ns, cycle 240)

Commit 2ab26f2 gives the copy a synchronizer of its own: two flops without
asynchronous clear sample the reset input as data. The copy falls at the
second clock edge after the input falls and rises at the same edge as
``rst_n``, so the port timing of the guide holds. The ring output register
and its valid follow the asynchronously asserted ``rst_n``. The bench passes
with the same figures, and ``crossings`` on the synthesized netlist passes
the reset scheme. Its one failure there is ``test_mode`` into the ring clock
gates in ``shift``, a crossing of the netlist before scan insertion, which
the layout's shift mode does not search (S28 on the layout: "mode shift only
shifts scan chains, and was not searched"). The sign-off step of B4's own
``make signoff`` was stopped, and the flow ran again as build B5.

S28 also failed ``clocks`` on one clock pin:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1561 s
           fail slew/func/TT: 63.629 ps (at most 60), u_subpel.g_ref[1].best_hy[1]$_SDFFE_PP0P_/CLK; 1 of 20579 pins over

The clock gate copy ``u_subpel.g_ref[1].u_cg_best.u_icg_copy_1363``, an RVT
ICGx2, drives that register and three inferred gates without a subtree. The
routed repair (``flow/eco.tcl``) now reads the typical slew of every register,
gate and macro clock pin, swaps the driver of each pin over 58.2 ps (97% of
60) one threshold voltage faster at a time, and undoes a swap that puts an
endpoint under the setup or hold margin that it kept before. Run alone on B4's
routed database:

.. code-block:: text

   clock pins over 58.2 ps at typical: 4
   clock driver u_subpel.g_ref\[1\].u_cg_best.u_icg_copy_1363: ICGx2_ASAP7_75t_L
   clock pins over 58.2 ps at typical after the swaps: 0
   eco: 24 cells swapped (SL:16, R:7, L:1); 0 nets routed again; 205 s

A first version read every clock pin, the tree's buffers too, and swapped
three top-level buffers of the register tree to SLVT for pins that sign-off
does not judge. The stage now leaves the tree's buffers alone. The other 26
checks of S28 passed, ``mutants`` and ``drc`` among them.

S27 is a run of ``slack`` alone on B4's database (``--only slack``). It
passed all 42 items, with hold at 0.0 ps at FF on the pixel-memory address
pin that the routed repair leaves at -0.0 ps in its own timing.


Build B5
--------

B5 is ``make signoff`` in a fresh clone of commit 2ab26f2 with an empty build
folder, beside the locked limits, on 8 threads. The clone was brought to
commit 8179e72 while detailed routing ran, before the routed repair read its
script, so every stage ran on the inputs of 8179e72 (the commits between
change only documents and ``flow/eco.tcl``). It started at 09:24:00 and
reached the GDS in 5,511 s (1 h 32 min), with the function checks of the
final RTL beside it for part of the time.

.. code-block:: text

   synth:   90647 cells
   groute:  worst slack max -8.80, worst slack min 10.08, tns max -58.61, overflow 0
   route:   [INFO DRT-0199]   Number of violations = 21772.   (first pass)
            [INFO DRT-0199]   Number of violations = 0.       (46 min 2 s, peak 40.6 GB)
   eco:     worst slack max 2.71, worst slack min -4.09 before the swaps
            clock pins over 58.2 ps at typical: 0
            eco: 17 cells swapped (R:9, SL:8); 0 nets routed again; 188 s
            eco: setup endpoints under 0: 0, hold endpoints under 0: 0, pins over the slew limit: 0
   check_stream: PASS, the GDS holds exactly the DEF's wires and vias

Global route ends 8.8 ps short on the enables of the clock gates of
``u_front.u_binarizer.u_pipeline.u_history3``, after the 76 hold buffers of
its repair, and the routed wires give that back: the routed repair finds no
setup endpoint under its 2 ps margin and swaps only for hold.

The project's checks on the final database and netlist:

.. code-block:: text

   check-layout:    48 passed, 0 failed (floorplan); 4 passed, 0 failed (routed wiring)
                    PASS SLVT at most 32% of cells (4894 of 97331 cells, 5.03%; fill 159390 cells, 6658 SLVT)
                    PASS at least a third of the M7 tracks free of block wiring (3418 of 4280 tracks free (79.9%), 1408 tracks in the corridors (32.9%))
   check-negative:  PASS all 13 bad copies failed their check
   scan-shift:      16 chains, 0 mismatches, SCAN SHIFT PASS (chain 0 has 97 flops, one more than on B4)
   reset-x:         rtl PASS, netlist PASS
   bist-netlist:    BIST NETLIST PASS (clean run and each of the 11 injected faults)
   views:           netlist linked, 97342 instances, 337 ports
   views-compare:   largest difference at slow: +107.0 ps, func output hold of pix_ready
                    largest difference at typical: +85.6 ps, func output hold of pix_ready
                    largest difference at fast: +71.0 ps, func output hold of pix_ready

``scripts/views_compare.py`` names the port of each row's largest
difference. Run again on B5's views against S29 timing with that column
added, it gave the same figures; the rows of the stream ports at slow:

.. code-block:: text

   corner   mode   group     check             ports   model ps  model slack  timed slack   difference  port of the difference
   slow     func   pix_      input setup     130/130      143.7         62.0         36.0         29.2  pix_data[56]
   slow     func   pix_      input hold      130/130      221.1         15.8          2.6         17.8  pix_valid
   slow     func   pix_      output setup        1/1      630.0        123.8        137.2        -13.4  pix_ready
   slow     func   pix_      output hold         1/1      630.0        318.8        211.8        107.0  pix_ready
   slow     func   res_      input setup         1/1       54.4         61.3         39.7         21.6  res_ready
   slow     func   res_      input hold          1/1      173.6         63.3         48.3         14.9  res_ready
   slow     func   res_      output setup      66/66      629.3         34.5         47.6        -25.1  res_data[44]
   slow     func   res_      output hold       66/66      418.9        107.7        116.1         53.2  res_valid

Sign-off run S29
----------------

S29 is ``signoff run signoff/barite_me.toml -j 8 --record --out
build/signoff/s29`` on B5's database, run as soon as the GDS was written,
beside the project's checks and views and the CI check. The sign-off step of
B5's own ``make signoff`` was stopped so as not to run the same checks twice,
and ``make views-compare`` read S29's timing instead.

.. code-block:: text

   PASS  crossings    5 of 5 items passed, 608 s
   PASS  slack        42 of 42 items passed, 600 s
   PASS  clocks       16 of 16 items passed, 1108 s
   PASS  drc          3 of 3 items passed, 1521 s
   PASS  mutants      2 of 2 items passed, 1686 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS barite_me: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ==========  ==========
figure                          S17 (1.0)   S29 (1.2)
==============================  ==========  ==========
setup at SS (ps)                +6.3        +2.7
hold, worst corner (ps)         +2.3        +2.0 (FF)
slowest clock pin at TT (ps)    41.8        49.2
port register skew at SS (ps)   23.1        26.1
synthesized cells               90,582      90,636
placed cells                    97,535      97,331
utilization                     47.68%      47.67%
power at the workload (mW)      94.0        93.9
static drop, VDD                1.80%       1.80%
==============================  ==========  ==========

The CI check of commit 8179e72, ``.ci/run`` on a clean checkout with an empty
HOME, passed with ``make ci`` taking 1,229 s.

Release run S30
---------------

S30 is ``signoff run signoff/barite_me.toml --release -j 8 --out
build/signoff/s30`` in a clean clone of commit 2d83a39, which holds S29's
rows and differs from 8179e72 in documents and records alone. The clone lay
beside the locked limits, so ``lock`` was judged, and its build folder was
linked to that of B5, so the run judged B5's files. It ran from 12:05 to
12:32 on 8 threads, alone on the machine apart from two bench builds.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_cycles_per_block=247 bench_latency_max_cycles=189 bench_steady_start_ns=1103.7 bench_steady_end_ns=9384.7 synth_cells=90636 die_area_um2=47328 core_area_um2=45417 cell_area_um2=16176 wire_length_um=6.7244e+05 power_mw=93.905 period_ns=0.8889 setup_slack_ns=0.00271 hold_slack_ns=0.002017 timed_endpoints=89881 exceptions=19 excepted_endpoints=464 max_delays_ns=5.8889
   SIGNOFF PASS barite_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``report.json`` says ``"release": true`` and lists no check as not run.
Of its 100 figures, all but one equal those of S29; the one that differs is
the bench's simulation time (4.2 against 4.7 s). ``record`` compared the 17
rows of ``runs/signoff.csv`` and found every figure within its 2%.

Release run S32
---------------

The checkout of S30 had the guides of release 1.0 and the bench before the
``cut_starts`` and ``boundaries`` cases. S32 repeats the release run in a
clean clone of commit 405318a, which adds those cases, the guides of release
1.2 and the records above, and changes no RTL, constraint or flow file. Its
build folder was again linked to that of B5. It ran from 15:08 to 15:39 on 8
threads, beside the CI check of commit b916dca until 15:25.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1829 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS barite_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``report.json`` says ``"release": true`` and lists no check as not run.
Its figures equal those of S30 but two: the share of mutants caught (28 of
30 against 27, with the ``boundaries`` case) and the bench's simulation time
(6.5 against 4.2 s, with the new cases).

Further DRC draws on B5
-----------------------

The sign-off's ``drc`` check runs the deck on 101 of the die's 504 windows of
10 um and does not name them. In the clone of S30, 18 further draws, ``signoff
run signoff/barite_me.toml --only drc --seed N --out build/signoff/drc_seedN``
for N = 1 to 11, 31, 32, 34 to 36, 61 and 62, on 4 or 6 threads and two or
three side by side, all ended ``PASS  drc  3 of 3 items passed`` in 11 to 17
minutes each. Three more draws (12, 37 and 63) were stopped unfinished and
are not counted; 63 was drawn again in full below.

In a clone of commit 3d7bd28 with the build linked to B5, 26 more draws
the same way, for N = 63 to 82, 84, 85, 87, 88, 90 and 91, on 4 threads
and two or three side by side, all ended ``PASS  drc  3 of 3 items passed``
in 17 to 27 minutes each. Draws 83, 86 and 89 were not run.

``scripts/drc_windows.py`` places each window that a run streamed on the
28 x 18 grid of the die and counts the distinct ones, and
``scripts/window_cells.tcl`` counts the cells of each window on B5's final
database. A window's stream holds, whole, every shape that touches the
window grown by the sign-off's margin of 0.6 um, and the shapes of one tap
cell, so the script takes the window whose grown outline all the stream's
shapes but a few touch, leaving out shapes longer than a window. It fails
when the next window misses fewer than twice as many shapes and ten more,
and it was seen to fail on a stream that held the shapes of two windows.
The script first placed a window where the extents of most of its layers
overlapped. That put nine windows of the first 18 draws one or two windows
off, so those draws cover 375
windows and 98.6% of the placed cells, not 371 and 98.3% as this record and
the guides first said. All 45 draws (S30 and the 44 seeds):

.. code-block:: text

   $PYTHON_EXE scripts/drc_windows.py build/signoff/s30 build/signoff/drc_seed{1..11} ... --cells cells.tsv --jobs 14
   drawn windows hold 96797 of 97331 placed cells (99.5%) and 147814 of 165091 fill and tap cells (89.5%)
   408 of 504 windows drawn; # drawn, . not drawn
   ..#....#.....##...####...#.#
   ......###.#########.#.#..#..
   ..##.###############..#.....
   #...###################...#.
   .##.#######################.
   .#.#########################
   ############################
   ############################
   ############################
   ############################
   ############################
   ############################
   ############################
   ##########################.#
   ###################..##..#.#
   .###############..#...##.#.#
   #......###...###....#....#.#
   ..#.####.#.#.######..####...

The draws favour windows with placed cells. Of the 96 windows never drawn,
55 hold no placed cell (macros and the fill beside them, mostly in the
corners), and the other 41 hold 534 placed cells between them. The 26 later
draws added 33 windows, none to four each. The whole-die DRC therefore
stays open for those 96 windows.

Timing and power records
------------------------

The timing record ``runs/timing_signoff.rst`` was written again from S30
with ``make timing-report TIMING_SIGNOFF=build/signoff/s30 TIMING_RUN=S30
TIMING_COMMIT=8179e72 TIMING_DATABASE=B5`` in the clone of S30. Its port
sessions found every port register of ``clk`` within the sign-off's skew
bound of 44.4 ps (worst 26.2 ps from the mean at SS, 18.7 at TT and 14.6 at
FF).

The power by unit below is ``python3 scripts/unit_power.py
build/signoff/s30 --name S30 --rst runs/power_units_s30.rst``. Against S14
(``runs/power_units.rst``), the standard cells draw 27.27 mW for 27.36 and
the macros 66.63 mW for 66.64. The result and mode hint unit, which adds
``BACKWARD_BIAS``, grew by 299 cells, and the binarizer shrank by 201.
The static drop of S30 is 12.58 mV on VDD (1.80%) at ``u_lv2_1``, as in
S14, and 10.66 mV on VSS (1.52%) at the clock buffer of the macros on the
north edge. The maps below are ``python3 scripts/ir_map.py build/signoff/s30
runs/ir_s30_vdd.png --net VDD --full-scale 16.8`` and the same for VSS, on
the scale of those of S14. ``runs/power_workload.rst`` keeps the steady-window
figures and the comparison of bench runs of S14, which were not made again.

.. image:: ir_s30_vdd.png
   :alt: Static drop on VDD in S30

.. image:: ir_s30_vss.png
   :alt: Static drop on VSS in S30

.. include:: power_units_s30.rst
