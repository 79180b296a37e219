Clock tree
==========

The trees are built by ``flow/cts.tcl`` on the repaired placement of run P4
(RTL 321abc9) and repaired against by ``flow/cts_repair.tcl``, both with the
slow and fast corners loaded and clock wires estimated at M5's resistance.
Latencies below are at SS with placement parasitics.

Macro clock pins
----------------

The tree builder puts the 12 macro clock pins on a macro tree of their own,
so they are taken off before the tree is built and hung on the register tree
afterwards. The first attempt (run C1) connected each pin to the nearest
ungated leaf net by its driver's location. The pixel memories sit in a row of
abutting macros with few ungated registers near them, so three of them shared
one leaf and its wire ran across the row::

    u_pixel_0_2.u_macro/clk 641.590149 slew 272.804230
    118.26  641.59 ^ u_pixel_0_2.u_macro/clk (fakeram_256x64)

In run C2 each macro gets a copy of the nearest leaf's buffer, driven from
the same net as the leaf buffer and placed at the macro pin, with the leaf
chosen by its nearest register clock pin. The register file's two clock pins
share one copy.

Scan order
----------

The chains were stitched by location at placement, before any leaf existed,
so most neighbours in a chain hung on different leaves. At the fast corner
after run C2, 4,758 scan inputs missed hold (with 801 data inputs and 25 scan
enables). Run C3 reorders each chain leaf by leaf, keeping its flops, ends and
length, and moved 17,137 scan inputs. The misses fell to 663 scan inputs.

Repair
------

The first repair (R1) gave ``repair_timing`` both setup and hold with
``-max_passes 10``, which also capped the hold passes. It stopped with
RSZ-0064 after 3,511 buffers and -69.8 ps left at the 128-word memory's write
data. Run R2 repairs setup and hold in separate calls, the hold call without
a pass limit.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - register latency (ps)
     - latest macro (ps)
     - macro clock slew (ps)
     - hold misses at FF
     - hold buffers
     - setup after repair (ps)
     - hold after repair (ps)
   * - C1
     - macro pins on the nearest leaf net
     - 395 to 562
     - 641.6
     - 272.8
     - 15,675 (repair's count, 15 ps margin)
     - repair stopped by hand
     - +0.19
     - not reached
   * - C2
     - a copy of the leaf buffer at each macro
     - 460 to 545
     - 574.2
     - 95.9
     - 5,584 endpoints (4,758 SI)
     - not repaired
     - not repaired
     - not repaired
   * - C3, R1
     - chains reordered by leaf; one repair call
     - 460 to 545
     - 574.2
     - 95.9
     - 1,517 endpoints (663 SI)
     - 3,511
     - -1.3
     - -69.8
   * - C3, R2
     - setup and hold repaired in separate calls
     - 460 to 545
     - 574.2
     - 95.9
     - 1,517 endpoints (663 SI)
     - 5,365
     - see the global-route run
     - +5.0

The ungated register tree of ``clk`` carries a chain of twelve delay buffers
from the root, which the tree builder adds to balance it against the branches
behind the 386 clock gates. The insertion is therefore about 500 ps at SS,
and ``ring_clk`` reaches its registers at about 140 ps.

Not checked here: clock-pin slew at the typical corner (60 ps at most in
sign-off) was not measured by the flow; the pixel memory's clock pin is at
95.9 ps at SS.
