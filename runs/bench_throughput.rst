Block period of the first integrated RTL
========================================

The first integrated RTL passed every bench run bit-exactly except the
workload, which failed on the block period.

.. code-block:: text

   block period over 38 blocks: mean 309.4, largest 313 cycles
   pixel words waited for pix_ready in 7177 of 14526 cycles: 240 at headers, 814 in current blocks, 6123 in strips
   FIGURE cycles_per_block 313
   FIGURE latency_max_cycles 189
   BENCH FAIL: block period 313 cycles exceeds 256 (test workload, 12913.4 ns, cycle 14526)

Cause
-----

The interface between the binarizer and the search carried one row of one
level per beat. A bidirectional strip was then 2 x (64 + 32 + 16 + 1) = 226
beats, and the search memories cannot take beats while a search runs, so the
period was at least 226 cycles plus the 71-cycle search. The strip itself is
only 128 words, and the stalls sat in the strip phase (6,123 cycles).

Fix
---

A beat now carries one row of each level of one reference (the units guide,
"Binarizer to search"). The binarizer's pipeline already formed the three
levels of a strip row in successive cycles, so level 3 is delayed two cycles
and level 2 one cycle to leave together. The search takes the three levels in
one cycle, with the level-2 read-modify-write prefetching the next row. A
bidirectional strip is now 130 beats.

Results
-------

===================================  ========  =======  =====================
run                                  period    latency  RTL
===================================  ========  =======  =====================
one level per beat, 32 columns       313       190      commit 5a8a85b
three levels per beat, 32 columns    232       173      commit cce5afb
same, 25 columns                     235       176      commit ae7e6e8
after the timing fixes, 25 columns   247       189      commit 321abc9
===================================  ========  =======  =====================

Periods are the largest interval between accepted headers of consecutive
bidirectional blocks in the workload run, in ``clk`` cycles (limit 256), and
latencies the worst cycles from a block's last input word to its last result
word (limit 780). A probe at 32 columns split the mean period of 229.5 cycles
into 71 for the search, 3 to open the strip, 128 for strip rows, 17 for rows
held back by sub-pel reads on the same reference, 9 to drain the last beats
and 1 to start the next search. The timing fixes added about 12 cycles of
pipeline to the search and the interface, which leaves 9 cycles of margin.
The hold-back on sub-pel reads blocks a strip row whenever the sweep reads
that reference, while the specification asks only for the same memory. This
costs about 17 cycles a block and is left as it is.
