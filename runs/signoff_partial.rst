Sign-off before routing
=======================

The whole sign-off needs the routed database, which does not exist yet
(``routing.rst``). These runs judge what can be judged without it. None of
them is a sign-off: each ends in ``SIGNOFF PARTIAL``.

Function
--------

``signoff run signoff/barite_me.toml --only lock,design,bench,coverage,mutants
--out build/signoff/func -j 4``, on the bench of commit bc6d8d8 (11 runs) and
the RTL of commit 321abc9::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 37 s
    PASS  bench        15 of 15 items passed, 229 s
    PASS  coverage     5 of 5 items passed, 238 s
    OPEN  mutants      0 of 2 items passed, 1029 s
    figures: bench_cycles_per_block=247 bench_latency_max_cycles=189

Mutants stay at 25 of 30 and 10 of 20 (``mutants.rst``), which
``signoff/pending`` lists.

Logic and placement on the global-route netlist
-----------------------------------------------

A scratch copy of the configuration under ``build/`` differs from
``signoff/barite_me.toml`` only in pointing ``files.odb`` at the database of
run G2 and in having no GDS. Its netlist is that of the final layout but for
fill, because detailed routing changes no cell. ``--only
gatesim,size,equiv,rtl,structure,crossings,placement,macros,grid --out
build/signoff/groute -j 4``::

    PASS  placement    4 of 4 items passed, 51 s
    PASS  size         2 of 2 items passed, 72 s
    PASS  structure    6 of 6 items passed, 82 s
    FAIL  grid         6 of 7 items passed, 184 s
            fail pins: 24984 supply pins are on no net of their kind (global_connect ties cells that were added late)
    FAIL  crossings    3 of 5 items passed, 192 s
            fail unlisted/func: 397 crossings with no [[crossing]] entry: access_address[7] (ring_clk) to u_regs.u_bias_gate.u_icg.ENA (clk), ...
    PASS  equiv        6 of 6 items passed, 192 s
    PASS  macros       19 of 19 items passed, 200 s
    PASS  gatesim      22 of 22 items passed, 719 s

    FAIL  rtl          4 of 6 items passed, 1074 s
            fail registers: 1900 of 22208 registers' next states differ from the RTL: u_search.lane[0].u_block_tree.stage[1].node_cost[100], ...
            fail macros: 673 of 850 macro inputs differ from the RTL: u_pixel_1_2.u_macro/wd_in[1], ...
            note: 716 registers of the RTL have no partner: u_search.lane[1].quadrant[1].u_tree.best_index[3], ...
            note: 73 registers of the final netlist have no partner: _148442_, _148443_, ...

Gate simulation covers the synthesized netlist and the G2 netlist, every run
from three random starts and from all ones.

The ``rtl`` check compares each register's next state in the netlist with the
RTL's. Of the 3,384 points in ``rtl/points.txt``, 308 registers differ, 22 are
undecided, 1,592 registers and 673 macro inputs are unmatched, and 789 points
exist on one side only. The equivalence of the final netlist with the
synthesized one passes, and gate simulation passes on both, so the suspected
cause is synthesis: it merges registers that the RTL keeps apart, removes
registers whose next state it finds constant (the argmin trees, for example,
register padding nodes of constant cost with no reset), and leaves 73
registers without their RTL names, so that a partner's inputs refer to
registers that have none or that the check sets at random. This has not been
traced register by register. The first register named,
``u_search.lane[0].u_block_tree.stage[1].node_cost[100]``, is a bit of a node
fed by two used leaves, so it is not one of the constant ones itself.

The grid miss comes from the cells that the clock tree and repair add after
the grid stage, whose supply pins no ``global_connect`` has tied. The final
stage (``flow/final.tcl``) runs ``global_connect`` after fill, so the miss is
expected to clear there. This has not been seen yet.

The crossings miss is one of names. Synthesis names the held registers of the
register crossing after the nets they drive (``access_write``,
``access_address``, ``access_data`` in ``ring_clk``, ``response_status`` and
``response_data`` in ``clk``), not after their RTL names
(``u_ring_cdc.held_*``, ``reply_*``), so the ``qualified`` entry matched
nothing. With the entry naming them, ``--only crossings --out
build/signoff/groute_cross`` passes::

    PASS  crossings    5 of 5 items passed, 143 s

Netlist checks
--------------

The project's own simulations (``runs/checks.rst``) ran on the netlist of run
G2 with ``CHECK_NETLIST`` set to a netlist written from that database: the
scan shift passes on all 16 chains, the four-state reset check passes on the
RTL and on the netlist, and the memory BIST passes on all 11 macros and
reports each of the 11 injected faults by its own bit.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` on the database of run R2 passes 47 of 48
checks. Utilization is 52.02% against 48% within 4 points, which
``signoff/pending`` lists.

Logic and placement on the G5 netlist
-------------------------------------

The same scratch copy, with ``files.synth`` and ``files.odb`` pointed at the
synthesis and the global-route database of run G5 (RTL of commit ac732c5,
synthesized with ``-nordff``, see ``rtl_compare.rst``). ``--only
placement,size,structure,equiv,rtl,macros,gatesim,crossings --out
build/signoff/next_groute -j 3``::

    PASS  placement    4 of 4 items passed, 38 s
    PASS  size         2 of 2 items passed, 60 s
    PASS  structure    6 of 6 items passed, 66 s
    PASS  crossings    5 of 5 items passed, 155 s
    PASS  equiv        6 of 6 items passed, 159 s
    PASS  macros       19 of 19 items passed, 526 s
    PASS  rtl          6 of 6 items passed, 671 s
    PASS  gatesim      22 of 22 items passed, 687 s
    figures: synth_cells=90582 die_area_um2=43829 core_area_um2=41990 cell_area_um2=16510

The comparison with the RTL now passes on the placed netlist with scan, the
clock trees and repair. The early run on the P6 database
(``--early ... --out build/signoff/next_early -j 2``) passes lock, placement,
exceptions, constrained and sdc, and ``make check`` passes all 48 floorplan
checks on it.
