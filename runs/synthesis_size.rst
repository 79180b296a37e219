Cell count per column count
===========================

The plan estimated about 50,000 placed cells at 32 columns and asked for the
column count, between 25 and 40, whose placed count is nearest 50,000.

The first full synthesis, at 32 columns, gave 92,878 cells and 13,080 um2 of
standard cells (commit cce5afb), about 1.8 times the estimate. The units that
the unit-level runs measured came out well above their shares: the sub-pel
unit at about 25,000 cells (12,000 planned), the search at about 32,600
(24,000 for the array, trees, window store and feed) and the front end at
about 19,900 (4,000 for the binarizer and part of 8,000 for the rest). The
binarizer alone holds about 1,200 flops of row history, because forward and
backward strip rows interleave and each level keeps its neighbours for both.

``make columns`` synthesizes the same RTL at each column count (commit
321abc9, with the timing fixes):

========  ==========  ==================  ===============
COLUMNS   cells       chip area (um2)     placed cells
========  ==========  ==================  ===============
25        90,148      18,509              88,711 (P4)
32        92,265      18,800
40        94,639      19,200
========  ==========  ==================  ===============

Chip area includes the 5,305 um2 of macros. Each column costs about 300
cells, so no value in the accepted range comes near 50,000, and 25 is the
nearest. ``COLUMNS`` is therefore 25. At 25 columns level 1 takes 12 cycles
instead of 9, and the workload run measures a block period of 235 cycles
before the timing fixes and 247 after them, against the limit of 256. The
placed count is measured only at 25.

The cell count stays under the limits' planned size of 100,000, and under
the 150,000 that the sign-off size check allows for synthesis.
