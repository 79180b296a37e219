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
commit 1e309cf                    25           12           fail
commit 1e309cf, macro accesses    27           15           pass
commit 59222e5                    27           15           pass
commit 2ab26f2                    27           15           pass
commit e1d6723, cut row starts    27           15           pass
commit 64eb143                    28           15           pass
commit 722f091 (run S31)          28           15           pass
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

Macro accesses and BIST faults
------------------------------

The row "commit 1e309cf" is ``signoff run signoff/barite_me.toml --only
design,bench,mutants -j 3`` on that commit.
The draw and its 13 survivors are those of the row before. Five of them
change only what happens at the macro pins, which no port shows:

* Mutants 2 and 106 (``me_search_feed``) read level-3 words that the search
  never uses: a third word whose bits are shifted out, and groups after the
  last one.
* Mutants 92 and 104 (``me_pixel_store``) enable the three pixel memories of
  one reference in every cycle, so that they read while idle.
* Mutant 14 (``me_bist``) never enables the two level-2 memories during BIST.
  A healthy macro passes either way.

Extra reads cost power, and the power figures rest on the macro accesses of
the workload, so a wrong count is a fault of the design even when every result
is exact. Two checks were added to the testbench.

Access counts. The testbench now has its own models of the four macro types
in ``tb/models/``. They behave exactly as those of ``rtl/macros/`` and also
add every read and write to counts in the package ``barite_me_memories`` of
the testbench, which the testbench reads, so it never names the design's
hierarchy. The reference model counts the accesses that the memory maps of
the units guide need for every packet, and ``model/gen_cases.py`` writes them
into ``accesses.hex`` of each case (generated, see ``tests/cases/README.rst``
for the rules). Every stream of every run is held to the sum over its packets,
from its first header until its last result has left, plus five reads and
five writes of every macro word for each BIST run in it. The protocol run
also holds its two joined BIST requests on an idle engine to exactly one run.

BIST faults. The models set one bit of one word when it is read, whenever the
testbench sets a fault in the package, and never otherwise. At the end of the
``bist`` run, BIST runs once with a stuck-at-1 bit in the last word of every
pixel, level-3, level-2 and current-block memory in turn, and then once
without a fault. Each must end with STATUS 0x0a and the fail map of that kind
(0x03f, 0x0c0, 0x300 and 0x400), then 0x1a and 0.

The signoff configuration must name the models of ``tb/models/`` under
``[[macro]]`` for these checks to count anything. With the models of
``rtl/macros/`` every run fails at its first check with:

.. code-block:: text

   BENCH FAIL: no macro access was counted, so the build lacks the counting macro models of tb/models (test strips, 3841.4 ns, cycle 4321)

The row "commit 1e309cf, macro accesses" is ``signoff run
signoff/barite_me.toml --only design,bench,coverage,mutants -j 3`` in a
scratch clone of commit 1e309cf with these changes, with the four
``[[macro]]`` models pointed at ``tb/models/`` and without the pending row of
the mutant bars (lock left out, as before). The draw is unchanged:

.. code-block:: text

   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        15 of 15 items passed, 118 s
   PASS  coverage     5 of 5 items passed, 124 s
   PASS  mutants      2 of 2 items passed, 746 s

report.json gives 27 of 30 (90%, at least 85) and 15 of 20 (75%, at least
70). With the pending row still in place, the same run fails only on that
row, because nothing fails under it any more.

Each mutant was also run alone, on a bench built from the sign-off mutant
netlist with the new testbench, with ``+verilator+rand+reset+1``:

============  ======================================  ===========================
mutant        runs that fail                          first failure in workload
============  ======================================  ===========================
2             all 11 but ``errors`` and               1143 level-3 reads, model
              ``reset_main``                          927
106           all 11 but ``errors`` and               1074 level-3 reads, model
              ``reset_main``                          927
92, 104       all 11                                  18099 pixel reads, model
                                                      10856
14            ``bist`` and ``protocol``               (``bist``) 1520 level-2
                                                      reads, model 1840
============  ======================================  ===========================

Mutants 2 and 106 sit in the level-3 feed of the backward reference
(``feed[1]``), and the streams of ``errors`` and of ``reset_main`` after its
reset search the forward reference alone.

To see the fault check fail on its own, the count comparisons were disabled in
a scratch copy of the testbench. Mutant 14 then fails ``bist`` at the level-2
fault:

.. code-block:: text

   BENCH FAIL: STATUS 0x1a after BIST with bit 45 of word 31 stuck at 1 in every level-2 bit memory (test bist, 13773.4 ns, cycle 15493)

On the design, all 11 runs pass with ``+verilator+rand+reset`` at 0, 1 and 2
and seeds 1 to 3. The counts match the model in every stream, including the
cut and faulty packets of ``errors`` and ``headers``. Each run takes under
0.4 s. Gate-level simulation of the new testbench was not run.

