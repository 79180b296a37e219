Runs
====

Every implementation run that decided something, newest last. Timing is at
the SS corner with 5% derates on cells and nets and 25 ps setup uncertainty,
from the flow's own constraints. P1 to P4 have ideal clocks and overflow from
global placement's routability estimate (GPL-0041). From C1 on the clocks are
propagated, hold is at the FF corner (8 ps uncertainty), and overflow is the
global router's.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - cells
   * - P1
     - 5a8a85b, 32 columns
     - detailed placement
     - -1906
     - -14180
     - +14.4
     - 20.7
     - not routed
     - 20109 (48%)
     - 94982
   * - P2
     - cce5afb, 32 columns
     - detailed placement
     - -653
     - -408
     - +14.6
     - 19.7
     - not routed
     - 20369 (49%)
     - 91607
   * - P3
     - 321abc9, 25 columns
     - detailed placement
     - -242
     - -18.5
     - +14.5
     - 14.9
     - not routed
     - 20512 (49%)
     - 88701
   * - P4
     - 321abc9, 25 columns
     - placement timing repair
     - +1.1
     - 0
     - not repaired
     - 14.9
     - not routed
     - 20513 (49%)
     - 88711
   * - C3, R2
     - 321abc9, 25 columns
     - clock tree and repair (``make cts cts_repair``)
     - +0.1 (placement parasitics)
     - 0
     - +5.0 (FF, 5 ps margin)
     - not routed
     - not routed
     - 21842 (52%)
     - 98025
   * - G2
     - 321abc9, 25 columns
     - global route and repair (``make groute``)
     - -0.6
     - -0.001
     - +0.2 (FF)
     - 0
     - not routed
     - 21878 (52%)
     - 98375
   * - G3
     - 321abc9, 25 columns
     - global route and repair, no signal guides on M5 and M6 over macros
     - +0.3
     - 0
     - +0.1 (FF)
     - 0
     - not routed
     - 21886 (52%)
     - not counted
   * - P5
     - 321abc9, 25 columns
     - placement and repair with the mirrored macros on the M4 tracks
     - -0.4 (ideal clocks; -257 before repair)
     - -0.0004
     - +14.4 (SS, ideal clocks)
     - not measured
     - not routed
     - 20517 (49%)
     - 88750
   * - C4, R3
     - 321abc9, 25 columns
     - clock tree and repair on the P5 floorplan
     - -0.6 (placement parasitics)
     - -0.0006
     - +0.5 (FF, 5 ps margin)
     - not routed
     - not routed
     - 21870 (52%)
     - not counted
   * - G4
     - 321abc9, 25 columns
     - global route and repair on R3
     - -11.9
     - -0.041
     - -3.6 (FF)
     - 0
     - not routed
     - 21903 (52%)
     - not counted
   * - D4
     - 321abc9, 25 columns
     - detailed route of G4, stopped after the first pass
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 33,829 after pass 0
     - 21903 (52%)
     - not counted
   * - P6
     - ac732c5, 25 columns, ``-nordff``
     - placement and repair
     - -0.2 (ideal clocks; -358 before repair)
     - -0.0002
     - +14.5 (SS, ideal clocks, before repair)
     - not measured
     - not routed
     - 20540 (49%)
     - not counted
   * - C5, R4
     - ac732c5, 25 columns, ``-nordff``
     - clock tree and repair
     - +0.5 (placement parasitics)
     - 0
     - -3.5 (FF, 5 ps margin before legalization)
     - not routed
     - not routed
     - 21905 (52%)
     - not counted
   * - G5
     - ac732c5, 25 columns, ``-nordff``
     - global route and repair on R4
     - -0.07
     - -0.0001
     - -0.8 (FF)
     - 0
     - not routed
     - 21942 (52%)
     - not counted
   * - D5
     - ac732c5, 25 columns, ``-nordff``
     - detailed route of G5, stopped after pass 2
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 2,395 after pass 2
     - 21942 (52%)
     - not counted
   * - D6
     - ac732c5, 25 columns, ``-nordff``
     - detailed route of G5 to the end
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 0 after 7 passes
     - 21942 (52%)
     - not counted
   * - F1
     - ac732c5, 25 columns, ``-nordff``
     - extraction, fill and GDS of D6, whole sign-off
     - +6.5 (sign-off, SS)
     - 0
     - -18.4 (sign-off, SS), -9.0 (FF)
     - 0
     - router clean; sign-off routing and DRC fail on dropped patches (``signoff_routed.rst``)
     - 21942 (52%)
     - not counted
   * - R5
     - ac732c5, 25 columns, ``-nordff``
     - placement and repair on the 269.6 x 168.5 um core (27% growth)
     - +2.4
     - 0
     - not repaired
     - not routed
     - not routed
     - 20609 (45%)
     - not counted
   * - G6
     - ac732c5, 25 columns, ``-nordff``
     - R5 with a trial leaf-copy step in the clock tree, global route and repair
     - -99.5
     - -4.1
     - -1.2 (FF)
     - 0
     - not routed
     - 22105 (49%)
     - not counted
   * - G7
     - ac732c5, 25 columns, ``-nordff``
     - R5, clock tree without that step, global route and repair
     - -12.8
     - -0.041
     - +0.09 (FF)
     - 0
     - not routed
     - 21968 (48%)
     - not counted
   * - G8
     - ac732c5, 25 columns, ``-nordff``
     - pin table, enable trees, gate copies, three corners; stopped after tree repair
     - -45.5
     - not recorded
     - -20.1 (all corners)
     - not routed
     - not routed
     - 23951 (53%)
     - not counted
   * - G9
     - ac732c5, 25 columns, ``-nordff``
     - G8 with ICGx4 gates and the tree on the root nets, global route and repair
     - -0.13
     - -0.0001
     - +10.0 (all corners)
     - 0
     - not routed
     - 21606 (48%)
     - not counted
   * - G10
     - ac732c5, 25 columns, ``-nordff``
     - G9 with every gate at its registers' centre and smaller enable branches
     - +0.36
     - 0
     - +10.0 (all corners)
     - 0
     - not routed
     - 21606 (48%)
     - not counted
   * - G11
     - ac732c5, 25 columns, ``-nordff``
     - G10 with ICGx2 gates for up to five registers
     - +0.04
     - 0
     - +10.0 (all corners)
     - 0
     - 0 after R11; S11 in ``signoff_r11.rst``
     - 21598 (48%)
     - not counted
   * - G12
     - ac732c5, 25 columns, ``-nordff``
     - G11 with grid K and the scan-input hold and global-route slew margins
     - -0.42
     - -0.0004
     - +10.1 (all corners)
     - 0
     - not routed
     - 21650 (48%)
     - not counted
   * - G13
     - ac732c5, 25 columns, ``-nordff``
     - G12 with each scan chain ending on flops at the port registers' mean clock arrival
     - -1.58
     - -0.002
     - +10.1 (all corners)
     - 0
     - 0 after R13 and E4; S14 passes (``closure_routed.rst``)
     - 21655 (48%)
     - 97535 placed
   * - EC1, EC2
     - ECO 1 patch on ac732c5
     - ECO 1 on the release 1.0 final database, incremental route of the 2,123 changed nets
     - -44.3 (placed estimate)
     - n/a
     - +6.2 (placed estimate)
     - n/a
     - stopped on DRT-1231 in the third routing pass at 627 violations (``eco1.rst``)
     - n/a
     - 1571 added, 995 removed
   * - EC3
     - ECO 1 patch on ac732c5
     - ECO 1 with every net routed again, then threshold-voltage repair
     - -7.35 (flow report)
     - n/a
     - -9.17 (flow report)
     - n/a
     - 0 after routing; not closed, 8 footprint-changing upsizes in the written copy (``eco1.rst``)
     - n/a
     - 1571 added, 995 removed
   * - EC4
     - ECO 1 patch on ac732c5, stages of afd9800
     - ECO 1 with tap buffers, incremental route with retries, then every net routed again; repair by ``flow/eco.tcl``
     - -101.09 (flow report)
     - -0.506
     - -1.39 (flow report)
     - n/a
     - 1317 after routing every net; two incremental runs stopped on DRT-1231 (``eco1.rst``)
     - n/a
     - 1698 added, 995 removed
   * - EC5
     - ECO 1 patch on ac732c5, stages of this record
     - ECO 1 with the gate on the level above the leaf and sizing after legalization; changed nets routed with the others held as special nets
     - +7.92 (placed estimate; +41.6 from the new flops)
     - n/a
     - +6.24 (placed estimate)
     - n/a
     - stopped on DRT-1231 in the third routing pass at 734 violations (``eco1.rst``)
     - n/a
     - 1706 added, 995 removed
   * - EC6
     - as EC5
     - EC5's placement with every net routed again, ``flow/eco.tcl`` and ``flow/eco1_fix.tcl``
     - +0.65 (S21)
     - 0
     - +2.13 (S21)
     - 0
     - 0; S21 misses only the goal ``nets_rerouted`` (71,164) (``eco1.rst``)
     - 16270
     - 1706 added, 995 removed, 30 resized
   * - EC7
     - as EC5
     - EC5's held route with the held nets' guides removed and the database's access points
     - n/a
     - n/a
     - n/a
     - n/a
     - stopped on DRT-1231 in the third routing pass at 693 violations (``eco1.rst``)
     - n/a
     - as EC5
   * - EC8
     - as EC5, stages of this record
     - EC5's placement; the changed nets routed with every other net held before the router's first command, pins disconnected
     - n/a
     - n/a
     - n/a
     - n/a
     - no stop; stopped by hand in the 16th pass at 78 violations, 71 of them M2 shorts against held wires over new cells (``eco1.rst``)
     - n/a
     - as EC5
   * - EC9
     - as EC5, stages of this record
     - EC8's hold with the held nets' wires detached, and the 90 held nets that EC8's reports name routed again too; ``flow/eco.tcl`` and ``flow/eco1_fix.tcl`` with the capturing flop tried for setup
     - +0.31 (S25)
     - 0
     - +2.00 (S25)
     - 0
     - 0 from the router (2,348 nets routed again); S25 fails ``routing`` (41) and ``lvs`` (14 shorts) at the new flops, ``nets_rerouted`` 3,340 (``eco1.rst``)
     - 16270
     - 1706 added, 995 removed, 3 resized
   * - R14
     - 8568563 (ECO 1 merged), 25 columns
     - the release 1.0 flow to the routed repair; final stage stopped
     - +10.06 before the routed repair's swaps; 0 endpoints under 0 after them
     - 0
     - -1.34 before the swaps; 0 endpoints under 0 after them
     - 0
     - 0
     - 21668 (48%)
     - not counted
   * - B4
     - 59222e5 (ECO 1 merged and five repairs), 25 columns
     - release build of 1.2: ``make signoff`` from a clean checkout
     - +7.7 (sign-off)
     - 0
     - +0.0 at FF, +3.8 at SS (sign-off)
     - 0
     - 0 (22,812 in the first pass)
     - 21693 (48%)
     - 97816 (hand-off netlist)
   * - B5
     - 2ab26f2 (release 1.2), 25 columns
     - release build of 1.2: ``make signoff`` from a clean checkout, flow of 8179e72
     - +2.7 (sign-off)
     - 0
     - +2.0 at FF, +2.6 at SS (sign-off)
     - 0
     - 0 (21,772 in the first pass)
     - 21648 (48%)
     - 97331 placed

