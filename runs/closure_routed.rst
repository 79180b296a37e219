Routed closure of the 48% outline (G13 to S14)
===============================================

G13 is the flow of the present commit through global route, R13 its detailed
route, E3 and E4 two versions of the routed ECO stage on R13, and S13 and S14
the whole sign-off of each ECO's final database. S14 is the first run that
ends ``SIGNOFF PASS``.

Chain ends on port registers (G13)
----------------------------------

In S11 the only port registers over the port-skew limit were scan-chain ends
behind clock gates. In the functional mode the scan inputs and outputs are
timed ports, so each chain's first and last flop is a port register, and the
chain order of the clock-tree stage had put the latest leaf of a segment at
the head:

.. code-block:: text

   port_skew/func/SS/clk fail 0.097958 ns (at most 0.044445), cur_bits2[6]$_DFF_P_/CLK at 0.4018, mean 0.3038; 5 of 379 port registers over

The clock-tree stage now takes the mean clock arrival at the registers on the
pixel and result port paths, and ends each chain on the flop of its first and
of its last segment whose arrival is closest to that mean. Only 70 leaves of
the tree are ungated and some chains have no flop on them, so a gated flop may
end a chain. The stage prints each chain's ends:

.. code-block:: text

   port register mean clock arrival: 358.8 ps over 350 paths
   scan chain  1:  1364 flops on  158 leaves, ends u_search.lv1_window\[153\]$_DFF_P_ (358.8 ps) and u_front.u_binarizer.g_queue\[5\].stored\[5\]$_DFF_P_ (358.8 ps)
   scan chain 11:  1364 flops on  147 leaves, ends u_subpel.g_ref\[1\].a2_quad\[49\]$_DFF_P_ (356.6 ps) and u_result.intra\[0\]$_SDFF_PN0_ (352.7 ps)

Chain 0 is the ``ring_clk`` chain, whose ends sit at 108.6 ps. The scan input
now meets a clock near the mean, not the latest of its segment, so this also
removes the cause of S11's scan-input hold miss.

G13 ends global route with -1.58 ps of setup at SS on one endpoint, +10.08 ps
of hold at all three corners, no overflow (M2 at 41.1%, M7 at 0.6%) and 48%
utilization. Hold repair placed 3,902 buffers (``make hold-buffers``), against
3,749 in G11. The scan-enable and test-mode trees read 115.1 and 115.2 ps at
SS.

Detailed route (R13)
--------------------

R13 routed G13 on the flow's 8 threads with no violation and no antenna in
44 minutes, the same time as R11 on 10 threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22381.
   [INFO DRT-0267] cpu time = 01:56:55, elapsed time = 00:15:36, memory = 37063.04 (MB), peak = 38259.68 (MB)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 05:30:19, elapsed time = 00:44:27, memory = 37836.02 (MB), peak = 40663.95 (MB)
   [INFO ANT-0002] Found 0 net violations.

The routed ECO (E3, E4)
-----------------------

The ECO stage (``flow/eco.tcl``) extracts the routed wires, reads them at the
slow, typical and fast corners, and mends the last setup, hold and slew misses
by swapping cells between their LVT, RVT and SLVT twins only. The three
flavours of each ASAP7 cell share their outline, pins and obstructions and
differ only in the implant layers, so no wire changes and no net is routed
again. It makes each cell on a failing setup path faster while every pin of
the cell keeps 2 ps of hold, each cell on a failing hold path slower while it
keeps 2 ps of setup, and each driver of a net with a pin over 97% of the slew
limit faster. The swaps are made on the timed database and repeated on a copy
read from the routed file, which is the one written, because extraction drops
the router's patches from the database that it reads. The stage writes the
list of swaps to ``eco/swaps.tsv``.

A trial on R11, whose misses had no ECO, moved 127 pins over 310 ps to 18
over 320 ps and mended one of its two hold endpoints. The other, the scan
input into the head of chain 1, had only an input buffer left to slow and
stayed at -5.1 ps, since a hold buffer needs new wiring.

E3 on R13 found two setup endpoints at -10.79 ps and ten pins over 310 ps,
and mended all of them with ten swaps to SLVT in 170 s. Its sign-off S13
passed every check but hold, which missed on ten pixel inputs:

