Mutants
=======

``signoff run signoff/barite_me.toml --only lock,design,bench,mutants`` draws
30 mutants over all modules and 20 more in control logic. The bars are 26 of
30 and 14 of 20.

================================  ===========  ===========  =========
RTL and bench                     all (of 30)  control      verdict
================================  ===========  ===========  =========
commit 7462a97                    25           14           fail
commit 3c19bf0                    27           14           pass
commit 321abc9 (new draw)         25           10           fail
commit b7c8eac, 9 runs            25           10           fail
commit b7c8eac, 11 runs           25           10           fail
commit ac732c5 RTL, old bench     25           9            fail
commit ac732c5                    25           10           fail
commit ac732c5, cycle bounds      25           12           fail
================================  ===========  ===========  =========

The two rows for commit b7c8eac come from
``signoff run signoff/barite_me.toml --only lock,design,bench,coverage,mutants
--out build/verify/run1 -j 3`` and the same command with ``--out
build/verify/run4``. The RTL of commit b7c8eac is that of commit 321abc9, so
the draw is the same. ``run4`` adds the ``protocol`` and ``headers``
runs to the bench, and they catch none of the 15 survivors:

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   fail control: 50 % (at least 70), 10 of 20 caught (0 others proved equivalent)

The sub-pel read change of commit ac732c5 keeps the draw but renumbers it
from 103 on. Its row-0 second read, stuck at 0 (mutant 107), survived the
bench of the commit before, since only the north-east quadrant at half-pel
(+1, -1) with the backward vector at a multiple of 8 uses that read. The
``split_reads`` case, streamed by ``edges``, catches it (``runs/coverage.rst``).
The row "commit ac732c5" is ``signoff run signoff/barite_me.toml --only
design,bench,coverage,mutants -j 3`` in a scratch clone of that commit's tree
(lock left out, since it needs the project's own location). It had 15
survivors, with 104 to 107 of the commit before numbered 103 to 106.

The last row is the same command on the same RTL, again without lock, in a
scratch clone with the cycle-count check of the testbench (below). The draw
is unchanged, and mutants 95 and 102 are now caught by ``workload``:

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)

The same run passes the bench with all 11 runs, and coverage with 100% of
1,487 lines and 100% of 602 branches.

Cycle-count check
-----------------

Mutants 95 and 102 survived every bench before, because they only delay the
result and the bench held the block period and latency to the specification's
limits of 256 and 780 cycles alone. Mutant 95 lets ``rank_start`` of
``me_subpel`` fire in every phase of the argmin slot, and mutant 102 inverts
the level-2 prefetch test of ``me_search`` (``expected_missing``). Both keep
every result word exact.

A slower schedule is a regression even inside the limits, so the testbench
now also holds ``workload`` to its recorded block period and latency, and
``edges`` to its recorded period. The figures stand once, as parameters of the
testbench, and the limits are checked and reported as before. Each mutant's
own command (``mutants/runs/95.log.cmd`` and ``102.log.cmd`` of the sign-off
output) now ends with:

.. code-block:: text

   FIGURE cycles_per_block 247
   FIGURE latency_max_cycles 190
   BENCH FAIL: latency 190 cycles is over the recorded 189, a slower schedule (test workload, 10123.4 ns, cycle 11387)

   FIGURE cycles_per_block 247
   FIGURE latency_max_cycles 195
   BENCH FAIL: latency 195 cycles is over the recorded 189, a slower schedule (test workload, 10123.4 ns, cycle 11387)

==========  ===============  ================  ============  =======
RTL         workload period  workload latency  edges period  verdict
==========  ===============  ================  ============  =======
design      247              189               249           pass
mutant 95   247              190               249           fail
mutant 102  247              195               249           fail
==========  ===============  ================  ============  =======

Neither mutant moves a block period, so only the latency bound of
``workload`` catches them. Their ``edges`` runs pass, with latencies of 190
and 195 cycles, because that run holds only the period. The check was also
seen to fail on the design itself with each recorded figure set one cycle
lower (``+period_record=246`` and ``+latency_record=188`` for ``workload``,
``+period_record=248`` for ``edges``). On the design, the figures of both runs
are the same with ``+verilator+rand+reset`` at 0, 1 and 2 and seeds 1 to 3.

Earlier draws
-------------

At commit 7462a97, five of the 30 survived. One forced a clock gate's test
enable low, which only shows when ``test_mode`` rises. ``test_mode`` only
opens the clock gates for scan shift, so the functional comparison now holds
it at 0 under ``[[inserted]]``, and that mutant is set aside. Another released
the main reset synchronizer one edge early. The interface guide now states the
edge at which ``pix_ready`` first rises after ``rst_n`` (the fourth), and
``reset_main`` fails on any other edge, which catches it.