P1 and P2 are the flow's development runs on the RTL of the commit named, P3
and P4 runs of ``make place`` and ``make repair`` at commit 321abc9 with the
flow of the commit that adds ``flow/repair.tcl``.

C1 to C3 and R1, R2 are described in ``clock_tree.rst``. G1 was the first
global-route run: with a 10 ps hold margin, ``repair_timing`` found 1,567 hold
endpoints on the routed estimate and had not finished after 25 minutes, so it
was stopped. G2 repairs hold without margin there (31 buffers) and setup
(-96.5 ps to +0.05 ps, 247 buffers), with no overflow on any layer (M2 at
34.8%, M7 at 0.4% of its resources).

Detailed routing of G2 stopped at a pixel memory's pin edge (D1, D2 in
``routing.rst``), so no run has a DRC count yet. G3 repeated the global route
with no signal guides on M5 and M6 over the macros, and its detailed route
(D3) stopped at the same pin edge. The cause was pins half an M4 track off
the grid on every macro mirrored in y; P5 is the first placement of the
floorplan that moves those macros onto the tracks.

R3, G4 and D4 take the netlist of G2 through the P5 floorplan. D4 passed the
route boxes where D2 and D3 had stopped, and its first pass ended with 33,829
violations after 52 minutes, 33 GB in memory. It was stopped there, since the
netlist had been replaced by then: P6 to G5 are the first runs of the RTL of
commit ac732c5 (the sub-pel read change) synthesized with ``-nordff``
(``rtl_compare.rst``), 90,593 cells and 18,540 um2 after synthesis. Clock tree
repair put in 6,040 hold buffers there, against 2,942 in R3 on the old
netlist, and left hold at -3.5 ps after legalization, which global-route
repair brought to -0.8 ps.

