Coverage
========

Coverage is measured by ``signoff run signoff/barite_me.toml --only
lock,design,bench,coverage,mutants`` over all bench runs together. The bars
are 90% of the RTL's lines and 90% of its branches. Points in constant
functions and in code that parameters switch off are not counted (22 of them).

Results
-------

============================  ====  ==================  ==================  ==========
sign-off run (``--out``)      runs  lines               branches            simulation
============================  ====  ==================  ==================  ==========
``build/verify/run1``         9     1485 of 1485, 100%  603 of 605, 99.67%  4.6 s
``build/verify/run4``         11    1485 of 1485, 100%  603 of 605, 99.67%  6.0 s
``build/verify/run5``         11    1485 of 1485, 100%  601 of 601, 100%    (same)
sub-pel read change           11    1487 of 1487, 100%  602 of 602, 100%    3.8 s
============================  ====  ==================  ==================  ==========

All three runs use the RTL of commit b7c8eac. ``run1`` has the bench of that
commit, and ``run4`` adds the ``protocol`` and ``headers`` runs. ``run5``
repeats ``run4``'s coverage with the exclusion below, through a configuration
that includes ``signoff/barite_me.toml`` and adds the exclusion:

.. code-block:: text

   pass exclude/me_bin_pipeline/ref1_<=_row_valid_?_row_ref_:_flush_ref; this exclusion matches 2 points
   pass exclude/me_bin_pipeline/current1_<=_row_valid_?_row_current_:_flush_current; this exclusion matches 2 points
   pass branches 100 % (at least 90), 601 of 601 covered

The last row is ``signoff run signoff/barite_me.toml --only
design,bench,coverage,mutants -j 3`` on the RTL in which the backward
reference makes its second read of a row in the last cycle of the row before
(see the units guide, Sub-pel unit), with the ``split_reads`` case streamed in
the ``edges`` run. The counts grow by two lines and one branch with that
change, and the exclusion still matches 4 points.

Simulation is the sign-off figure ``rtl_simulation_s``, the time of all runs
together, against a budget of 40 s.

Uncovered
---------

Two branches are never taken:

.. code-block:: text

   rtl/me_bin_pipeline.sv:140  me_bin_pipeline  cond_else  ref1 <= row_valid ? row_ref : flush_ref;
   rtl/me_bin_pipeline.sv:141  me_bin_pipeline  cond_else  current1 <= row_valid ? row_current : flush_current;

Both selects sit under ``else if (last_row)``. ``last_row`` and ``row_valid``
are loaded from ``row_load`` at the same edge and cleared by the same reset,
so ``row_valid`` is always high while ``last_row`` is, and no input reaches
the flush arm. The exclusion proposed for ``signoff/barite_me.toml`` is:

.. code-block:: toml

   [[coverage.exclude]]
   module = "me_bin_pipeline"
   text = ["ref1 <= row_valid ? row_ref : flush_ref;", "current1 <= row_valid ? row_current : flush_current;"]
   reason = "last_row and row_valid are both loaded from row_load in the same cycle and both cleared by rst_n, so row_valid is always high while last_row is, and the flush arm of these two selects is never taken"

Added runs
----------

``headers`` streams the new case of that name (see ``tests/cases/README.rst``):
reserved header bits in each of the parser's eight reduction groups, on
normal and row-start packets of any length, a row start with an error that
still sets the row mask, and a packet cut inside its current block.

``protocol`` checks what the interface guide states about requests that
meet:

* Two BIST requests on an idle engine give one run. ``STATUS`` reads 0x1A
  (done, passed, idle) 3000 cycles after it, with no second run pending.
* A ring request for this node that arrives while the node holds an access
  gets no response, and its write of ``INTRA_BIAS`` has no effect.
* With ``res_ready`` held low for 4000 cycles in the middle of a result
  packet, the result word holds, ``pix_ready`` falls once the engine is full,
  and every result is still correct when ``res_ready`` returns.
* ``rst_n`` asserted during a BIST run leaves ``STATUS`` at 0x02 and
  ``BIST_FAIL`` at 0, and a forward row start then builds a window that
  searches correctly.

The ``edges`` run also measures the block period, prints it as a figure and
holds it to the 256-cycle limit (see below).

``edges`` then streams ``split_reads`` after its own case, without a reset
between them. Its 12 blocks have x at a multiple of 8 in both references, and
each north-east quadrant chooses half-pel (+1, -1) with a SAD of 0. That
position is the only one that uses the backward reference's second read of
the sweep's first row, the one second read that still falls in its own row's
cycles. No other case reaches a result through it. With that request stuck at
0 (mutant 107 of the run in the last row above), ``edges`` fails on the first
block of the case:

.. code-block:: text

   BENCH FAIL: mismatch in case split_reads, result 0, word 8: expected 0_000015f1000016f0, got 0_001915f1000016f0 (test edges, 10079.9 ns, cycle 11338)

Check of the checks
-------------------

A copy of the cases was made outside ``tests/cases`` with one expected word
changed, the window-error flag of the third result of ``headers``. The bench,
pointed at the copy with ``+cases=``, fails on that word:

.. code-block:: text

   BENCH FAIL: mismatch in case headers, result 2, word 0: expected 0_00000000002aa002, got 0_000000000022a002 (test headers, 863.7 ns, cycle 971)

With the unchanged cases the same run passes. You can repeat this with any
copy of the cases, because the bench reads them from ``+cases=DIR``. The ``protocol`` checks were
seen to fail on mutants of the sign-off run (see ``runs/mutants.rst``).

Block period on edge vectors
----------------------------

The ``edges`` case gave block periods of up to 264 cycles, over the limit of
256 that the workload meets with 247. The periods of 262 cycles or more
followed blocks whose integer vectors in both references have x at a multiple
of 8. The sub-pel sweep then read each row of both references in the first
two cycles of its three, and strip rows of the next packet could only be
written in the third, so the strip was held back for 32 to 34 cycles instead
of 16 to 18. The backward reference now makes its second read in the last
cycle of the row before (the first row keeps it in its own cycles), which
leaves each reference's memories free in one cycle of every three. The run,
with ``split_reads`` behind ``edges``, gives:

.. code-block:: text

   block period over 39 blocks: mean 246.0, largest 249 cycles
   FIGURE cycles_per_block 249
   FIGURE latency_max_cycles 189

=====================================  =======  =====  =======
``edges`` run                          periods  mean   largest
=====================================  =======  =====  =======
before the change                      30       252.3  264
before, ``edges`` and ``split_reads``  39       254.6  264
after, ``edges`` blocks                30       246.2  249
after, ``edges`` and ``split_reads``   39       246.0  249
=====================================  =======  =====  =======

The ``split_reads`` results match the model on the RTL before the change as
well, where its blocks take 262 or 263 cycles. ``edges`` now fails on a period
over 256 cycles, as ``workload`` does. On the RTL before the change it fails:

.. code-block:: text

   BENCH FAIL: block period 264 cycles exceeds 256 (test edges, 13163.4 ns, cycle 14807)

Not checked
-----------

``signoff run signoff/barite_me.toml --only gatesim --out build/verify/run6
-j 3`` passes all 11 runs on the synthesized netlist from three random starts
and from all ones. The final netlist does not exist yet, so that half of the
check could not run and fails:

.. code-block:: text

   error final/build files.odb: there is no file build/flow/final/barite_me.odb

Timing-only changes inside the engine are not checked, because the
interface guide leaves the cycles free apart from the two limits and the
first edge after ``rst_n``.
