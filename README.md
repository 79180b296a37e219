# Barite-ME

Barite-ME is the motion estimation engine of one video encoder core. It takes
the current 16x16 block and two reference windows on a 128-bit stream, searches
both references at once with a three-level binary pyramid over ±38 by ±24
pixels, refines the block vector to half-pel on 8-bit pixels, and returns
vectors, costs and an inter or intra hint for the block and its four 8x8
quadrants on a 64-bit stream. It is one flat ASAP7 block (top module
`barite_me`) at 1.125 GHz with 11 SRAM macros, a register ring on its own
100 MHz clock, memory BIST and full scan. The algorithm follows "A Low Power
Motion Estimation Design for Bi-directional Search" (Chapter 3).

![Layout after global route](runs/g5.png)

The picture is the block after the clock tree, repair and global route (run
G5), drawn by `scripts/layout_image.py` from a DEF of that database: macros
in blue, standard cells in grey, the M7 corridors kept for the top's buses in
green, the M9 bump landings in orange and the pin groups in red.

## Status

The RTL, testbench, reference model, constraints and the flow are complete at
full size. The block has scan, clock trees, scan chains reordered after the
tree, hold and setup repair at both corners, and a global route without
overflow that meets setup and hold within 1 ps on the routed estimate (G5).
It is not routed in detail and not signed off. Detailed routing now passes
the macro pin edges where the earlier attempts stopped (D4): the pins of the
macros mirrored in y lay half an M4 track off the grid, which the floorplan
corrects. The first detailed route of the current netlist (D5) was stopped
after three passes and 3 hours 23 minutes, with 2,395 violations left and no
database written (`runs/routing.rst`). There is no GDS, and timing, routing, power,
IR drop, DRC and LVS have not been judged on a routed layout. The timing ECO
stage on the routed database (`make eco`) is written and has not run.

Two changes after the RTL freeze have reasons from failing measurements: the
sub-pel read change for the block period in `edges` (RTL of commit ac732c5),
and synthesis with `-nordff`, which makes the netlist-to-RTL comparison pass
(`runs/rtl_compare.rst`).

Flow figures come from runs on the RTL of commit ac732c5 with the flow of
commit bdef0d3 (runs P6 to G5 in `runs/runs.rst`); function figures from
`signoff run --only design,bench,coverage,mutants` on the tree of commit
ac732c5.

| target | limit | measured | run, commit |
|---|---|---|---|
| block period, bidirectional | at most 256 cycles | 247 cycles in `workload`, 249 in `edges` | bench, ac732c5 |
| latency, last input word to last result word | at most 780 cycles | 189 cycles | bench `workload`, ac732c5 |
| setup at SS, 888.9 ps, 5% derate, 25 ps uncertainty | not negative after routing | -0.07 ps on the global-route estimate, not extracted | G5, bdef0d3 |
| hold at FF, 8 ps uncertainty | not negative after routing | -0.8 ps on the global-route estimate, not extracted | G5, bdef0d3 |
| clock tree | port registers within the sign-off bound, SRAMs on the register tree | SRAMs hung on copies of the nearest leaf buffer; two pixel memories' clock pins at 87 ps of slew at TT on placement estimates against 60 ps (listed miss); not judged by sign-off | probe on G5 |
| SLVT share | at most 32% of cells | 5.2% | floorplan check on P6 |
| outline | 1.6:1, 48% utilization | 259.2 x 162.0 um core, 49% placed, 52% after the tree and repair (listed miss) | P6, R4 |
| signal layers | M1 to M7, a third of M7 free | 22 corridors of 4.096 um every 12.288 um; routed wiring not checked | floorplan check on P6 |
| cells | about 50,000 planned, 100,000 in the limits | 90,582 synthesized | sign-off `size` on G5 |
| netlist against RTL | registers and macro inputs proved | `equiv` and `rtl` pass on the G5 netlist | `build/signoff/next_groute` |
| coverage | 90% of lines and branches | 100% of lines (1,487), 100% of branches (602, 2 unreachable arms excluded) | sign-off run on ac732c5 |
| mutants | 26 of 30, 14 of 20 | 25 of 30, 10 of 20 (listed miss) | sign-off run on ac732c5 |
| scan chains | every chain returns a flushed pattern | 16 of 16 pass, 6 reset-synchronizer flops off the chains | `make scan-shift` on the G5 netlist |
| reset | no control output unknown after reset | pass on the RTL and on the G5 netlist | `make reset-x` |
| memory BIST | all 11 macros pass, an injected fault is reported | pass, and each of 11 injected faults reported by its own bit | `make bist-netlist` on the G5 netlist |
| static IR drop | 3% per rail at 1.25 x peak power | not run | |
| DRC, LVS, routing | clean | not run | |

