Sign-off of the first routed layout
===================================

Run F1 is the final database of detailed route D6 (``routing.rst``): the
G5 floorplan and netlist (RTL ac732c5, ``-nordff``), routed with no
violation, extracted, filled and streamed. The timing ECO was not applied
(E1 and E2 in ``routing.rst``), so F1 carries the routed database unchanged.
The whole sign-off ran on it with
``signoff run signoff/barite_me.toml -j 9 --record`` (the configuration of
the commit that records this run, ``runs/signoff.csv``).

Results
-------

The run ended ``SIGNOFF FAIL``: 21 checks pass, 6 fail, mutants stay open
and 5 have nothing to judge. It took 54 minutes on 9 cores.

===========  ======  ==========================================================
check        result  items
===========  ======  ==========================================================
lock         pass    2 of 2
placement    pass    4 of 4
size         pass    2 of 2
structure    pass    6 of 6
design       pass    14 of 14
bench        pass    15 of 15, 247 cycles per block, 189 cycles latency
coverage     pass    5 of 5
mutants      open    25 of 30 and 12 of 20 (bars 26 and 14)
gatesim      pass    22 of 22
equiv        pass    6 of 6
rtl          pass    6 of 6
crossings    pass    5 of 5
grid         pass    7 of 7
macros       pass    19 of 19
corners      pass    11 of 11
parasitics   pass    3 of 3
clocks       pass    16 of 16
sdc          pass    21 of 21
constrained  pass    19 of 19
exceptions   pass    3 of 3
power        pass    4 of 4, 92.1 mW
goals        pass    2 of 2
slack        fail    36 of 42, setup +6.5 ps, hold -18.4 ps
electrical   fail    7 of 13, slew on clock-gate test enables
ir           fail    0 of 2, 7.37% on VSS, 5.74% on VDD
routing      fail    5 of 21, spacing and minimum-area rules
drc          fail    2 of 7, GDS wire ends and four deck rules
lvs          fail    6 of 7, GDS wire ends
===========  ======  ==========================================================

The project's own checks on F1: the floorplan check fails only utilization
(52.25%, against 48% within 4 points), the routed-wiring check passes 4 of 4
(M7 corridors free, wires on M1 to M7), and the scan shift (16 chains),
four-state reset and netlist BIST simulations pass on the final netlist.
The clocks check passes on the routed layout, so the 87 ps that the
typical-corner probe had estimated at two pixel memories on placement
parasitics was not confirmed.

Failures
--------

Router patches. Most of the routing and DRC failures have one cause. The
ECO stage extracted the routed database before it wrote it, and extraction
drops the detailed router's patches, so F1 lost every patch that D6 had
made. The routing check says so (``no wire has a patch``) and counts 29,853
M2 minimum-area and 9,506 corner-spacing markers on M2 to M6, the same kind
as the deck's. The final stage already wrote its database ahead of
extraction. The ECO stage now does the same, and F1 has not been rebuilt
with it.

Hold. Setup is met in both modes at every corner. Hold misses by 18.4 ps at
SS, 9.3 ps at TT and 9.0 ps at FF, on 22, 16 and 51 of 42,283 endpoints. The
worst paths run from scan inputs straight into scan flops. The flow's own
report of the extracted routed database read -14.7 ps, and the ECO that would
have repaired it could not route its changes (``routing.rst``).

.. code-block:: text

   fail hold/func/SS: -0.018389 ns (at least 0), scan_in[11] to u_front.intra_quadrant[15]$_SDFF_PP0_/SI; 22 of 42283 endpoints miss, by 0.1249 ns in all
   fail hold/func/FF: -0.008968 ns (at least 0), scan_in[1] to u_search.u_array.slice[12].u_column.lane[1].difference[4]$_DFF_P_/SI; 51 of 42283 endpoints miss, by 0.1685 ns in all

Slew on the test enables of clock gates. 127 pins at SS and 52 at TT and FF
exceed 320 ps, the worst being the ``SE`` pins of the clock gates of
``u_search.current_buffer`` at 404 ps. These are the loads of the scan
enable, which the flow leaves free and whose slew its design repair did not
bring under the limit.

IR drop. The static drop at the workload's power (92.1 mW) is 7.37% on VSS
(51.6 mV at ``u_pixel_1_2``) and 5.74% on VDD (40.2 mV at ``u_lv2_1``),
against 2.4%. ``ir_vss.png`` and ``ir_vdd.png`` (``scripts/ir_map.py`` on the
sign-off's ``ir/NET.voltage.csv``, worst drop of each 2 um tile, blue for none
to red for the worst) show two causes. The worst nodes are single macro
supply pins, so the current of each memory enters the grid at one point, and
the whole east band between the pixel rows sits high on VSS, because the
nearest VSS bump column of this outline is at 175 to 188 um, 80 um from the
east edge. The G6 outline (``outline.rst``) puts a VSS column at 262 um; the
macro connections have not been looked at yet.

GDS. The streamed GDS lacks 24 short pieces of M2 that the database has
(``lvs`` and ``drc`` item ``gds/wires``). Each sits at a wire end that the
detailed router wrote with an explicit extension of 0 after a 3 nm segment,
for example ``( 170430 * ) ( 170433 * 0 )`` in the DEF at the first reported
place (170.436, 26.505 um). The DEF reader of the stream step appears to apply
that extension to the end of the whole path, which cuts off the end cap the
segment before it had. The DEF holds 17,474 such ends.

DRC. On the 92 windows that the deck ran, it found 24,751 V1 enclosure
(``V1.M2.EN.2``), 2,090 M3 and 278 M2 corner-spacing and 22 V1 corner-spacing
markers that stock blocks do not have. The first markers lie around
(216 to 222, 108 to 115 um). Whether the enclosure markers come from the same
cut end caps as the ``gds/wires`` item has not been checked.

Not done: the timing ECO on the routed wires, the hand-off views (``make
views``), and a DRC run on the other 367 windows.
