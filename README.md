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

![Routed layout of B5](runs/b5.png)

The picture is the routed and filled block of build B5, release 1.2, drawn
by `scripts/layout_image.py` from its final DEF: macros in blue, standard
cells and fill in grey, the M7 corridors kept for the top's buses in green,
the M9 bump pins in orange and the signal pins in red.

## Status

Release 1.2 is the RTL of release 1.0 with the backward-reference bias of
ECO 1 (`BACKWARD_BIAS`, `doc/interface.rst`) merged in and five repairs found
by driving release 1.1 at its ports: the length check of a one-word packet
after a long packet, the end beats of an error packet's strip counted for a
later packet, the `STATUS` edge at the end of a BIST run, `ring_out_data`
during a ring reset, and the register crossing's reset at an asynchronous
edge (`runs/release_1_2.rst`, design review row P1). The block is laid out
by a new run of the whole flow, build B5, `make signoff` on a clean checkout
of commit 2ab26f2 that was brought to commit 8179e72 before its routed
repair, so every stage ran on the inputs of 8179e72. Its sign-off run S29,
`signoff run signoff/barite_me.toml -j 8 --record` on B5's database, ends
`SIGNOFF PASS` with 28 checks passed and none open, and its figures are the
rows of `barite_me` in `runs/signoff.csv`. The release run S32,
`signoff run signoff/barite_me.toml --release` from a clean checkout of
commit 405318a with B5's build, ends `SIGNOFF PASS` with 29 checks passed,
`lock` and `record` among them, and the same figures but the share of
mutants caught. An earlier release run, S30 at commit 2d83a39, also passed.
The figures below come from commit 8179e72 and build B5; later commits
change documents, records, tests and the scripts that write records only.

Release 1.1 placed ECO 1 on the release 1.0 database by stages of its own
and was never signed off. Its route of every net missed the goal of at most
2,500 nets routed again (71,164), and its route of the changed nets alone
left shorts between held wires and the new flops (`runs/eco1.rst`,
`runs/release_1_1.rst`). Its stages (`flow/eco1_place.tcl`,
`eco1_route.tcl`, `eco1_hold.tcl`, `eco1_fix.tcl`), patches (`eco/`),
configuration (`signoff/barite_me_eco1.toml` and its frozen table) and
scripts (`scripts/eco_cones.py`, `eco_frozen.py`, `net_signatures.tcl`,
`net_compare.py`) stay in the tree, outside the build and CI. They run at
commit 3d69d6c, where `make eco1` builds the ECO and `make signoff` signs
off both.

| release | commit | content | sign-off |
|---|---|---|---|
| 1.0 | 4a5260c | the block as designed | `SIGNOFF PASS` in `signoff run signoff/barite_me.toml --release`, 29 checks, run S17 on build B1 from a clean checkout (`runs/release.rst`) |
| 1.1 | dca6071 (build B3) | release 1.0 and ECO 1 on its database | not signed off: the release run S24 of `signoff/barite_me_eco1.toml` misses the goal `nets_rerouted` (`runs/release_1_1.rst`); replaced by release 1.2 |
| 1.2 | 405318a (build B5 of 8179e72) | ECO 1 merged into the RTL, five RTL repairs, a new layout | `SIGNOFF PASS` in `signoff run signoff/barite_me.toml --release`, 29 checks, run S32 on build B5 from a clean checkout (`runs/release_1_2.rst`) |

Releases are named by their commit alone; the repository holds no tags.
Release 1.0's build B1 repeated run R13 byte for byte, and builds B2 and B3
repeated B1 on other machines and days (`runs/release.rst`,
`runs/release_1_1.rst`).

The outline is a 269.568 x 168.480 um core in a 273.888 x 172.800 um die
(47,328 um2) with six bump columns and grid K of `runs/ir_grid.rst`. Build
B5 routed it with no violation in 46 minutes on 8 threads. The routed ECO
stage (`flow/eco.tcl`) then mended the last hold endpoints by swapping 17
cells between their LVT, RVT and SLVT twins, which share outline and pins,
so no net was routed again. The same stage swaps the clock gate of any
register clock pin over 58.2 ps at typical to a faster twin; B5 had none,
and build B4 had one (`runs/release_1_2.rst`).