Sign-off items checked so far on the G5 netlist (`build/signoff/next_groute`,
a scratch copy of the configuration that points `files.synth` and `files.odb`
at that run): placement, size, structure, crossings, equivalence, rtl, macros
and gate simulation pass (`runs/signoff_partial.rst`). The design is flat, so
no flat-timing script across a hierarchy applies. Open items are in
`signoff/pending`.

### RTL freeze

The RTL was frozen at commit 321abc9. Later RTL changes need a reason from a
report, a review or a failing test. One has been made since: the bench run
`edges` measured block periods of up to 264 cycles against 256, so the
backward reference of the sub-pel unit now makes its second read of a split
row one cycle earlier (`runs/coverage.rst`, Block period on edge vectors).
`edges` now gives 249 cycles and fails on any period over 256.

After scan, the clock tree and repair of the current netlist (run R4) the
block holds 21,905 um2 of cells and macros: 16,474 um2 of standard cells,
125 um2 of taps and 5,306 um2 of macros (taps and macros as measured on G2).
At 48% utilization and 1.6:1 this needs a core of 45,635 um2, or
270.2 x 168.9 um, against the 259.2 x 162.0 um of the present floorplan.

The design is about 1.8 times the planned cell count. `COLUMNS` is set to 25,
the value nearest the plan (see `runs/synthesis_size.rst`), and the sub-pel
unit, the binarizer and the search each came out at about twice their
estimates. Open items are listed in `signoff/pending`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it is signed off. It also needs
OpenROAD-flow-scripts (`$FLOW_HOME`, asap7 platform), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off function checks (lock, design, bench, coverage, mutants), the flow through placement and timing repair, `signoff run --early` on the placed database, the floorplan check, and the check that every bad copy of the placed database fails its layout check |
| `make synth`, `floorplan`, `scan`, `grid`, `place`, `repair` | one flow stage each, restarted from the saved database of the stage before |
| `make cts`, `cts_repair`, `groute`, `route`, `eco`, `final`, `gds` | clock trees, repair against them, global route with repair, detailed route with antenna repair, the timing ECO on the routed wires, fill with the final netlist, DEF and extraction, and the GDS |
| `make signoff` | every stage whose inputs changed down to the GDS, then the project's checks, the hand-off views and `signoff run` on the whole configuration (outside CI, about five hours from a clean checkout) |
| `make early`, `make check` | the early sign-off check and the project's floorplan check on the placed database |
| `make check-layout`, `make check-negative` | the floorplan and routed-wiring checks of the final database, and the bad copies that must fail them |
| `make scan-shift`, `reset-x`, `bist-netlist`, `netlist-checks` | the project's netlist simulations (`CHECK_NETLIST`, default the final netlist) |
| `make views` | the hand-off views of the final database: GDS, LEF, Liberty and SPEF for each corner, netlists and SDC |
| `make bench` | the sign-off function checks alone |
| `make columns` | synthesis at each `COLUMNS` value of `COLUMN_COUNTS` |
| `scripts/run_bench.sh all` | the testbench in Verilator outside the sign-off tool |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases/` |

`.ci/run` calls `make ci`, which took 1,834 s on a fresh clone of commit dc956c1 with an empty HOME (15 cores, nothing else running). Build results go to `build/`.

## Contents

| folder | contents |
|---|---|
| `doc/` | `plan.rst` (specification, floorplan and clocking), `interface.rst` (ports, packets, registers, algorithm), `units.rst` (RTL units), `design_review.rst` |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the project's models of the four macro types |
| `tb/` | the self-checking testbench, the testbenches of the netlist checks and the clock-gate cell model for own simulations |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases |
| `flow/` | synthesis script, Tcl stages and constraints by mode (`flow/sdc/`) |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `scripts/` | the layout and netlist checks, the hand-off views, the bench runner and the layout picture |
| `runs/` | the run table and the records of runs that decided something |
