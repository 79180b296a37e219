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
full size, and the block has been taken through detailed routing, extraction,
fill and the GDS stream once. It is not signed off.

The detailed route of G5 (run D6) ended with no violation and no antenna after
7 passes and 3 hours 29 minutes on 10 threads. The whole sign-off on its final
database (run F1, `runs/signoff_routed.rst`) ended `SIGNOFF FAIL`: 21 checks
pass, among them setup (+6.5 ps at SS), clocks, power, equivalence, RTL
comparison and gate-level simulation. Six fail:

- routing and DRC, mostly because the ECO stage extracted the routed database
  before writing it, which drops the router's patches (fixed in
  `flow/eco.tcl`, not yet rebuilt through sign-off);
- LVS and DRC on 24 M2 wire ends that the GDS stream loses;
- hold, by 18.4 ps at SS and 9.0 ps at FF on up to 51 endpoints, mostly scan
  inputs into scan flops, because the timing ECO on the routed wires could
  not route its changes (`runs/routing.rst`, E1 and E2);
- slew on the clock-gate test enables (404 ps against 320);
- static IR drop, 7.37% on VSS and 5.74% on VDD against 2.4%
  (`runs/ir_vss.png`, `runs/ir_vdd.png`).

Mutants stay open at 25 of 30 and 12 of 20. Every open item is in
`signoff/pending`.

Two changes after the RTL freeze have reasons from failing measurements: the
sub-pel read change for the block period in `edges` (RTL of commit ac732c5),
and synthesis with `-nordff`, which makes the netlist-to-RTL comparison pass
(`runs/rtl_compare.rst`).

Flow figures come from runs on the RTL of commit ac732c5: P6 to G5 with the
flow of commit bdef0d3, D6 with that of commit 2ab75b8, and F1 with the ECO
stage of the commit that records it, except that in F1 the stage wrote the
database after extraction (the order is fixed, not yet rebuilt). Commit 5ba7e27
then resized the core for 48%; its runs R5 to G7 (`runs/runs.rst`) stop at
global route, so every routed and sign-off figure below is from the earlier
outline. The sign-off figures are those of run F1
(`runs/signoff.csv`), including the function checks on the testbench of that
commit.

| target | limit | measured | run |
|---|---|---|---|
| block period, bidirectional | at most 256 cycles | 247 cycles in `workload`, 249 in `edges`; the bench also fails above these recorded figures | sign-off bench, F1 |
| latency, last input word to last result word | at most 780 cycles | 189 cycles | sign-off bench, F1 |
| setup at SS, 888.9 ps | not negative | +6.5 ps, both modes, all corners | sign-off `slack`, F1 |
| hold | not negative | -18.4 ps at SS, -9.3 ps at TT, -9.0 ps at FF (listed miss) | sign-off `slack`, F1 |
| clock tree | sign-off clock checks, SRAMs on the register tree | `clocks` passes 16 of 16; SRAMs hung on copies of the nearest leaf buffer | sign-off, F1 |
| SLVT share | at most 32% of cells | 5.2% | floorplan check on P6 |
| outline | 1.6:1, 48% utilization | 259.2 x 162.0 um core, 52.25% (listed miss) in F1; the present flow's 269.568 x 168.480 um core holds 48% after global route (G7, not routed) | floorplan check on F1; G7 |
| signal layers | M1 to M7, a third of M7 free | 89.4% of the M7 tracks free of block wiring, every corridor free | routed-wiring check on F1 |
| cells | about 50,000 planned, 100,000 in the limits | 90,582 synthesized | sign-off `size`, F1 |
| netlist against RTL | registers and macro inputs proved | `equiv` and `rtl` pass | sign-off, F1 |
| coverage | 90% of lines and branches | 100% of lines (1,487), 100% of branches (602, 2 unreachable arms excluded) | sign-off, F1 |
| mutants | 26 of 30, 14 of 20 | 25 of 30, 12 of 20 (listed miss) | sign-off, F1 |
| scan chains | every chain returns a flushed pattern | 16 of 16 pass, 6 reset-synchronizer flops off the chains | `make scan-shift` on the F1 netlist |
| reset | no control output unknown after reset | pass on the RTL and on the F1 netlist | `make reset-x` |
| memory BIST | all 11 macros pass, an injected fault is reported | pass, and each of 11 injected faults reported by its own bit | `make bist-netlist` on the F1 netlist |
| static IR drop | 3% per rail at 1.25 x peak power (2.4% at the workload) | 7.37% VSS, 5.74% VDD at 92.1 mW (listed miss) | sign-off `ir`, F1 |
| DRC, LVS, routing | clean | router clean; sign-off routing, DRC and LVS fail (listed misses) | sign-off, F1 |

The design is flat, so no flat-timing script across a hierarchy applies.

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
270.2 x 168.9 um. The floorplan now sizes the core from the 13,028 um2 of
synthesized cells grown by 27%: a 269.568 x 168.480 um core (45,417 um2) in
a 273.888 x 172.800 um die, which holds 48% after the clock tree, repair and
global route (run G7).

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
| `make cts`, `cts_repair`, `groute`, `route`, `eco`, `final`, `gds` | clock trees, repair against them, global route with repair, detailed route with antenna repair, extraction and timing of the routed wires, fill with the final netlist, DEF and extraction, and the GDS |
| `make signoff` | every stage whose inputs changed down to the GDS, then the project's checks, the hand-off views and `signoff run` on the whole configuration (outside CI, about five hours from a clean checkout) |
| `make early`, `make check` | the early sign-off check and the project's floorplan check on the placed database |
| `make check-layout`, `make check-negative` | the floorplan and routed-wiring checks of the final database, and the bad copies that must fail them |
| `make scan-shift`, `reset-x`, `bist-netlist`, `netlist-checks` | the project's netlist simulations (`CHECK_NETLIST`, default the final netlist) |
| `make clock-slew` | the slowest clock pin slews at TT and SS of a database with a clock tree (`CLOCK_SLEW_DB`, default the global-route stage) |
| `python3 scripts/ir_map.py` | the IR-drop map of one supply net from the sign-off's `ir/NET.voltage.csv` |
| `make views` | the hand-off views of the final database: GDS, LEF, Liberty and SPEF for each corner, netlists and SDC |
| `make bench` | the sign-off function checks alone |
| `make columns` | synthesis at each `COLUMNS` value of `COLUMN_COUNTS` |
| `scripts/run_bench.sh all` | the testbench in Verilator outside the sign-off tool |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases/` |

`.ci/run` calls `make ci`, which took 993 s on a fresh clone of commit 5ba7e27 with an empty HOME (15 cores, beside one clock-slew report). Build results go to `build/`.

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