Release 1.2
-----------

The row "commit 59222e5" is ``signoff run signoff/barite_me.toml --only
lock,design,bench,coverage,mutants -j 4`` on the RTL with ECO 1 merged and
the five repairs of ``runs/release_1_2.rst``. The new RTL gives a new draw.
The row "commit 2ab26f2" is the same command at ``-j 6`` on the RTL of
release 1.2, whose reset copy for the crossing changed after 59222e5. Both
draws leave the same survivors, as the tool names them:

.. code-block:: text

   survivor 1 (all): rtl/me_pixel_store.sv:53: bit 1 of 'column - 5'd12' stuck at 0, in the logic of u_front.u_pixel_store.write_slot
   survivor 8 (all): rtl/me_parser.sv:147: the value after 'if (load_spare) begin' stuck at 1, in the logic of u_front.u_parser.spare_header
   survivor 18 (all): rtl/me_subpel.sv:694: '~rst_n' stuck at 0, in the logic of u_subpel.g_ref[0].g_hy[2].g_half[0].u_cg_acc.enable
   survivor 95 (control): rtl/me_bin_history.sv:40: u_main_reset.rst_n stuck at 1 in 'active_ref <= 1'b0;'
   survivor 97 (control): rtl/me_argmin.sv:71: '~rst_n' stuck at 0 in 'enable | ~rst_n'
   survivor 98 (control): rtl/me_column.sv:134: u_main_reset.rst_n stuck at 1 in '~rst_n'
   survivor 106 (control): rtl/me_pixel_store.sv:255: '~rst_n' stuck at 0 in 'sp_rd_req[r] | ~rst_n'
   survivor 109 (control): rtl/me_column.sv:134: u_main_reset.rst_n stuck at 1 in '~rst_n'

None of them lies in a line that the repairs changed. They are the
survivors of the row "commit 1e309cf, macro accesses" at the same places,
renumbered, and ``git diff 1e309cf 2ab26f2`` shows no change in
``me_subpel``, ``me_argmin``, ``me_column``, ``me_pixel_store`` or
``me_bin_history``, and in ``me_parser`` only the clear of ``over``, which
the logic of ``spare_header`` does not read. The reasons under Survivors
below therefore hold for this draw, read with these numbers:

=============  =============
draw of 1.2    draw of 1e309cf
=============  =============
1, 8, 18       1, 8, 18
95             96
97             98
98, 109        99, 108
106            105
=============  =============

The row "commit e1d6723" is ``signoff run signoff/barite_me.toml --only
design,bench,coverage,mutants -j 4`` with the ``cut_starts`` cases streamed by
``errors`` (``runs/release_1_2.rst``, Cut row starts), lock left out. The RTL
and the draw are those of commit 2ab26f2, and the same eight survive. The
bench passes all 12 runs, and coverage reaches 100% of 1,502 lines and 100%
of 607 branches.

Header waits after cut packets
------------------------------

Mutant 8 marks every word that enters the parser's spare entry as a header.
At a packet boundary ``header_held`` then keeps ``pix_ready`` low for as long
as a data word of the finished packet is still queued, either in the spare
entry or in the head entry that it reached through the spare. This matters
only while ``header_ok`` would let the next header in, that is while the
sequencer holds no block but the finished packet.

A packet that is cut short can end in exactly that state. Its last words are
still queued when ``pix_last`` is taken, because a current row takes two
cycles, the first strip word waits for the strip to open, and the first rows
of a strip wait for the flush of the strip before. A cut packet is not
searched, so after a cut row start nothing else is in flight and
``header_ok`` is high. The ``framing`` stream already holds one such boundary,
after the row start of sequence 0x0a that is cut on word 404. There the
mutant takes the next header at cycle 28359 instead of 28356, and every later
pixel and result word of the sequence moves, but the bench checked no cycle
there.

The ``boundaries`` case (``tests/cases/README.rst``) sends six cut row starts
of this kind, then a row start and three normal packets, and the ``headers``
run streams it after ``headers`` with ``pix_valid`` and ``res_ready`` high
throughout. The testbench adds up the cycles from each ``pix_last`` word to
the next header and fails above the recorded sum ``BOUNDARIES_WAIT_RECORD``
(15). The interface guide gives no figure for these cycles, so, as with the
period and latency records, the figure is that of the present RTL and a
larger sum is a slower schedule. ``+wait_record=N`` replaces it for one run.

The row "commit 64eb143" is ``signoff run signoff/barite_me.toml --only
design,bench,coverage,mutants -j 4`` on that commit, with lock left out as
before. The draw is that of release 1.2, and mutant 8 is the only verdict
that changed. Mutant 10 is now first caught by ``rows`` instead of
``reset_ring``. The command of mutant 8 (``mutants/runs/8.log.cmd``) ends
with:

