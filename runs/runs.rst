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

Records: ``placement_timing.rst`` (P1 to P4), ``clock_tree.rst`` (C1 to R2),
``routing.rst`` (G1 to D3), ``signoff_partial.rst`` (sign-off without a routed
layout), ``checks.rst`` and ``checks_layout.rst`` (the project's checks),
``coverage.rst``, ``synthesis_size.rst`` (cell
counts per ``COLUMNS``), ``bench_throughput.rst`` (block period) and
``mutants.rst``. ``place.png`` is the layout of P3 and P4, drawn by
``scripts/layout_image.py``.