.. code-block:: text

   hold/func/SS fail -0.006102 ns (at least 0), pix_data[115] to u_front.u_parser.spare_data[115]$_DFF_P_/D; 10 of 43836 endpoints miss, by 0.02702 ns in all
   hold/func/FF fail -0.001207 ns (at least 0), pix_data[45] to u_front.u_parser.spare_data[45]$_DFF_P_/D; 2 of 43836 endpoints miss, by 0.001446 ns in all

E3 had read the constraints before the extracted wires. The port budgets count
from the mean clock arrival at the registers, which the constraints take when
they are read, so E3 timed the inputs from the mean of unloaded clock nets and
saw +2.6 ps where sign-off saw -6.1 ps. E4 reads the constraints again after
the extracted wires; it then sees the same ten paths at -5.97 ps, and mends
them and twelve more under the margin by slowing 22 input buffers to RVT:

.. code-block:: text

   setup endpoints under the margin: 2
   hold endpoints under the margin: 22
   hold u_front.u_parser.spare_data[115]$_DFF_P_/D: 3.9 ps
   hold u_front.u_parser.spare_data[45]$_DFF_P_/D: 1.8 ps
   eco: 32 cells swapped (SL:10, R:22); 0 nets routed again; 171 s
   eco: setup endpoints under 0: 0, hold endpoints under 0: 0, pins over the slew limit: 0

The earlier stages read the constraints the same way, before the global-route
estimate, so their input hold repair also counts from an unloaded mean. That
is left as it is in this flow, since the ECO mends what it leaves.

.. list-table::
   :header-rows: 1

   * - run
     - setup (ps)
     - hold (ps)
     - slew over 320 ps
     - port skew at SS (ps, limit 44.4)
     - verdict
   * - S11 (R11)
     - +8.9
     - -6.7 (FF)
     - 57 pins
     - 98.0
     - FAIL, 22 checks pass
   * - S13 (R13, E3)
     - +6.3
     - -6.1 (SS)
     - 0
     - 23.1
     - FAIL, 25 checks pass
   * - S14 (R13, E4)
     - +6.3
     - +2.3 (SS)
     - 0
     - 23.1
     - PASS, 28 checks pass

S14 is ``signoff run signoff/barite_me.toml -j 12 --record`` on the final
database of E4, filled and streamed by ``make gds``. It took 17 minutes:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 332 s
   PASS  clocks       16 of 16 items passed, 736 s
   PASS  ir           2 of 2 items passed, 793 s
   PASS  mutants      2 of 2 items passed, 993 s
   SIGNOFF PASS barite_me: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   hold/func/SS 0.00233 ns (at least 0), pix_data[120] to u_front.u_parser.spare_data[120]$_DFF_P_/D
   port_skew/func/SS/clk 0.023144 ns (at most 0.044445), res_data[16]$_SDFF_PP0_/CLK at 0.2782, mean 0.3014; 0 of 381 port registers over
   drop/VDD 1.8026 % (at most 2.4), 12.6 mV at u_lv2_1.u_macro (58.448, 29.592)
   drop/VSS 1.5259 % (at most 2.4), 10.7 mV at macro_clock_buffer_6 (216.81, 170.64)

The project's own checks pass on the same database: ``make check-layout``
(48 and 4 of 4, 47.68% utilization), and ``make netlist-checks`` (16 chains
shifted, no control output unknown after reset, BIST clean and with each of
the 11 faults reported by its own bit).

The tightest margins left are hold on the pixel inputs (+2.3 ps at SS), which
the ECO holds at its 2 ps margin, and setup at SS (+6.3 ps). The sign-off's
DRC ran on a fifth of the die's 10 um windows. ``make drc-full`` runs the same
deck with KLayout on the whole stream of R13. After 96 minutes on 8 threads it
had not passed the 28th of the deck's 272 rules (``GATE.ACTIVE.S.4``, a
front-end rule over about 260,000 cell and fill instances) and held 30 GB, and
it was stopped. Beside it, the detailed route of the release build was killed
by the kernel for memory. The whole-die DRC is therefore not done, and the
windows that the sign-off did not draw are unchecked.