.. code-block:: text

   [    7213.4 ns] header waits in cycles: 5 5 5 11 5 4 1 1 1
   [    7213.4 ns] header waits 38 cycles in total, recorded 15
   BENCH FAIL: header waits 38 cycles in total are over the recorded 15, a slower schedule (test headers, 7213.4 ns, cycle 8114)

The same run passes the bench with all 12 runs, the longest taking 1.5 s and
``headers`` 0.18 s, and coverage with 100% of 1,502 lines and of 607
branches. It gives 28 of 30 and 15 of 20.

======================================  ======  ========
boundary after                          design  mutant 8
======================================  ======  ========
bidirectional row start, 9 words        2       5
forward-only row start, 17 words        2       5
backward-only row start, 12 words       2       5
bidirectional row start, 18 words       2       11
bidirectional row start, 404 words      2       5
forward-only row start, 85 words        2       4
each of three full packets              1       1
sum                                     15      38
======================================  ======  ========

The check also fails on the design with ``+wait_record=14``. On the design the
waits are the same with ``+verilator+rand+reset`` at 0, 1 and 2 and seeds 1
to 3, and mutant 8 fails each of those runs. The other 11 runs pass with
mutant 8.

Every boundary where the mutant was seen to act follows a packet with a length
error. Of the streams that the bench had before this case, only ``framing``
moved. The ``workload``, ``edges``, ``split_reads``, ``strips``, ``rows``,
reset, BIST and ``carry`` cases, streamed again with 0 to 50% gaps in
``pix_valid`` and ``res_ready`` high 30 to 100% of the time (240 runs), gave
the same port cycles with and without the mutant. In the same 240 runs a
monitor of the parser in an RTL bench found no boundary cycle at which the
mutant's extra term would close the port, nor one at which only
``header_ok`` hid it. That is evidence and not a proof that error-free
streams are unaffected. The ``framing`` boundary has no cycle check of its
own.

The row "commit 722f091" is run S31, the function sign-off of ``make ci``
(``signoff run signoff/barite_me.toml --only
lock,design,bench,coverage,mutants -j 6``) in a clean checkout of the commit
that holds both the ``cut_starts`` and the ``boundaries`` cases. It passes
all five checks, and the survivors are 1, 18, 95, 97, 98, 106 and 109.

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

The eight survivors of the last row are listed with their numbers in that
draw. Every one passes all 11 runs with every result word, register read,
ring message, cycle figure and macro access as expected.

Equivalent at the ports. Five stop clocking a bank without reset during
reset. Such a bank holds a value that no reset defines in either case, and it
is loaded again before anything reads it. Mutant 96 loses the reset of a
label whose two slots are rewritten by the first row of each reference after
a reset anyway. The sign-off proof that would replace these does not finish at
this size.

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

Mutant 1 acts on the neighbour slot that is decoded for one memory. Synthesis
expands the function once per memory, and the mutated netlist places this
subtractor in the copy for memory 2 (its select is
``column_memory(decode_base) == 2``). That copy is used only when neither
strip column lies in memory 2, so the neighbour column is 5 or 11, and neither
has bit 1 set after the subtraction. An exhaustive check of all 16 values of
``decode_base`` shows no value for which the slot of memory 2 changes, so the
mutant is equivalent even outside the even values that ``base`` takes.

Not equivalent. Mutant 8 (``me_parser`` ``spare_header`` stuck at 1) closes
``pix_ready`` at a packet boundary while a data word of the finished packet
that passed the spare entry is still queued. Error-free packets were not seen
to leave such a word, but a packet cut short does, and the next header after
a cut row start is then taken up to 9 cycles later. The ``framing`` stream
already moved by 3 cycles, unchecked. The ``boundaries`` case now catches it
(Header waits after cut packets).

Bars
----

With the access counts and the BIST faults the bench catches 27 of 30
against the bar of 26, and 15 of 20 control mutants against 14. The header
waits of ``boundaries`` raise the first count to 28 of 30. All five
control survivors are equivalent at the ports. The row ``barite_me:mutants``
of ``signoff/pending`` must be removed, because sign-off fails on a pending
row under which nothing fails.

Checks of the new runs
----------------------

Each caught mutant of ``run4`` was also run alone on the two new runs.
``protocol`` catches 29 of the 35 and ``headers`` 22. Mutant 22 holds
``bist_request`` high, so that a BIST run is requested again and again. It
fails the check of ``protocol`` that a second BIST request joins the first
run:

.. code-block:: text

   BENCH FAIL: STATUS 0x1e after BIST, expected done and passed (test protocol, 2373.4 ns, cycle 2670)
