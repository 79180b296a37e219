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

![Placed layout](runs/place.png)

The picture is the placed block (run P4): macros in blue, standard cells in
grey, the M7 corridors kept for the top's buses in green, the M9 bump landings
in orange and the pin groups in red.

## Status

The RTL, testbench, reference model, constraints and the flow through
placement are complete at full size. The block is placed on its designed
floorplan and grid and meets setup at placement. It is not signed off: clock
tree, routing, GDS and the full sign-off run have not been made yet.

| target | limit | measured | run, commit |
|---|---|---|---|
| block period, bidirectional | at most 256 cycles | 247 cycles | bench `workload`, 321abc9 |
| latency, last input word to last result word | at most 780 cycles | 189 cycles | bench `workload`, 321abc9 |
| setup at SS, 888.9 ps, 5% derate, 25 ps uncertainty | WNS no worse than about -45 ps at placement | +1.1 ps (ideal clocks) | P4, 321abc9 |
| hold, 8 ps uncertainty | not negative at SS and FF | +14.5 ps at SS, ideal clocks; FF not timed | P3, 321abc9 |
| SLVT share | at most 32% of cells | 5.3% | P4, 321abc9 |
| outline | 1.6:1, 48% utilization | 259.2 x 162.0 um core, 49% | P3, 321abc9 |
| signal layers | M1 to M7, a third of M7 free | 22 corridors of 4.096 um every 12.288 um, checked | floorplan check, P3 |
| cells | about 50,000 planned, 100,000 in the limits | 90,148 synthesized, 88,711 placed | P4, 321abc9 |
| mutants | 26 of 30, 14 of 20 | 25 of 30, 10 of 20 | `runs/mutants.rst`, 321abc9 |
| static IR drop | 3% per rail at 1.25 x peak power | not run | |
| DRC, LVS, routing | clean | not run | |

The design is about 1.8 times the planned cell count. `COLUMNS` is set to 25,
the value nearest the plan (see `runs/synthesis_size.rst`), and the sub-pel
unit, the binarizer and the search each came out at about twice their
estimates. Open items are listed in `signoff/pending`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it is signed off. It also needs
OpenROAD-flow-scripts (`$FLOW_HOME`, asap7 platform), OpenROAD, Yosys with
`read_slang`, Verilator, KLayout and Python 3.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off function checks (lock, design, bench, mutants), the flow through placement and timing repair, `signoff run --early` on the placed database, and the floorplan check |
| `make synth`, `floorplan`, `scan`, `grid`, `place`, `repair` | one flow stage each, restarted from the saved database of the stage before |
| `make early`, `make check` | the early sign-off check and the project's floorplan check on the placed database |
| `make bench` | the sign-off function checks alone |
| `make columns` | synthesis at each `COLUMNS` value of `COLUMN_COUNTS` |
| `scripts/run_bench.sh all` | the testbench in Verilator outside the sign-off tool |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases/` |

`.ci/run` calls `make ci`, which took 2,549 s on a fresh clone of commit c77562c (15 cores), above the 20 minutes aimed at. Build results go to `build/`.

## Contents

| folder | contents |
|---|---|
| `doc/` | `plan.rst` (specification, floorplan and clocking), `interface.rst` (ports, packets, registers, algorithm), `units.rst` (RTL units), `design_review.rst` |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the project's models of the four macro types |
| `tb/` | the self-checking testbench and the clock-gate cell model for own simulations |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases |
| `flow/` | synthesis script, Tcl stages and constraints by mode (`flow/sdc/`) |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `scripts/` | the floorplan check, the bench runner and the layout picture |
| `runs/` | the run table and the records of runs that decided something |

The design is flat, so no flat-timing script across a hierarchy applies.