The timing fixes of commit 321abc9 changed the text of many expressions, so
the draw changed.

Survivors
---------

The 13 survivors of the last row are listed with their numbers in that
draw. Every one passed all 11 runs, with every result word, register read and
ring message as expected, and with the recorded block periods and latency.
Mutants 1 and 8 were also run alone on the mutant bench of ``run4`` to compare
cycle counts with the unmutated design. The survivors fall into four groups.

Equivalent at the ports. The first five stop clocking a bank without reset
during reset, and the bank is loaded again before anything reads it. Mutant 96
loses the reset of a label whose slots hold no defined history after a reset
anyway. The sign-off proof that would replace these does not finish at this
size.

============  ==========================================  =====================
mutant        place                                       why nothing changes
============  ==========================================  =====================
18            ``me_subpel`` accumulator gate,             accumulators restart
              ``| ~rst_n`` removed                        at the first row
98            ``me_argmin`` stage 5 gate of a quadrant    results are taken
              tree, ``| ~rst_n`` removed                  by count, after the
                                                          tree has refilled
99, 108       ``me_column`` quadrant bank gate,           ``half_first``
              ``~rst_n`` stuck at 0                       clears the sums
105           ``me_pixel_store`` return select gate,      the select loads
              ``| ~rst_n`` removed                        with every request
96            ``me_bin_history`` reset of                 both slots are
              ``active_ref`` lost                         rewritten by each
                                                          reference's first row
1             ``me_pixel_store`` bit 1 of                 see below
              ``column - 12`` stuck at 0
============  ==========================================  =====================

Mutant 1 acts on the neighbour slot decoded for one memory. ``base`` is always
even, so the wrapped neighbour column is 1, 3, 5, 7, 9 or 11. A stuck bit 1
changes only columns 3 and 7, which belong to memories 0 and 1. Synthesis
expands the function once per memory, so each memory has its own subtractor. A wrong neighbour word there would change level-3 bits in
every case, and no run changes, so this subtractor is that of memory 2, whose
neighbour columns are 5 and 11.

Reads that no output uses. The mutant adds memory reads, and every
consumer of the read data samples it only in the cycle after its own read.

============  ============================================================
mutant        place
============  ============================================================
2             ``me_search_feed`` ``third_word`` stuck at 1 (the third word
              is read, but its bits are shifted out unless the offset is
              13 or more)
106           ``me_search_feed`` ``group < groups`` stuck at 1 (reads after
              the last group land after the last group load)
92, 104       ``me_pixel_store`` ``strip_here`` stuck at 1 in ``mem_ce``
              (reads while a pixel memory is idle)
============  ============================================================

Cycle timing only. Mutant 8 (``me_parser`` ``spare_header`` stuck at 1)
closes ``pix_ready`` for a cycle or two when the last word of a
packet waits in the spare entry while the next header could already be
taken. In every stream the last word leaves at once, or the next header is
held back anyway by the block two packets earlier, so even the timing does
not change. Catching it would need a check of the exact cycle at which
``pix_ready`` rises between packets, which the interface guide does not
give.

A test that the bench cannot build. Mutant 14 keeps the BIST from enabling
the two half-resolution bit memories (32 words). A healthy macro passes
either way, and a row start rewrites all 46 bits of every row before a search
reads them, so only a faulty memory would show the difference. The bench may
not reach inside the design, and the macro models belong to the sign-off
configuration, so no fault can be injected.

Open bars
---------

With the cycle-count check the bench catches 25 of 30 against the bar of 26,
and 12 of 20 control mutants against 14. Better tests cannot catch any of the
13 survivors, so both bars stay open in ``signoff/pending``. Eleven are
equivalent to the design at its ports, mutant 8 changes no cycle in any
stream, and mutant 14 needs a faulty memory. All eight control survivors are
among the eleven, so no test can raise the control figure on this draw. A new
draw (``--seed``) would mostly move the problem, because gated banks without
reset and memory enables make up much of the design.

Checks of the new runs
----------------------

Each caught mutant of ``run4`` was also run alone on the two new runs.
``protocol`` catches 29 of the 35 and ``headers`` 22. Mutant 22 holds
``bist_request`` high, so that a BIST run is requested again and again. It
fails the check of ``protocol`` that a second BIST request joins the first
run:

.. code-block:: text

   BENCH FAIL: STATUS 0x1e after BIST, expected done and passed (test protocol, 2373.4 ns, cycle 2670)
