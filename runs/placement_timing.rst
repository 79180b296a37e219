Placed timing of the full design
================================

The full RTL was placed on its designed floorplan four times. Each run is
``make place`` (P4 adds ``make repair``) from a clean build.

P1: a scan enable timed at the functional clock
-----------------------------------------------

.. code-block:: text

   worst slack max -1905.98
   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_subpel.g_ref[0].ones_q[295]$_DFF_P_
     67   81.9   67.2   83.8  499.2 v load_slew1870/Y (BUFx24_ASAP7_75t_R)
     69   82.2   68.0  104.6  603.8 v load_slew1868/Y (BUFx24_ASAP7_75t_R)

The flow's constraints leave ``scan_en`` free so that the flow repairs hold
on the shift paths (design review D9). With its functional input budget of
355 ps, ``repair_design`` strung buffers in a chain through its 17,690 scan
enable pins, and every path from it missed by up to 1.9 ns. Shift runs at
10 ns, so the flow's constraints now bound paths from ``scan_en`` and
``test_mode`` by 4 ns, as the sign-off mode ``shift`` does.

P2: long paths in the RTL
-------------------------

.. code-block:: text

   worst slack max -653.42
   tns max -407757.47
   u_front -> u_search   -653.4 ps  195 endpoints (binarizer read pointer into the search's write side)
   u_subpel -> u_subpel  -619.6 ps  673 endpoints (phase counter into the sub-pel datapath)
   u_front -> u_front    -418.9 ps  446 endpoints
   u_subpel -> pixel     -373.8 ps  (sub-pel read request through the store's address multiplexers)
   u_search -> u_search  -335.5 ps  645 endpoints

About 400 ps of the worst path was a chain of buffers on one high-fanout
pointer. The fixes in commit 321abc9 register the bit beat at both ends of
the binarizer-to-search interface, drive the sub-pel read port and the
result words from flops, split the sub-pel vertical select into local one-hot
rings, register every argmin level, duplicate the search's high-fanout
controls with ``keep``, register each wrapper's BIST port beside its macro,
buffer strip rows in the pixel store, and gate the stream handshakes from a
reset copy that is off the reset tree. ``COLUMNS`` went from 32 to 25 in the
same step (see ``synthesis_size.rst``).

P3 and P4: placement timing repair
----------------------------------

.. code-block:: text

   P3  worst slack max -242.47   tns max -18479.56   (u_front.u_pixel_store.head_ref -> u_front.u_binarizer.reserved[4])
   [INFO RSZ-0094] Found 311 endpoints with setup violations.
       final |       1 |      52 |        9 |      2 |     2 |    +0.0% |    1.105 |        0.0 |        0.0 |      0 |
   [INFO RSZ-0051] Resized 52 instances: 7 up, 0 up match, 0 down, 45 VT
   P4  worst slack max 1.11   tns max 0.00

After the RTL fixes, 311 endpoints missed, all in the front end. One round of
``repair_timing`` at placement (``flow/repair.tcl``) closed them with 52
resized cells, 45 of them threshold swaps, 9 buffers and 2 clones. The target
at this stage, WNS no worse than about -45 ps, is met with +1.1 ps.

===========  ========  =========  =========  ======
run          WNS (ps)  TNS (ns)   endpoints  cells
===========  ========  =========  =========  ======
P1           -1906     -14180     n/a        94982
P2           -653      -408       2412       91607
P3           -242      -18.5      311        88701
P4           +1.1      0          0          88711
===========  ========  =========  =========  ======

Not checked here: clocks are ideal, hold is not repaired (the worst hold
slack is +14.5 ps with ideal clocks), the fast corner and the shift mode were
not timed, and the worst front-end paths (binarizer queue reservation and the
parser's header checks) were closed by resizing, not in the RTL.
