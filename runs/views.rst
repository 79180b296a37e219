Hand-off views of R13
=====================

The views were built by ``make views`` from copies of the final database of
run R13 (``barite_me.odb`` and the streamed ``barite_me.gds`` of the flow of
commit c701e02), one OpenROAD session a corner, and read back by
``scripts/views_check.tcl`` and ``scripts/views_gds.py`` in the same target.
``make views-compare`` then held the models to the timing of sign-off run S14
on the same database. ``VIEWS_DB``, ``VIEWS_GDS``, ``VIEWS_DIR``,
``VIEWS_CHECK`` and ``BUILD`` named the copies and folders outside the build
tree. Every step of both targets ran and passed.

What was built
--------------

The slow session took 131 s, because it also extracts the routed wires and
writes the views that do not depend on the corner. The typical and fast
sessions took 74 and 78 s.

.. code-block:: text

   views: abstract covers up to M7 in 507 rectangles with 22 corridors open, 12 rectangles of the tool's own above
   views: extraction of 98055 nets
   worst slack max 10.12
   worst slack min 3.02
   views: timing model at the slow corner
   wrote gds/barite_me.gds                 140655774 bytes
   wrote verilog/barite_me.v                14005250 bytes
   wrote verilog/barite_me_pg.v             27764755 bytes
   wrote lef/barite_me.lef                     79718 bytes
   wrote spef/barite_me.spef               159121440 bytes
   wrote lib/barite_me_slow.lib               261199 bytes

The slack lines are those of the model constraints, which have no drivers
and loads. The GDS is R13's stream, and the netlist with supplies is
byte-identical to R13's power netlist. The SPEF is identical to S14's
``SS.spef`` except for its date line, so the models and the sign-off saw the
same parasitics.

Read-back
---------

Every read-back session passed.

=================================  ==========================================================================
session                            result
=================================  ==========================================================================
abstract and models                273.888 x 172.8 um BLOCK, 337 signal pins as in the pin order, ``VDD`` and
                                   ``VSS`` 60 M9 rectangles each, M1 to M6 fully covered, M7 67.10% covered
                                   with the 22 corridors open, every pin in each model, 536 arc sets each
netlist, SPEF, ``func``, SS        97,546 instances, every loaded net annotated, ``check_setup`` clean,
                                   setup +6.31 ps, hold +2.33 ps
netlist, SPEF, ``func``, TT        setup +100.48 ps, hold +6.02 ps
netlist, SPEF, ``func``, FF        setup +146.92 ps, hold +2.72 ps
netlist, SPEF, ``shift``, SS       setup +349.47 ps, hold +2.33 ps
netlist, SPEF, ``shift``, TT       setup +519.59 ps, hold +6.02 ps
netlist, SPEF, ``shift``, FF       setup +613.81 ps, hold +2.72 ps
GDS in KLayout                     top cell ``barite_me`` alone, 223 cells, bounding box 0 0 273.888 172.800
                                   um, shapes on M1 to M9
=================================  ==========================================================================

Each slack equals S14's figure for that mode and corner. The 353 drivers that
the SPEF does not annotate have no load on their nets. A read-back session
took about 90 s and at most 1.7 GB.

Models against sign-off
-----------------------

``make views-compare`` found that S14 timed the views netlist (97,546
instances) and that the clock-to-output of all 132 outputs falls from slow
to typical to fast. In both modes and at every corner, the 264 output checks
read back within 0.01 ps of S14, and none of the 383 input checks read back
above the path that S14 lists for it.

The comparison times each model's arcs against the port budgets of the
sign-off constraints, with the clock at the block's pins as the read-back
session measured it, and sets the result against the read-back slack of the
same ports (the column ``timed slack``). Slow corner, functional mode (ps;
the difference is model slack less timed slack on the port where they differ
most):

.. code-block:: text

   group     check            ports   model ps  model slack  timed slack   difference
   pix_      input setup    130/130      140.8         65.7         34.9         30.8
   pix_      input hold     130/130      220.7         16.0          2.3         18.7
   pix_      output setup       1/1      626.3        127.3        140.3        -12.9
   pix_      output hold        1/1      626.3        315.9        228.5         87.4
   res_      input setup        1/1       74.2         42.3         16.2         26.1
   res_      input hold         1/1      113.1        123.6        108.6         15.1
   res_      output setup     66/66      631.5         32.1         44.5        -25.6
   res_      output hold      66/66      398.4         88.0         97.1         29.7
   ring_in_  input setup      52/52      408.1       4969.2       4943.5         25.7
   ring_in_  input hold       52/52       15.2         51.7         41.8         12.4
   ring_out_ output setup     49/49      253.8       5296.1       5293.6          2.5
   ring_out_ output hold      49/49      209.1        103.4         96.1         11.0
   scan_     input setup      16/16       70.5        290.2        268.5         22.1
   scan_     input hold       16/16      216.7         20.0          7.1         18.7
   scan_     output setup     16/16      612.8        140.8        155.8        -21.6
   scan_     output hold      16/16      273.9        168.2        168.5         15.2

The scan rows of ``shift`` give the same differences as those of ``func`` at
every corner, because the arcs are the same and only the budgets differ.

Largest difference at each corner, both modes, with the figures of the R11
views against S11 for comparison:

========  ============================  ==========  ==========  ==================  ==========  ==========
corner    largest difference            S14 (ps)    S11 (ps)    worst input setup   S14 (ps)    S11 (ps)
========  ============================  ==========  ==========  ==================  ==========  ==========
slow      output hold of ``pix_ready``  +87.4       +115.1      ``pix_data[17]``    +30.8       +30.9
typical   output hold of ``pix_ready``  +66.8       +88.2       ``pix_data[17]``    +24.7       +25.2
fast      output hold of ``pix_ready``  +58.0       +73.3       ``pix_data[24]``    +22.2       +22.9
========  ============================  ==========  ==========  ==================  ==========  ==========

Cause and consequence
---------------------

The models carry no on-chip variation, because ``write_timing_model`` sets
the derates aside, so their input setup is 22 to 31 ps optimistic at SS (13
to 22 ps at FF) on 301 ps of clock latency. Their input hold is 12 to 19 ps
optimistic at SS as well. This matters on the pixel inputs, where
the slow model shows 16.0 ps of hold and the block has 2.3 ps. The
clock-to-output is taken from the later of the block's two clock roots, which
makes the output setup 13 to 26 ps pessimistic on the ``clk`` outputs. The
ring outputs differ by less than 3 ps either way.

The largest difference is hold on the outputs. A model has one
clock-to-output per output, the latest, so hold at the top is optimistic by
the spread between the earliest and the latest path to the pin: 87.4 ps on
``pix_ready`` and 29.7 ps on ``res_valid`` at SS, both gated by the reset
(115.1 and 43.0 ps in S11). The hand-off guide (Barite-ME hand-off views,
Timing models) therefore asks for on-chip variation at the top and for hold
on the stream ports to be timed on the netlist and SPEF.

Not run or open
---------------

Nothing in ``make views`` or ``make views-compare`` was left out. The
tool's abstract now gives one M9 obstruction over each gap between the bump
columns, where that of R11 gave one for each refill strap, so 12 of its own
rectangles remain above M7 (37 for R11). The top cannot route on M9 over the
block in either case. No model gives the earliest clock-to-output, so the
hold optimism above stays in the views.
