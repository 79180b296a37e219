Release 1.0: build from a clean checkout of commit 4a5260c
==========================================================

Release 1.0 is commit 4a5260c. Its release build is
``make signoff`` in a fresh clone of that commit with an empty build folder
(run B1), followed by ``signoff run signoff/barite_me.toml --release`` on
its final database. The commits from 4a5260c to c27b0b1 change only the
README and the records in ``runs/`` and ``doc/``, so they build the same
database. The later change to the final stage's constraint order leaves its
database, DEF and netlist the same (``runs/eco1.rst``).

Build B1
--------

``make signoff`` ran from 06:13:53 to 08:36:33 (2 hours 23 minutes) on
8 threads and ended with exit code 0. Nothing else ran beside its detailed
route. It repeats R13 exactly: global route ends at -1.58 ps of setup and
+10.08 ps of hold, the first routing pass at 22,381 violations and the
route at none, and the ECO stage makes the same 32 swaps as E4:

.. code-block:: text

   worst slack max -1.58
   worst slack min 10.08
   [INFO DRT-0199]   Number of violations = 22381.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 05:48:28, elapsed time = 00:47:02, memory = 37796.83 (MB), peak = 40747.96 (MB)
   eco: 32 cells swapped (SL:10, R:22); 0 nets routed again; 208 s
   eco: setup endpoints under 0: 0, hold endpoints under 0: 0, pins over the slew limit: 0
   check_stream: PASS, the GDS holds exactly the DEF's wires and vias

The final DEF and netlist are byte for byte those of R13, which S14 signed
off. The SPEF differs only in its ``*DATE`` line. The GDS has the same
15,122,409 records as R13's; the 220 that differ are the time stamps of the
library and of its structures.

The rest of ``make signoff`` passed on that database:

.. code-block:: text

   check-layout:    48 passed, 0 failed (floorplan); 4 passed, 0 failed (routed wiring)
   check-negative:  PASS all 13 bad copies failed their check
   scan-shift:      16 chains, 0 mismatches, SCAN SHIFT PASS
   reset-x:         rtl PASS, netlist PASS
   bist-netlist:    11 macros passed, 11 injected faults each reported by its own bit, PASS
   views:           each view read back; netlist linked, 97546 instances, 337 ports
   signoff run:     SIGNOFF PASS barite_me: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   views-compare:   largest difference at slow: +87.4 ps, func output hold of pix_ready
                    largest difference at typical: +66.8 ps, func output hold of pix_ready
                    largest difference at fast: +58.0 ps, func output hold of pix_ready

The sign-off run inside ``make signoff`` is S15. ``lock`` is not applicable
in it, because the clone lies where the locked limits are not beside it.

Release sign-off
----------------

S16 is ``signoff run signoff/barite_me.toml --release -j 6`` in the same
clone, started once the GDS existed (07:44:53 to 08:18:14, beside the rest of
``make signoff``). It ended ``SIGNOFF PASS`` with 28 checks passing and
``lock`` not applicable for the same reason.

S17 repeats the release run with ``lock`` judged: a second clean clone of
commit 4a5260c beside the locked limits, with its build folder linked to
that of B1, so it judges the same files. It ran from 08:34:12 to 09:07:49
on 6 threads, beside the last scratch power run until 08:40 and a DRC run
of another draw (below) from 09:01.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   figures: bench_cycles_per_block=247 bench_latency_max_cycles=189 bench_steady_start_ns=1103.7 bench_steady_end_ns=9384.7 synth_cells=90582 die_area_um2=47328 core_area_um2=45417 cell_area_um2=16183 wire_length_um=6.6894e+05 power_mw=93.992 period_ns=0.8889 setup_slack_ns=0.006307 hold_slack_ns=0.00233 timed_endpoints=89905 exceptions=19 excepted_endpoints=388 max_delays_ns=5.8889
   SIGNOFF PASS barite_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``report.json`` says ``"release": true``, with no check left out. Of
its 100 figures, all but one equal those of S14; the one that differs is the
bench's simulation time (2.8 against 2.1 s). The figures of the README
therefore hold for release 1.0 as they stand.

Further DRC draws
-----------------

The sign-off's ``drc`` check runs the deck on 101 of the die's 504 windows
of 10 um, and ``--seed`` draws others. ``signoff run signoff/barite_me.toml
--only drc --seed N`` was run on the database of B1 for N = 1 to 20, on 7 or
8 threads each, 9 to 11 minutes a draw. All 20 ended ``PASS  drc  3 of 3
items passed``; the markers they report lie only in the rules that stock
blocks break too, which the check does not judge. The draws overlap, so
they do not cover the whole die: how many distinct windows they reached is
not established here, and the whole-die DRC stays open.

Build B2
--------

B2 is ``make gds`` from a clean checkout of commit 321bdde on a new machine
of the same kind, with an empty build folder, on 8 threads. It ran from
23:28 to 00:55 (1 hour 27 minutes) and repeats B1 at every stage that its log
shows: global route ends at -1.58 ps of setup and +10.08 ps of hold, the
first routing pass at 22,381 violations and the route at none, and the
routed repair makes the same 32 swaps. The final DEF of B1 was not at hand
to compare byte for byte.

.. code-block:: text

   [INFO DRT-0267] cpu time = 05:22:01, elapsed time = 00:43:55, memory = 37508.09 (MB), peak = 40489.52 (MB)
   eco: 32 cells swapped (SL:10, R:22); 0 nets routed again; 202 s
   eco: setup endpoints under 0: 0, hold endpoints under 0: 0, pins over the slew limit: 0
   check_stream: PASS, the GDS holds exactly the DEF's wires and vias

``check-layout``, ``check-negative``, ``scan-shift``, ``reset-x`` and
``bist-netlist`` passed on it. S19 is ``signoff run signoff/barite_me.toml
-j 5`` on B2, run beside the ECO's sign-off S18 on 8 threads. Its figures
equal S17's, and its ``record`` check passes all 19 items, but the routing
rule check was killed (exit -9) while both runs shared the machine's
memory:

.. code-block:: text

   ERROR routing      5 of 6 items passed, 1184 s
           error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 71 STEP 2428 ;; see .../signoff/b2/routing/tile17-2.log
   SIGNOFF FAIL barite_me (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults

Run alone afterwards, ``signoff run signoff/barite_me.toml --only routing``
on the same database passed all six items in 651 s, so every check of S19
has passed on B2, though not in one run:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 651 s

Noticed
-------

The final stage's own timing report (``flow/final.tcl``, all three corners
in one session) shows -7.48 ps of hold at the fast corner on the scan input
of ``u_front.u_binarizer.g_queue[3].stored[9]``, the first flop of chain 4.
It reads the tree constraints before the extracted wires and leaves the scan
inputs at the SDC's own budget, as the stages before the ECO do; the ECO
stage reads them after the wires with the scan inputs at 0, and the
sign-off, one corner at a time with its own port budgets, gives +7.97 ps on
the same endpoint in shift at FF. The report was the same in R13. It is not
changed in this release.

The first release attempt, of commit 02fc73d, was killed by the kernel for
memory 15 minutes into detailed routing while a whole-die DRC run of KLayout
held 15 GB beside it; its second attempt repeated R13 but its sign-off runs
had not finished when that session ended, so 02fc73d was not released.