What closed the misses of the earlier runs is recorded in
`runs/closure_groute.rst` and `runs/closure_routed.rst`: clock gates copied
for groups of at most 16 registers and driving them without a subtree, placed
trees on the scan enable and test mode, scan chains reordered by clock arrival
after the tree and ended on flops at the port registers' mean clock arrival,
repair at three corners, guides kept off half of M2, the power grid derived
from a drop budget (`doc/plan.rst`, Power grid), the GDS stream written one
wire segment at a time (`runs/gds_stream.rst`), and every pin placed from the
generated pin table `doc/pin_order.rst`.

The figures below come from build B5 and its sign-off run S29, unless the
row names another run. The release runs S30 and S32 gave the same figures,
but S32's share of mutants.

| target | limit | measured | run |
|---|---|---|---|
| block period, bidirectional | at most 256 cycles from one normal packet of a row to the next | 247 cycles in `workload`, 249 in `edges`; the bench also fails above these recorded figures | sign-off bench, S29 |
| latency, last word of a packet to its last result word | at most 780 cycles | 189 cycles | sign-off bench, S29 |
| setup at SS, 888.9 ps | not negative | +2.7 ps at SS, +126.0 ps at TT, +172.9 ps at FF (func); shift at least +373 ps | sign-off `slack`, S29 |
| hold | not negative | +2.6 ps at SS, +4.9 ps at TT, +2.0 ps at FF, both modes | sign-off `slack`, S29 |
| clock tree | sign-off clock checks | 16 of 16; port register skew 26.1 ps at SS against 44.4 ps; slowest clock pin 49.2 ps at TT against 60 ps | sign-off `clocks`, S29 |
| slew | at most 320 ps | 0 pins over, worst 310 ps | sign-off `electrical`, S29 |
| SLVT share | at most 32% of cells | 5.03% (4,894 of 97,331 cells) | layout check on B5 |
| outline | 1.6:1, 48% utilization within one point, die area 46,380 to 48,270 um2 | 1.6:1, 47.67%, 47,328 um2 | layout check on B5; sign-off `goals`, S29 |
| signal layers | M1 to M7, a third of M7 free | 79.9% of the M7 tracks free of block wiring, every corridor free | routed-wiring check on B5 |
| cells | 100,000 in the limits | 90,636 synthesized, 97,331 placed | sign-off `size`, S29 |
| netlist against RTL | registers and macro inputs proved | `equiv` and `rtl` pass | sign-off, S29 |
| coverage | 90% of lines and branches | 100% of lines, 100% of branches (2 unreachable arms excluded) | sign-off, S29 |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 15 of 20; 28 of 30 and 15 of 20 with the later `boundaries` case | sign-off `mutants`, S29; S31 on commit 722f091 and S32 |
| scan chains | every chain returns a flushed pattern | 16 of 16 pass, the 6 reset-synchronizer flops with an asynchronous clear off the chains | `make scan-shift` on the B5 netlist |
| reset | no control output unknown after reset | pass on the RTL and on the B5 netlist | `make reset-x` on B5 |
| memory BIST | all 11 macros pass, an injected fault is reported | pass, and each of 11 injected faults reported by its own bit; the bench also injects one per macro type | `make bist-netlist` on the B5 netlist; sign-off bench |
| static IR drop | 3% per rail at 1.25 x peak power (2.4% at the workload) | 1.80% VDD, 1.52% VSS at 93.9 mW; scaled to 1.25 times the steady-window peak of 94.9 mW, 2.27% and 1.92% | sign-off `ir`, S29; power of the steady window, S33 |
| DRC, LVS, routing | clean | pass (the sign-off's DRC on a fifth of the 10 um windows; 408 of 504 windows over 44 further draws) | sign-off, S29; DRC draws on B5 |

The design is flat, so no flat-timing script across a hierarchy applies.

### Hand-off

`make views` builds the hand-off views from the final database and reads each
back in a fresh session (`doc/views.rst`, record `runs/views.rst` on R13).
B5 built them from its own database and read each back (netlist linked,
97,342 instances, 337 ports), and `make views-compare` against S29 gave its
largest difference at slow of +107.0 ps, on the output hold of `pix_ready`.
The chip team's guide is `doc/integration.rst`. The timing record
`runs/timing_signoff.rst` is that of the release run S30, and the power by
unit and the drop maps of S30 are in `runs/release_1_2.rst`. The power of
each bench run and of the workload's steady window on B5, run S33, is in
the power record `runs/power_workload.rst`, beside that of release 1.0 on
R13. The netlist tests of B5 are in `runs/release_1_2.rst`.

Left open:

- The DRC deck ran on a fifth of the die's 10 um windows in the sign-off.
  With 44 further draws of the sign-off's `drc` check on B5 (`--seed`),
  all passing, it has run on 408 of the 504 windows, which hold 99.5% of
  the placed cells. The other 96 windows, 55 of them without a placed
  cell, were never drawn, so the whole die is not shown clean
  (`runs/release_1_2.rst`, Further DRC draws on B5). `make drc-full` on the
  whole die had not passed the 28th of 272 rules after 96 minutes and 30 GB
  and was stopped (`runs/closure_routed.rst`).
- Seven mutants of the release 1.2 draw survive the present bench, at the
  places of survivors of an earlier draw and in lines unchanged since. One
  is equivalent by an exhaustive check of its 16 input values, and six are
  argued equivalent at the ports by reading the RTL, without a proof
  (`runs/mutants.rst`, Survivors). The eighth of S29, which delays the next
  header after a cut packet, is caught by the `boundaries` case against a
  recorded figure of the present RTL, not a limit of the interface guide.
- The `framing` case and the three `cut_starts` cases run inside the
  `errors` run, since the sign-off's design check allows twelve bench runs.
  Together they cover all 48 pairs of cut point and short packet of a cut
  row start, but each pair once, with the row after it in one direction.
- The assertions that the crossing's resets fall only at clock edges catch
  a reset that falls while the clock is low, and zero-delay simulation
  cannot show metastability itself (`doc/design_review.rst`, row P1).
- The macros have typical-only timing views, so paths through them are
  estimates, and the Liberty models give only the latest clock-to-output, so
  output hold at the top is optimistic (`doc/views.rst`).

### RTL freeze

The RTL was frozen at commit 321abc9. Later RTL changes need a reason from a
report, a review or a failing test. Three have been made since. The bench run
`edges` measured block periods of up to 264 cycles against 256, so the
backward reference of the sub-pel unit now makes its second read of a split
row one cycle earlier (`runs/coverage.rst`, Block period on edge vectors), and
`edges` gives 249 cycles. ECO 1 added the backward-reference bias
(`runs/eco1.rst`), and release 1.2 merged it into the RTL with the five
repairs of `runs/release_1_2.rst`, each with a test that failed before it.
Synthesis runs with `-nordff`, which makes the netlist-to-RTL comparison
pass (`runs/rtl_compare.rst`).

After scan, the clock tree and repair of the current netlist (run R4) the
block holds 21,905 um2 of cells and macros: 16,474 um2 of standard cells,
125 um2 of taps and 5,306 um2 of macros (taps and macros as measured on G2).
At 48% utilization and 1.6:1 this needs a core of 45,635 um2, or
270.2 x 168.9 um. The floorplan now sizes the core from the 13,028 um2 of
synthesized cells grown by 27%: a 269.568 x 168.480 um core (45,417 um2) in
a 273.888 x 172.800 um die, which holds 47.68% in the routed and filled
database of R13.

The design has about 1.8 times the cell count estimated before synthesis.
`COLUMNS` is set to 25, the value nearest the plan (`runs/synthesis_size.rst`),
and the size budget of `doc/plan.rst` (Size budget) gives each unit's measured
size with the reason for its difference.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it is signed off. It also needs
OpenROAD-flow-scripts (`$FLOW_HOME`, asap7 platform), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: the sign-off function checks (lock, design, bench, coverage, mutants), the flow through placement and timing repair, `signoff run --early` on the placed database, the floorplan check, and the check that every bad copy of the placed database fails its layout check |
| `make synth`, `floorplan`, `scan`, `grid`, `place`, `repair` | one flow stage each, restarted from the saved database of the stage before |
| `make cts`, `cts_repair`, `groute`, `route`, `eco`, `final`, `gds` | clock trees, repair against them, global route with repair, detailed route with antenna repair, extraction and timing of the routed wires, fill with the final netlist, DEF and extraction, and the GDS |
| `make signoff` | every stage whose inputs changed down to the GDS, then the project's checks, the hand-off views and `signoff run` on the whole configuration; every step runs even after another has failed (`scripts/keep_going.sh`), but those after a failed build, and the target ends with the list of what failed; it runs outside CI; on 8 threads, from a clean checkout of commit 2ab26f2 (build B5), it reached the GDS in 1 h 32 min, and release 1.0 alone has taken from 2 h 23 min (B1) to 4 h 16 min with its checks and sign-off |
| `make early`, `make check` | the early sign-off check and the project's floorplan check on the placed database |
| `make check-layout`, `make check-negative` | the floorplan and routed-wiring checks of the final database, and the bad copies that must fail them |
| `make scan-shift`, `reset-x`, `bist-netlist`, `netlist-checks` | the project's netlist simulations (`CHECK_NETLIST`, default the final netlist) |
| `make clock-slew` | the slowest clock pin slews at TT and SS of a database with a clock tree (`CLOCK_SLEW_DB`, default the global-route stage) |
| `make hold-buffers` | the hold buffers of a database counted by the kind of path they serve (`HOLD_DB`, default the global-route stage) |
| `python3 scripts/ir_map.py`, `ir_report.py`, `unit_power.py` | the IR-drop map of one supply net, the worst drop at 1 and 1.25 times the workload and its layer shares, and the power of each unit and macro, from a sign-off folder |
| `python3 scripts/power_windows.py FOLDER[:FROM:TO]...` | the power of bench runs and windows, as a table, from scratch runs of the power check (`runs/power_workload.rst`) |
| `$PYTHON_EXE scripts/drc_windows.py RUN... --cells TABLE [--jobs N]` | the distinct 10 um DRC windows that sign-off runs drew, as a map of the die, and the cells that they hold; TABLE comes from `WINDOW_CELLS_DB=ODB openroad -exit -no_splash scripts/window_cells.tcl` |
| `make views`, `make views-compare` | the hand-off views of the final database (GDS, LEF abstract, Liberty at slow, typical and fast, netlist, SPEF, SDC for each mode), each read back in a fresh session; then the models' port timing against the sign-off's (`doc/views.rst`) |
| `make timing-report` | the timing record of a sign-off run: worst paths per mode and corner, port-group slack against budget, and clock arrival at the port registers (`TIMING_RUN`, `TIMING_COMMIT`) |
| `make drc-full` | the flow's DRC deck on the whole streamed die, counted by rule |
| `make bench` | the sign-off function checks alone |
| `make columns` | synthesis at each `COLUMNS` value of `COLUMN_COUNTS` |
| `scripts/run_bench.sh all` | the testbench in Verilator outside the sign-off tool |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases/` |
| `python3 scripts/pin_order.py` | regenerates the pin table `doc/pin_order.rst` and `flow/pins.tcl` |

`.ci/run` calls `make ci`, which runs the sign-off function checks on 6 cores beside the flow on 8. A clean-checkout run of commit 8179e72 with an empty HOME passed, `make ci` taking 1,229 s, with the mutants drawn on the release 1.2 RTL; the flow through placement and repair, not the function checks, sets most of that time. Build results go to `build/`.

## Contents

| folder | contents |
|---|---|
| `doc/` | `plan.rst` (specification, floorplan, clocking, grid and size budget), `interface.rst` (ports, packets, registers, algorithm), `integration.rst` (the chip team's guide), `views.rst` (hand-off views), `units.rst` (RTL units), `design_review.rst`, and the generated `pin_order.rst`, `grid_table.rst` and `bump_map.rst` |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the project's models of the four macro types |
| `tb/` | the self-checking testbench, the testbenches of the netlist checks, the counting macro models of the bench (`tb/models/`) and the clock-gate cell models for own simulations |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases |
| `flow/` | synthesis script, Tcl stages and constraints by mode (`flow/sdc/`), and the stages of ECO 1 on the release 1.0 database (`flow/eco1_place.tcl`, `eco1_route.tcl`, `eco1_hold.tcl`, `eco1_fix.tcl`), which are outside the build and run at commit 3d69d6c |
| `eco/` | the RTL, bench and model patches of ECO 1 against release 1.0 and its design file, outside the build and run at commit 3d69d6c |
| `signoff/` | the block's sign-off configuration, its shared settings, the locked limits and the pending list, and the configuration and generated frozen table of ECO 1 on the release 1.0 database (run at commit 3d69d6c) |
| `scripts/` | the layout and netlist checks, the hand-off views, the bench runner, the layout picture, and the cone, frozen-table and net-signature scripts of ECO 1 (run at commit 3d69d6c) |
| `runs/` | the run table and the records of runs that decided something |