D6 routed G5 with no violation. F1 is its final database and the first
whole sign-off run on a routed layout (``signoff_routed.rst``): setup is met,
and hold, slew on the scan enable's clock-gate loads, IR drop, routing, DRC
and LVS fail.

R5 to G7 use the flow of commit 5ba7e27, which sizes the core for the 27%
growth that scan, the clock tree and repair gave in R4: a 269.568 x 168.480 um
core in a 273.888 x 172.800 um die, six bump columns, 19 um pixel channels, a
5 um soft strip in front of the bit-memory pins and placement density 0.55
(``doc/plan.rst``, Floorplan). G6 tried a clock-tree step that moved leaf
buffers toward loads over 40 um away and gave each far group of loads its own
copy of the leaf buffer (33 copies, 2 buffers moved). It brought the slowest
clock pin slew at TT to 45.7 ps (``make clock-slew``), but the launch registers
of the clock-gate enable paths came to 625 ps of latency against 299 ps at the
gates, and setup after global-route repair was -99.5 ps (worst path
``u_front.nb_valid`` to the enable of ``u_front.u_pixel_store.u_gate_head``).
G7 is the same flow without that step, as committed: 5,325 hold buffers at the
tree, no overflow, setup -12.8 ps on the same clock-gate enable paths and hold
met, with the slowest clock pin slew 85.6 ps at TT and 87.4 ps at SS on the
result registers. G7 is not routed yet.

