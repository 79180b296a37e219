Runs
====

Every implementation run that decided something, newest last. Timing is at
the SS corner (``CORNER = WC`` libraries) with 5% derates on cells and nets,
25 ps setup uncertainty and ideal clocks, from the flow's own constraints.
Overflow is global placement's routability estimate (GPL-0041). No run has
reached routing yet, so there is no DRC count.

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

P1 and P2 are the flow's development runs on the RTL of the commit named, P3
and P4 runs of ``make place`` and ``make repair`` at commit 321abc9 with the
flow of the commit that adds ``flow/repair.tcl``.

Records: ``placement_timing.rst`` (P1 to P4), ``synthesis_size.rst`` (cell
counts per ``COLUMNS``), ``bench_throughput.rst`` (block period) and
``mutants.rst``. ``place.png`` is the layout of P3 and P4, drawn by
``scripts/layout_image.py``.