G13 to S14 (``closure_routed.rst``) end the closure: scan chains end on
flops at the port registers' mean clock arrival, R13 routes G13 with no
violation, and the routed ECO stage mends its last setup, hold and slew misses
by threshold-voltage swaps alone. S14, the sign-off of that database, is the
first ``SIGNOFF PASS``.

B1 (``release.rst``) is the release build of 1.0, ``make signoff`` on a
clean checkout of commit 4a5260c. It repeats R13 byte for byte in its final
DEF and netlist, and its release sign-off S17 ends ``SIGNOFF PASS`` with 29
checks and the same figures as S14.

EC1 to EC7 (``eco1.rst``) are ECO 1 on the release 1.0 final database. The
router's incremental mode stopped on a pin of an unchanged flop in EC1, EC2,
twice in EC4, and in EC5 and EC7 with every other net held, so EC3, EC4 and
EC6 route every net again. EC4's route ended at 1,317 violations; EC6's
reached none, and its sign-off S21 misses only the goal of nets routed
again. EC4 started from build
B2, the release 1.0 flow of commit 321bdde from a clean checkout on a new
machine, whose global route and routed repair give the figures of B1.

EC8 and EC9 route the changed nets with every other net held before the
router's first command, which EC5 and EC7 did not do (the router then never
saw the hold). The router routes EC9 clean, but sign-off S25 finds shorts
between held wires and the new flops, so EC6's route of every net stays the
release route. S26 is the recording run on the release ECO database.

R14, B4 and B5 (``release_1_2.rst``) run the whole flow of release 1.0 on
the RTL with ECO 1 merged, R14 before the five repairs of release 1.2, B4
after them and B5 on the RTL of release 1.2, whose reset copy for the
crossing changed after B4's sign-off. All three route clean and close timing
with the routed repair's swaps alone; B4's sign-off S28 failed ``crossings``
and ``clocks``, which B5 answers.

B3 (``release_1_1.rst``) is the release build of 1.1, ``make signoff`` on a
clean checkout of commit dca6071. It repeats B2's release 1.0 database and
EC6's ECO database byte for byte; S22 signs off release 1.0 again, and S23
and the release run S24 of the ECO miss only the goal of nets routed again
and the missing recorded row.

G8 to G12 (``closure_groute.rst``) close setup and hold at global route at
three corners: clock gates copied for groups of at most 16 registers and
driving them without a subtree, test-enable trees, scan chains reordered by
clock arrival after the tree, hold margins of 15 ps after the tree and 10 ps
at global route, and the pins from the pin table.

Records: ``placement_timing.rst`` (P1 to P4), ``clock_tree.rst`` (C1 to R2),
``routing.rst`` (G1 to D6, E1, E2), ``closure_groute.rst`` (G7 to G12, R10, R11), ``closure_routed.rst`` (G13, R13, E3, E4, S13, S14), ``netlist_r13.rst`` (netlist tests on R13), ``release.rst`` (release 1.0: builds B1 and B2, their sign-off runs S15 to S17 and S19, and the further DRC draws), ``eco1.rst`` (ECO 1: EC1 to EC9, its sign-off runs S18, S20, S21 and S25, the carry case and the final stage's constraint order), ``release_1_1.rst`` (release 1.1: build B3, its sign-off runs S22 to S24, and the recording run S26), ``release_1_2.rst`` (release 1.2: the RTL repairs, the trial run R14, builds B4 and B5, their sign-off runs S27 to S29 and the release runs S30 and S32), ``timing_signoff.rst`` (timing record of S30), ``power_units_s30.rst``, ``ir_s30_vdd.png`` and ``ir_s30_vss.png`` (power by unit and drop maps of S30), ``views.rst`` (hand-off views of R13), ``power_workload.rst``, ``power_units.rst`` and ``power_windows_b5.rst`` (power and static drop of S14, and the power of each bench run on B5, S33), ``signoff_r11.rst`` (S11), ``ir_grid.rst`` (grid runs I1 to I7), ``gds_stream.rst``, ``signoff_routed.rst`` (F1), ``signoff_partial.rst`` (sign-off without a routed
layout), ``checks.rst`` and ``checks_layout.rst`` (the project's checks),
``coverage.rst``, ``synthesis_size.rst`` (cell
counts per ``COLUMNS``), ``bench_throughput.rst`` (block period) and
``mutants.rst`` (mutant draws, with run S31). ``place.png`` is the layout of P3 and P4 and ``g5.png`` that
of G5, both drawn by ``scripts/layout_image.py``.
